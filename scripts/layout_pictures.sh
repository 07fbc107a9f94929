#!/bin/bash
# ============================================================================
# layout_pictures.sh
# Layout, congestion and clock tree pictures of the block
# ============================================================================

set -o pipefail

routed_odb=$1
placed_odb=$2
flops=$3
out_dir=$4
eco_cells=${5:-}

# Settings of the flow, as the Makefile exports them
export RESULT_DIR=${RESULT_DIR:-$(dirname "$routed_odb")}
export KIT_DIR=${KIT_DIR:-build/kit}
export THREADS=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
run_openroad=${RUN_OPENROAD:-openroad -no_init -no_splash -exit -threads $THREADS}
klayout=${KLAYOUT:-klayout}

fail() {
  echo "layout_pictures: $*"
  exit 1
}

for file in "$routed_odb" "$placed_odb" "$flops"; do
  [[ -s $file ]] || fail "missing input $file"
done
mkdir -p "$out_dir" || fail "cannot write $out_dir"

# ============================================================================
# Export
# ============================================================================

PICTURES_MODE=layout PICTURES_ODB=$routed_odb PICTURES_DATA=$out_dir/layout.dat \
  $run_openroad scripts/layout_pictures.tcl > "$out_dir/layout_export.log" 2>&1 \
  || { tail -20 "$out_dir/layout_export.log"; fail "export of $routed_odb"; }

PICTURES_MODE=congestion PICTURES_ODB=$placed_odb PICTURES_DATA=$out_dir/congestion.dat \
  $run_openroad scripts/layout_pictures.tcl > "$out_dir/congestion_export.log" 2>&1 \
  || { tail -20 "$out_dir/congestion_export.log"; fail "global route of $placed_odb"; }

# ============================================================================
# Pictures
# ============================================================================

rm -f "$out_dir"/{layout,congestion,clock_tree,eco}.png
$klayout -zz -r scripts/layout_pictures.py \
  -rd layout_data="$out_dir/layout.dat" \
  -rd congestion_data="$out_dir/congestion.dat" \
  -rd flops="$flops" \
  -rd out_dir="$out_dir" \
  -rd eco_cells="$eco_cells" > "$out_dir/pictures.log" 2>&1 \
  || { tail -20 "$out_dir/pictures.log"; fail "drawing"; }
grep -E '^\[(INFO|WARNING)\]' "$out_dir/pictures.log"

pictures="layout congestion clock_tree"
[[ -n $eco_cells ]] && pictures="$pictures eco"
for picture in $pictures; do
  [[ -s $out_dir/$picture.png ]] || fail "no $out_dir/$picture.png"
done
