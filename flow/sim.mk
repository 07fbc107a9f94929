# ============================================================================
# sim.mk
# Scan shift, four-state reset and code latency simulations
# ============================================================================

SIM_OUT      := $(OUT)/sim
CELL_MODELS  ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_CHAINS  ?= $(SCAN_RECORD)
SCAN_NETLIST ?= $(if $(wildcard $(OUT)/6_final.v),$(OUT)/6_final.v,$(SIM_OUT)/4_place.v)
CUT_CHAIN    ?= 7

.PHONY: scan-sim scan-sim-fails scan-sim-short-count-fails xreset-sim xreset-sim-fails code-latency code-latency-fails

# ============================================================================
# Scan shift
# ============================================================================

# A derivative's shift procedure is a hand-off view, and the simulation holds
# every chain to its count of shift clocks
SHIFT_PROCEDURE := $(if $(DERIVATIVE),$(COMMITTED)/$(DESIGN).shift)
SHIFT_COUNT_OF   = $$(awk '/^shift_clocks / {print $$2}' $(1))

scan-sim: $(SCAN_NETLIST) $(SHIFT_PROCEDURE)
	$(if $(SHIFT_PROCEDURE),SHIFT_COUNT=$(call SHIFT_COUNT_OF,$(SHIFT_PROCEDURE))) \
	  CELL_MODELS=$(CELL_MODELS) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_OUT)/scan

# The simulation must fail on a procedure one clock short of the longest chain
scan-sim-short-count-fails: $(SCAN_NETLIST) $(SHIFT_PROCEDURE)
	@test -n "$(SHIFT_PROCEDURE)" || { echo "no shift procedure for $(VARIANT)"; exit 1; }
	@mkdir -p $(SIM_OUT)/cases
	python3 tests/cases/shorten_shift_count.py $(SCAN_CHAINS) $(SHIFT_PROCEDURE) $(SIM_OUT)/cases/short.shift
	@if SHIFT_COUNT=$(call SHIFT_COUNT_OF,$(SIM_OUT)/cases/short.shift) CELL_MODELS=$(CELL_MODELS) \
	    scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_OUT)/cases/short_scan > $(SIM_OUT)/cases/short_count.log 2>&1; then \
	  echo "scan shift passed a shift count short of the longest chain"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) |passed' $(SIM_OUT)/cases/short_count.log
	@grep -q '^FAIL shift count [0-9]* leaves chain' $(SIM_OUT)/cases/short_count.log
	@echo "scan shift failed on the short shift count, as it must"

# Placed netlist, used until the final one exists
$(SIM_OUT)/4_place.v: $(OUT)/4_place.odb
	@mkdir -p $(SIM_OUT)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(RUN_OPENROAD) scripts/write_netlist.tcl > $(SIM_OUT)/4_place.v.log 2>&1 \
	  || { tail -20 $(SIM_OUT)/4_place.v.log; exit 1; }

# The bench must fail on a copy of the netlist with one flop bypassed in one
# chain, on that chain alone
scan-sim-fails: $(SCAN_NETLIST)
	@mkdir -p $(SIM_OUT)/cases
	python3 tests/cases/cut_scan_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CUT_CHAIN) $(SIM_OUT)/cases/cut_chain.v
	@if CELL_MODELS=$(CELL_MODELS) scripts/scan_shift.sh $(SIM_OUT)/cases/cut_chain.v $(SCAN_CHAINS) $(SIM_OUT)/cases/scan \
	    > $(SIM_OUT)/cases/scan_shift.log 2>&1; then \
	  echo "scan shift passed a cut chain"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) |passed' $(SIM_OUT)/cases/scan_shift.log
	@grep -q '^FAIL chain *$(CUT_CHAIN) .* measured' $(SIM_OUT)/cases/scan_shift.log
	@grep -qx '15 passed, 1 failed' $(SIM_OUT)/cases/scan_shift.log
	@echo "scan shift failed on the cut chain, as it must"

# ============================================================================
# Four-state reset
# ============================================================================

xreset-sim: $(RTL_FILES)
	CELL_MODELS=$(CELL_MODELS) scripts/xreset_sim.sh $(SIM_OUT)/xreset $(RTL_FILES)

# The bench must fail on a scratch copy of the RTL whose packer no longer
# resets code_valid, and fail on that output
XRESET_CASE  := $(SIM_OUT)/cases/xreset

xreset-sim-fails:
	@rm -rf $(XRESET_CASE)/rtl
	@mkdir -p $(XRESET_CASE)/rtl
	@cp $(RTL_FILES) $(XRESET_CASE)/rtl/
	patch -p1 --batch -d $(XRESET_CASE) < tests/faults/packer_code_valid_reset.patch
	@if CELL_MODELS=$(CELL_MODELS) scripts/xreset_sim.sh $(XRESET_CASE) $(addprefix $(XRESET_CASE)/rtl/,$(notdir $(RTL_FILES))) \
	    > $(XRESET_CASE)/xreset_sim.log 2>&1; then \
	  echo "four-state reset passed a missing reset"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) |passed' $(XRESET_CASE)/xreset_sim.log
	@grep -q '^FAIL code_valid ' $(XRESET_CASE)/xreset_sim.log
	@grep -qx '4 passed, 1 failed' $(XRESET_CASE)/xreset_sim.log
	@echo "four-state reset failed on the missing reset, as it must"

# ============================================================================
# Code latency
# ============================================================================

LATENCY_LIMIT ?= 8

code-latency: $(RTL_FILES)
	LATENCY_LIMIT=$(LATENCY_LIMIT) CELL_MODELS=$(CELL_MODELS) scripts/code_latency.sh $(SIM_OUT)/latency $(RTL_FILES)

# The check must fail on a scratch copy of the RTL whose packer loads the
# output register four cycles late, and fail on a latency of 9
LATENCY_CASE := $(SIM_OUT)/cases/latency

code-latency-fails:
	@rm -rf $(LATENCY_CASE)/rtl
	@mkdir -p $(LATENCY_CASE)/rtl
	@cp $(RTL_FILES) $(LATENCY_CASE)/rtl/
	patch -p1 --batch -d $(LATENCY_CASE) < tests/faults/packer_late_load.patch
	@if LATENCY_LIMIT=$(LATENCY_LIMIT) CELL_MODELS=$(CELL_MODELS) \
	    scripts/code_latency.sh $(LATENCY_CASE) $(addprefix $(LATENCY_CASE)/rtl/,$(notdir $(RTL_FILES))) \
	    > $(LATENCY_CASE)/code_latency.log 2>&1; then \
	  echo "code latency passed a late output register"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) |^codes ' $(LATENCY_CASE)/code_latency.log
	@grep -q '^FAIL code latency max 9 over limit $(LATENCY_LIMIT) cycles' $(LATENCY_CASE)/code_latency.log
	@grep -qE '^codes [1-9][0-9]* min 9 max 9 waited [0-9]+ errors 0$$' $(LATENCY_CASE)/code_latency.log
	@echo "code latency failed on the late output register, as it must"
