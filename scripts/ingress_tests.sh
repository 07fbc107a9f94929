#!/bin/bash
# ============================================================================
# ingress_tests.sh
# Ingress unit tests against the cycle model in Verilator
# ============================================================================

set -o pipefail

work=$1
shift
rtl_files=("$@")
seeds=${INGRESS_SEEDS:-1 2 3}
bench=(tests/ingress/ingress_tb.sv)

fail() {
  echo "FAIL $*"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

[[ ${#rtl_files[@]} -eq 2 ]] || fail "expected tce_pkg.sv and tce_ingress.sv, got ${#rtl_files[@]} files"
[[ $(basename "${rtl_files[0]}") == tce_pkg.sv && $(basename "${rtl_files[1]}") == tce_ingress.sv ]] \
  || fail "expected tce_pkg.sv then tce_ingress.sv, got ${rtl_files[*]}"
for file in "${rtl_files[@]}" "${bench[@]}"; do
  [[ -s $file ]] || fail "missing input $file"
done
[[ -n $seeds ]] || fail "no seeds given"
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$work" || fail "cannot write $work"
rm -rf "$work/obj" "$work"/seed_*.log

# ============================================================================
# Build and run
# ============================================================================

verilator --binary --timing -j 1 -Wno-fatal --x-initial unique --x-assign unique \
  --top-module ingress_tb -Mdir "$work/obj" -o ingress_tb \
  "${rtl_files[@]}" "${bench[@]}" > "$work/build.log" 2>&1 \
  || { grep -E '^%Error' "$work/build.log" | head -20; fail "build of the ingress and bench"; }

# Each run starts from its own random register contents, so the checks
# begin at the first reset edge and a register that misses its reset shows.
runs=0
failed=0
for seed in $seeds; do
  timeout 300 "$work/obj/ingress_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$work/seed_$seed.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/seed_$seed.log")
  grep -E '^FAIL ' "$work/seed_$seed.log"
  if [[ $status -ne 0 || -z $summary ]]; then
    echo "FAIL seed $seed run ended with status $status and no summary"
    failed=$((failed + 1))
  elif [[ $summary != *" 0 failed" || $summary == "0 passed"* ]]; then
    failed=$((failed + 1))
  fi
  echo "seed $seed: ${summary:-no summary}"
  runs=$((runs + 1))
done

# ============================================================================
# Result
# ============================================================================

[[ $failed -eq 0 ]] || fail "ingress tests, $failed of $runs runs failed"
echo "PASS ingress tests, occupancy and discard count equal to the model in every cycle of $runs runs"
