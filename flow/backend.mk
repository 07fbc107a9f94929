# ============================================================================
# backend.mk
# Clock tree to GDS and hand-off views
# ============================================================================

KLAYOUT      ?= klayout
VIEWS        := build/views

.PHONY: cts route eco finish gds views

# ============================================================================
# Layout stages
# ============================================================================

$(eval $(call stage,5_1_cts,cts,4_place.odb,$(SDC_FILES)))
$(eval $(call stage,5_2_route,route,5_1_cts.odb,$(SDC_FILES)))
$(eval $(call stage,5_3_eco,eco,5_2_route.odb,flow/extract.tcl $(SDC_FILES)))
$(eval $(call stage,6_final,finish,5_3_eco.odb,$(SDC_FILES)))

cts: $(OUT)/5_1_cts.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_eco.odb
finish: $(OUT)/6_final.odb

# ============================================================================
# Stream out
# ============================================================================

gds: $(OUT)/6_final.gds

$(OUT)/6_final.gds.sig: $(OUT)/6_final.odb FORCE
	$(call sign,$(OUT)/6_final.def flow/gds.py,flow=$(FLOW_HOME))

$(OUT)/6_final.gds: $(OUT)/6_final.gds.sig
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd platform_dir=$(PLATFORM_DIR) \
	  -rd result_dir=$(OUT) \
	  -rd design=$(DESIGN) \
	  > $(OUT)/6_final.gds.log 2>&1 || { tail -20 $(OUT)/6_final.gds.log; exit 1; }
	@tail -4 $(OUT)/6_final.gds.log

# ============================================================================
# Hand-off views
# ============================================================================

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pins \
              $(foreach corner,SS FF,$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
              $(foreach mode,func bist shift,$(VIEWS)/$(DESIGN)_$(mode).sdc)

views: $(VIEW_FILES)

$(VIEWS)/views.sig: $(OUT)/6_final.odb FORCE
	$(call sign,$(OUT)/6_final.odb $(SETTINGS) flow/common.tcl flow/views.tcl $(SDC_FILES),)

# One session a corner, so that each view keeps its own corner's delays
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef &: $(VIEWS)/views.sig
	CORNER=$* VIEWS_DIR=$(VIEWS) $(RUN_OPENROAD) flow/views.tcl > $(VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/$*.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/views.sig
	CORNER=sdc MODE=$* VIEWS_DIR=$(VIEWS) $(RUN_OPENROAD) flow/views.tcl > $(VIEWS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pins &: $(VIEWS)/views.sig
	CORNER=none VIEWS_DIR=$(VIEWS) $(RUN_OPENROAD) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract.log; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(OUT)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# ============================================================================
# Worst paths
# ============================================================================

# Path reports of the final database with sign-off's parasitics, one mode
# and corner a session. Needs a finished sign-off run.
PATHS_DIR    := $(OUT)/paths
PATHS_SPEFS  := build/signoff/$(DESIGN)/parasitics

.PHONY: worst-paths

worst-paths: $(OUT)/6_final.odb
	@for mode in func bist; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner PATHS_ODB=$< PATHS_SPEF=$(PATHS_SPEFS)/$$corner.spef PATHS_OUT=$(PATHS_DIR) \
	    $(RUN_OPENROAD) scripts/worst_paths.tcl > $(PATHS_DIR).$$mode.$$corner.log 2>&1 \
	    || { tail -5 $(PATHS_DIR).$$mode.$$corner.log; exit 1; }; \
	done; done
	@head -n 20 $(PATHS_DIR)/func_SS.summary $(PATHS_DIR)/func_FF.summary
