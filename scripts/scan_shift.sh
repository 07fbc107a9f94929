#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a netlist in Icarus
# ============================================================================

set -o pipefail

netlist=$1
chains=$2
work=$3
cell_models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

for file in "$netlist" "$chains" tb/scan/tce_scan_tb.sv tb/models/tce_sim_pkg.sv \
            tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v; do
  [[ -s $file ]] || fail "missing input $file"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
mkdir -p "$work" || fail "cannot write $work"

# The chain file must name exactly the scan flops of this netlist
awk '/^  /{gsub(/\\/, ""); print $1}' "$chains" | sort > "$work/chain_flops.txt"
sed -nE 's/^ *SDFH[A-Za-z0-9_]+ +\\?([^ ]+) .*/\1/p' "$netlist" | sort > "$work/netlist_flops.txt"
if ! cmp -s "$work/chain_flops.txt" "$work/netlist_flops.txt"; then
  fail "$chains and $netlist disagree on $(comm -3 "$work/chain_flops.txt" "$work/netlist_flops.txt" | wc -l) scan flops"
fi

# ============================================================================
# Shift count
# ============================================================================

# A documented shift procedure must load and unload every chain, so each
# chain must be no longer than its count of shift clocks
if [[ -n $SHIFT_COUNT ]]; then
  [[ $SHIFT_COUNT =~ ^[0-9]+$ ]] || fail "shift count '$SHIFT_COUNT' is not a number"
  short=$(awk -v count="$SHIFT_COUNT" '/^chain / && $4 > count {print $2, $4}' "$chains")
  if [[ -n $short ]]; then
    while read -r chain length; do
      echo "FAIL shift count $SHIFT_COUNT leaves chain $chain of $length flops partly loaded"
    done <<< "$short"
    echo "0 passed, $(wc -l <<< "$short") failed"
    exit 1
  fi
  longest=$(awk '/^chain / && $4 > longest {longest = $4} END {print longest + 0}' "$chains")
  echo "PASS shift count $SHIFT_COUNT covers the longest chain of $longest flops"
fi

# ============================================================================
# Build and run
# ============================================================================

python3 scripts/sim_cells.py --kit "$cell_models" --source "$netlist" --out "$work/cells.v" \
  || fail "no cell models"

iverilog -g2012 -s tce_scan_tb -o "$work/scan.vvp" \
  "$work/cells.v" tb/models/tce_sim_pkg.sv tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v \
  "$netlist" tb/scan/tce_scan_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compile of $netlist"; }

vvp -n "$work/scan.vvp" +chains="$chains" > "$work/scan.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$' "$work/scan.log"

# A run passes only with a zero exit and a clean summary of all 16 chains
[[ $status -eq 0 ]] && grep -qx '16 passed, 0 failed' "$work/scan.log"
