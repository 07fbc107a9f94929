#!/bin/bash
# ============================================================================
# plant.sh
# Plants a failing test case in the final outputs
# ============================================================================

# Only for a throw-away copy of the project: the case overwrites the final
# database or netlist in place, so that the checks run on their usual inputs.

set -eo pipefail

export RESULT_DIR=${RESULT_DIR:-build/thebe_tce}
export KIT_DIR=build/kit
export THREADS=4
SCAN_RECORD=${SCAN_RECORD:-$RESULT_DIR/4_place.scan}

case $1 in
  rotate_macro | swap_slvt)
    CASE_ODB=$RESULT_DIR/6_final.odb CASE_OUT=$RESULT_DIR/6_final.odb \
      openroad -no_init -no_splash -exit -threads $THREADS tests/cases/$1.tcl
    ;;
  cut_scan_chain)
    python3 tests/cases/cut_scan_chain.py $RESULT_DIR/6_final.v $SCAN_RECORD 7 $RESULT_DIR/6_final.v
    ;;
  hold_off_chain)
    python3 tests/cases/cut_scan_chain.py $RESULT_DIR/6_final.v $SCAN_RECORD 14 $RESULT_DIR/6_final.v ctrl_hold_reg
    ;;
  ungate_ready)
    CASE_ODB=$RESULT_DIR/6_final.odb CASE_OUT=$RESULT_DIR/6_final.odb \
      openroad -no_init -no_splash -exit -threads $THREADS tests/cases/$1.tcl
    ;;
  *)
    echo "plant: unknown case '$1'" >&2
    exit 1
    ;;
esac
