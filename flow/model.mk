# ============================================================================
# model.mk
# Min-delay models and the timing model check
# ============================================================================

MODEL_DIR    := $(VIEWS)/model
MODEL_CASES  := $(MODEL_DIR)/cases
MIN_LIBS     := $(foreach corner,SS FF,$(VIEWS)/$(DESIGN)_$(corner)_min.lib)
MODEL_FLAT    = CORNER=$(1) VIEWS_DIR=$(VIEWS) MODEL_DIR=$(2) $(RUN_OPENROAD) scripts/model_flat.tcl
MODEL_TOP     = for reading in alone paired; do \
                  CORNER=$(1) MODEL_MAX=$(2) MODEL_MIN=$(3) MODEL_DIR=$(4) MODEL_READING=$$reading \
                    $(STA) -no_init -no_splash -exit scripts/model_top.tcl > $(4)/top_$(1)_$$reading.log 2>&1 \
                    || { grep FAIL $(4)/top_$(1)_$$reading.log || tail -20 $(4)/top_$(1)_$$reading.log; exit 1; }; \
                done
STA          ?= sta

.PHONY: model-check model-check-fails

views: $(MIN_LIBS)

$(MODEL_DIR)/model.sig: FORCE
	$(call sign,scripts/model_ports.tcl scripts/model_flat.tcl scripts/model_min_lib.py,)

# ============================================================================
# Block timing at the ports
# ============================================================================

$(MODEL_DIR)/flat_%.txt: $(VIEWS)/$(DESIGN)_%.lib $(MODEL_DIR)/model.sig
	$(call MODEL_FLAT,$*,$(MODEL_DIR)) > $(MODEL_DIR)/flat_$*.log 2>&1 \
	  || { grep FAIL $(MODEL_DIR)/flat_$*.log || tail -20 $(MODEL_DIR)/flat_$*.log; exit 1; }
	@tail -1 $(MODEL_DIR)/flat_$*.log

# ============================================================================
# Min-delay models
# ============================================================================

$(MIN_LIBS): $(VIEWS)/$(DESIGN)_%_min.lib: $(VIEWS)/$(DESIGN)_%.lib $(MODEL_DIR)/flat_%.txt
	python3 scripts/model_min_lib.py $< $(MODEL_DIR)/flat_$*.txt $@

# ============================================================================
# Model check
# ============================================================================

# Each corner's models in a one-instance top against the routed block
model-check: $(MIN_LIBS)
	@for corner in SS FF; do \
	  $(call MODEL_TOP,$$corner,$(VIEWS)/$(DESIGN)_$$corner.lib,$(VIEWS)/$(DESIGN)_$${corner}_min.lib,$(MODEL_DIR)); \
	  python3 scripts/model_check.py $$corner $(MODEL_DIR) || exit 1; \
	done

# One setup arc scaled by 10%, then one hold arc dropped, in copies of the
# slow model: the check must fail on each
model-check-fails: $(MIN_LIBS)
	@mkdir -p $(MODEL_CASES)
	@cp $(MODEL_DIR)/flat_SS.txt $(MODEL_DIR)/top_SS.v $(MODEL_CASES)/
	@for damage in "tile_valid setup_rising 1.1" "code_ready hold_rising drop"; do \
	  python3 tests/cases/damage_model_arc.py $(VIEWS)/$(DESIGN)_SS.lib $$damage $(MODEL_CASES)/$(DESIGN)_SS.lib || exit 1; \
	  $(call MODEL_TOP,SS,$(MODEL_CASES)/$(DESIGN)_SS.lib,$(VIEWS)/$(DESIGN)_SS_min.lib,$(MODEL_CASES)); \
	  if python3 scripts/model_check.py SS $(MODEL_CASES) > $(MODEL_CASES)/check.log; then \
	    echo "FAIL: the model check passed a model with $$damage"; exit 1; \
	  fi; \
	  grep "^FAIL model" $(MODEL_CASES)/check.log || { echo "FAIL: no verdict for $$damage"; exit 1; }; \
	done
	@echo "the model check failed on a scaled and on a dropped arc, as it must"
