# ============================================================================
# estimate.mk
# Corner-scaled macro timing ESTIMATE, outside sign-off
# ============================================================================

MACRO_ODB    ?= $(OUT)/6_final.odb
MACRO_SPEF   ?= $(OUT)/6_final.spef
MACRO_OUT    ?= $(OUT)/macro_corners
MACRO_MODES  ?= func bist
MACRO_RUNS   := $(addprefix macro-corners-,$(MACRO_MODES))
MACRO_CASES  := $(MACRO_OUT)/cases
REF_FLOP     := DFFHQNx1_ASAP7_75t_R

.PHONY: macro-corners macro-corners-fails $(MACRO_RUNS)

# ============================================================================
# Estimate by mode
# ============================================================================

# The database is read, never rebuilt here. A miss prints ESTIMATE MISS and
# passes, and only a failure to run stops make. Run with -j2 for both modes
# at once.
macro-corners: $(MACRO_RUNS)
	@cat $(MACRO_OUT)/ratios.summary $(foreach mode,$(MACRO_MODES),$(MACRO_OUT)/$(mode).summary) \
	  > $(MACRO_OUT)/macro_corners.summary
	@echo "$(MACRO_OUT)/macro_corners.summary"
	@grep -hE '^(PASS|ESTIMATE MISS) ' $(foreach mode,$(MACRO_MODES),$(MACRO_OUT)/$(mode).log)

$(MACRO_RUNS): macro-corners-%: | $(KIT)/.unpacked
	@mkdir -p $(MACRO_OUT)
	MODE=$* MACRO_ODB=$(MACRO_ODB) MACRO_SPEF=$(MACRO_SPEF) MACRO_OUT=$(MACRO_OUT) \
	  $(RUN_OPENROAD) scripts/macro_corner_timing.tcl > $(MACRO_OUT)/$*.log 2>&1 \
	  || { grep '^FAIL' $(MACRO_OUT)/$*.log || tail -20 $(MACRO_OUT)/$*.log; exit 1; }
	@grep -E '^(ratios|derate experiment):' $(MACRO_OUT)/$*.log
	@test -s $(MACRO_OUT)/$*.summary

# ============================================================================
# Failing cases
# ============================================================================

# The estimate must fail on a typical Liberty without the reference flop, on
# the missing cell, before it reads the database. It must also fail on a
# missing database, and neither case may print a verdict.
macro-corners-fails: | $(KIT)/.unpacked
	@mkdir -p $(MACRO_CASES)
	python3 tests/cases/drop_liberty_cell.py $(KIT)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(REF_FLOP) \
	  $(MACRO_CASES)/seq_tt_no_flop.lib
	@if MODE=func MACRO_ODB=$(MACRO_ODB) MACRO_SPEF=$(MACRO_SPEF) MACRO_OUT=$(MACRO_CASES)/no_flop \
	    REF_LIB_TT=$(MACRO_CASES)/seq_tt_no_flop.lib \
	    $(RUN_OPENROAD) scripts/macro_corner_timing.tcl > $(MACRO_CASES)/no_flop.log 2>&1; then \
	  echo "macro corner estimate ran without its reference flop"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|ESTIMATE MISS) ' $(MACRO_CASES)/no_flop.log
	@grep -q '^FAIL func: ratios: cell $(REF_FLOP) not found in $(MACRO_CASES)/seq_tt_no_flop.lib' $(MACRO_CASES)/no_flop.log
	@! grep -qE '^(PASS|ESTIMATE MISS) ' $(MACRO_CASES)/no_flop.log
	@test ! -e $(MACRO_CASES)/no_flop/func.summary
	@echo "macro corner estimate failed on the missing reference flop, as it must"
	@if MODE=func MACRO_ODB=$(MACRO_CASES)/absent.odb MACRO_SPEF=$(MACRO_SPEF) MACRO_OUT=$(MACRO_CASES)/no_odb \
	    $(RUN_OPENROAD) scripts/macro_corner_timing.tcl > $(MACRO_CASES)/no_odb.log 2>&1; then \
	  echo "macro corner estimate ran without a database"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|ESTIMATE MISS) ' $(MACRO_CASES)/no_odb.log
	@grep -q '^FAIL func: missing or unreadable database: $(MACRO_CASES)/absent.odb' $(MACRO_CASES)/no_odb.log
	@! grep -qE '^(PASS|ESTIMATE MISS) ' $(MACRO_CASES)/no_odb.log
	@echo "macro corner estimate failed on the missing database, as it must"
