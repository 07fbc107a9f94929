# ============================================================================
# tests.mk
# Lane unit tests on the L=8 derivative's sources
# ============================================================================

L8_RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("derivatives/thebe_tce_l8.json"))["files"]))')
LANE_RTL      = $(filter %/tce_pkg.sv,$(L8_RTL)) $(filter %/tce_lane.sv,$(L8_RTL))
LANE_TESTS   := build/tests/lane

.PHONY: lane-tests lane-tests-fails

# ============================================================================
# Lane against its cycle model
# ============================================================================

# The sources are the copy that make LANES=8 derivative-sources writes. The
# script stops on a missing file rather than building it here, because that
# copy feeds the derivative's layout runs.
lane-tests:
	scripts/lane_tests.sh $(LANE_TESTS)/l8 $(LANE_RTL)

# The tests must fail on a scratch copy of the lane with each fault, on
# lane 4 alone and on the port named after the fault
LANE_FAULTS  := lane_paint_reset_value:res_index lane_pixel_reset_address:res_error

lane-tests-fails:
	@for entry in $(LANE_FAULTS); do \
	  fault=$${entry%%:*}; port=$${entry##*:}; case=$(LANE_TESTS)/$$fault; \
	  rm -rf $$case; mkdir -p $$case/rtl; \
	  cp $(LANE_RTL) $$case/rtl/ || exit 1; \
	  patch -p1 --batch -d $$case < tests/faults/$$fault.patch > $$case/patch.log || { cat $$case/patch.log; exit 1; }; \
	  if scripts/lane_tests.sh $$case $(addprefix $$case/rtl/,$(notdir $(LANE_RTL))) > $$case/lane_tests.log 2>&1; then \
	    echo "the lane tests passed $$fault"; exit 1; \
	  fi; \
	  grep -E '^(PASS|FAIL) |^seed ' $$case/lane_tests.log; \
	  seeds=$$(grep -c '^seed ' $$case/lane_tests.log); \
	  failures=$$(grep -c '^FAIL seed ' $$case/lane_tests.log); \
	  test $$seeds -gt 0 && test $$failures -gt 0 || { echo "no run of the lane tests reported"; exit 1; }; \
	  test $$seeds = $$(grep -c '^seed [0-9]*: 7 passed, 1 failed$$' $$case/lane_tests.log) \
	    || { echo "$$fault: not every run failed on one lane"; exit 1; }; \
	  test $$failures = $$(grep -c '^FAIL seed [0-9]* lane 4 ' $$case/lane_tests.log) \
	    || { echo "$$fault: a lane other than 4 failed"; exit 1; }; \
	  grep -q "^FAIL seed [0-9]* lane 4 $$port differs" $$case/lane_tests.log \
	    || { echo "$$fault: lane 4 did not fail on $$port"; exit 1; }; \
	  echo "the lane tests failed on $$fault, lane 4 $$port, as they must"; \
	done
