#!/bin/bash
# ============================================================================
# xreset_sim.sh
# Four-state reset simulation of the RTL in Icarus
# ============================================================================

set -o pipefail

work=$1
shift
rtl_files=("$@")
cell_models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

[[ ${#rtl_files[@]} -gt 0 ]] || fail "no RTL files given"
for file in "${rtl_files[@]}" tb/reset/tce_xreset_tb.sv tb/models/tce_sim_pkg.sv \
            tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v; do
  [[ -s $file ]] || fail "missing input $file"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
mkdir -p "$work" || fail "cannot write $work"

# ============================================================================
# Build and run
# ============================================================================

# Only the clock gate is a kit cell in the RTL
python3 scripts/sim_cells.py --kit "$cell_models" "${rtl_files[@]/#/--source=}" --out "$work/cells.v" \
  || fail "no cell models"

iverilog -g2012 -s tce_xreset_tb -o "$work/xreset.vvp" \
  "$work/cells.v" tb/models/tce_sim_pkg.sv tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v \
  "${rtl_files[@]}" tb/reset/tce_xreset_tb.sv > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry:' "$work/compile.log" | tail -20; fail "compile of the RTL"; }

vvp -n "$work/xreset.vvp" > "$work/xreset.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO) |^[0-9]+ passed, [0-9]+ failed$' "$work/xreset.log"

# A run passes only with a zero exit and a clean summary of all five outputs
[[ $status -eq 0 ]] && grep -qx '5 passed, 0 failed' "$work/xreset.log"
