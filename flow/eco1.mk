# ============================================================================
# eco1.mk
# Release 1.1 ECO stage on the release 1.0 database
# ============================================================================

# The start is the routed database that make builds from the release 1.0
# sources, under its own folder. Build it first (make finish).
ECO_START      := build/$(DESIGN)/6_final.odb
ECO_START_SCAN := build/$(DESIGN)/4_place.scan

$(OUT)/5_3_eco.sig: $(OUT)/1_synth.v FORCE
	$(call sign,$(ECO_START) $(ECO_START_SCAN) $(OUT)/1_synth.v $(SETTINGS) flow/common.tcl flow/eco1.tcl,)

# A run that stops on DRT-1231 names the net in the reopen file, and the
# next run reroutes it with the changed nets
ECO_ATTEMPTS   := 3

$(OUT)/5_3_eco.odb $(OUT)/5_3_eco.scan $(OUT)/5_3_eco.cells &: $(OUT)/5_3_eco.sig
	@rm -f $(OUT)/5_3_eco.reopen
	@for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  echo "ECO_START=$(ECO_START) ECO_NETLIST=$(OUT)/1_synth.v $(RUN_OPENROAD) flow/eco1.tcl, run $$attempt"; \
	  ECO_START=$(ECO_START) ECO_START_SCAN=$(ECO_START_SCAN) ECO_NETLIST=$(OUT)/1_synth.v \
	    $(RUN_ROUTING) flow/eco1.tcl > $(OUT)/5_3_eco.log 2>&1 && break; \
	  cp $(OUT)/5_3_eco.log $(OUT)/5_3_eco.run$$attempt.log; \
	  if ! grep -q 'DRT-1231' $(OUT)/5_3_eco.log || [ $$attempt -eq $(ECO_ATTEMPTS) ]; then \
	    tail -20 $(OUT)/5_3_eco.log; exit 1; \
	  fi; \
	  echo "DRT-1231: net $$(tail -1 $(OUT)/5_3_eco.reopen) is rerouted in the next run"; \
	done
	@cat $(OUT)/5_3_eco.summary

# The floorplan check reads the utilization at the floorplan of the start
export FLOORPLAN_ODB := build/$(DESIGN)/2_floorplan.odb
