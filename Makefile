# ============================================================================
# Makefile
# Thebe-TCE implementation flow, synthesis to placement
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

DESIGN       := thebe_tce
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
YOSYS        ?= yosys

# ============================================================================
# Sources and variant
# ============================================================================

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES    ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),rtl/tce_pkg.sv $(filter-out rtl/tce_pkg.sv,$(sort $(wildcard rtl/*.sv))))

PKG_LANES    := $(shell sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/tce_pkg.sv)
LANES        ?= $(PKG_LANES)

# A functional ECO (ECO=eco1) builds from a copy of the sources with its
# patch applied, on the routed database of the release it changes. The L=8
# derivative (LANES=8) builds from its own copy with the HOLD patch applied
# and the lane count set, through a layout of its own.
ECO          ?=
ECO_PATCH    := eco/hold.patch
ECO_BENCH    := tb/tce_tb.sv
DERIVATIVES  := 8

ifneq ($(ECO),)
ifneq ($(filter command line,$(origin LANES))$(filter-out $(PKG_LANES),$(LANES)),)
$(error a lane count cannot be given with ECO=$(ECO): the ECO builds on release 1.0 at L=$(PKG_LANES))
endif
VARIANT      := $(DESIGN)_$(ECO)
ECO_SRC      := build/$(VARIANT)/src
ECO_PATCHED  := $(ECO_SRC)/patched
RTL_FILES    := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
SYNTH_RTL    := $(RTL_FILES)
else ifeq ($(LANES),$(PKG_LANES))
VARIANT      := $(DESIGN)
SYNTH_RTL    := $(RTL_FILES)
else ifneq ($(filter $(LANES),$(DERIVATIVES)),)
VARIANT      := $(DESIGN)_l$(LANES)
DERIVATIVE   := $(VARIANT)
# The derivative's own RTL changes, applied in order after the HOLD patch:
# the entry release of release 2.0, then the register clock gating of 2.1
DERIVATIVE_PATCH := eco/$(VARIANT).patch eco/$(VARIANT)_gating.patch
ECO_SRC      := build/$(VARIANT)/src
ECO_PATCHED  := $(ECO_SRC)/patched
RTL_FILES    := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
SYNTH_RTL    := $(RTL_FILES)
else
$(error no derivative at LANES=$(LANES): the lane counts built are $(PKG_LANES) and $(DERIVATIVES))
endif

OUT          := build/$(VARIANT)
KIT          := build/kit

export RESULT_DIR := $(OUT)
export KIT_DIR    := $(KIT)
export THREADS
export FLOW_HOME
export LANES
export SYNTH_FILES := $(SYNTH_RTL)

# Yosys's ABC hangs with a long temporary folder
export TMPDIR     := /tmp

# A derivative's outline, pin order and regions override the release's
SETTINGS     := flow/settings.tcl $(if $(DERIVATIVE),flow/$(DERIVATIVE).tcl)
SDC_FILES    := $(wildcard constraints/*.sdc)
PIN_ORDER    := constraints/$(if $(DERIVATIVE),$(DERIVATIVE),$(DESIGN)).pins
export VARIANT_SETTINGS := $(if $(DERIVATIVE),flow/$(DERIVATIVE).tcl)
RUN_OPENROAD  = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Detailed routing takes 19 to 30 GB a level, so when levels build side by
# side their routing stages take turns on one lock. Release 1.0's closing
# stage does not route but takes the lock too: the release runs of runs 014
# and 014b took 140.9 minutes with it and 181.1 without, since its sign-off
# then ran beside the derivative's routing and the release 1.1 ECO took the
# lock ahead of the derivative's closing stage.
ROUTE_LOCK   ?=
ROUTED_STAGES := 5_2_route 5_3_eco
RUN_ROUTING   = $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(RUN_OPENROAD)

.PHONY: all synth floorplan pdn place check-floorplan check-floorplan-fails pin-order-fails clean clean-variant FORCE

all: place

# ============================================================================
# Content signatures
# ============================================================================

# A stage reruns when the content of its inputs changes. Each signature is
# rewritten only when its sums differ, so dates alone rebuild nothing.
define sign
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# ============================================================================
# Kit
# ============================================================================

KIT_GZ       := $(wildcard $(foreach vt,R L SL,$(foreach corner,SS TT FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_*.lib.gz)))
KIT_PLAIN    := $(wildcard $(foreach vt,R L SL,$(foreach corner,SS TT FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_*.lib))) \
                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Run-time copies of the Liberty files, unpacked for ABC
$(KIT)/.unpacked:
	@mkdir -p $(KIT)
	@for file in $(KIT_GZ); do gunzip -c $$file > $(KIT)/$$(basename $$file .gz); done
	@cp $(KIT_PLAIN) $(KIT)/
	@touch $@

# ============================================================================
# ECO sources
# ============================================================================

# The patched copy is made again whenever the sources or the patch change.
# A derivative's copy then gets its lane count.
ifneq ($(ECO_SRC),)
.PHONY: eco-sources derivative-sources
eco-sources derivative-sources: $(ECO_PATCHED)

$(ECO_SRC)/patch.sig: FORCE
	$(call sign,$(DESIGN_FILES) $(ECO_BENCH) $(ECO_PATCH) $(DERIVATIVE_PATCH),$(if $(DERIVATIVE),lanes=$(LANES)))

$(ECO_PATCHED): $(ECO_SRC)/patch.sig
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@for file in $(DESIGN_FILES) $(ECO_BENCH); do mkdir -p $(ECO_SRC)/$$(dirname $$file); cp $$file $(ECO_SRC)/$$file; done
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/patch.log \
	  || { cat $(ECO_SRC)/patch.log; exit 1; }
ifneq ($(DERIVATIVE),)
	@for file in $(DERIVATIVE_PATCH); do \
	  echo "patch $$file" >> $(ECO_SRC)/patch.log; \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$file >> $(ECO_SRC)/patch.log \
	    || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	sed -i 's/^\( *localparam int LANES *= *\)[0-9]*;/\1$(LANES);/' $(ECO_SRC)/rtl/tce_pkg.sv
	@grep -q '^ *localparam int LANES *= *$(LANES);' $(ECO_SRC)/rtl/tce_pkg.sv || { echo "LANES not set in $(ECO_SRC)/rtl/tce_pkg.sv"; exit 1; }
endif
	@touch $@

$(RTL_FILES): $(ECO_PATCHED)
endif

# Release 2.0's sources of the derivative, without the gating patch, for the
# proofs that compare the two
ifneq ($(DERIVATIVE),)
BASE_SRC     := $(OUT)/base
BASE_PATCHED := $(BASE_SRC)/patched
BASE_PATCH   := $(firstword $(DERIVATIVE_PATCH))

.PHONY: derivative-base-sources
derivative-base-sources: $(BASE_PATCHED)

$(BASE_SRC)/patch.sig: FORCE
	$(call sign,$(DESIGN_FILES) $(ECO_BENCH) $(ECO_PATCH) $(BASE_PATCH),lanes=$(LANES))

$(BASE_PATCHED): $(BASE_SRC)/patch.sig
	@rm -rf $(BASE_SRC)/rtl $(BASE_SRC)/tb
	@for file in $(DESIGN_FILES) $(ECO_BENCH); do mkdir -p $(BASE_SRC)/$$(dirname $$file); cp $$file $(BASE_SRC)/$$file; done
	patch -p1 --batch --no-backup-if-mismatch -d $(BASE_SRC) < $(ECO_PATCH) > $(BASE_SRC)/patch.log \
	  || { cat $(BASE_SRC)/patch.log; exit 1; }
	patch -p1 --batch --no-backup-if-mismatch -d $(BASE_SRC) < $(BASE_PATCH) >> $(BASE_SRC)/patch.log \
	  || { cat $(BASE_SRC)/patch.log; exit 1; }
	sed -i 's/^\( *localparam int LANES *= *\)[0-9]*;/\1$(LANES);/' $(BASE_SRC)/rtl/tce_pkg.sv
	@touch $@
endif

# ============================================================================
# Synthesis
# ============================================================================

synth: $(OUT)/1_synth.v

$(OUT)/1_synth.sig: FORCE $(ECO_PATCHED)
	$(call sign,$(RTL_FILES) $(SETTINGS) flow/synth.tcl,lanes=$(LANES) rtl=$(RTL_FILES))

$(OUT)/1_synth.v: $(OUT)/1_synth.sig | $(KIT)/.unpacked
	$(YOSYS) -c flow/synth.tcl > $(OUT)/1_synth.log 2>&1 || { tail -20 $(OUT)/1_synth.log; exit 1; }
	@cat $(OUT)/1_synth.summary

# ============================================================================
# Layout stages
# ============================================================================

# Stage number and name, script, input stage, extra inputs
define stage
$(OUT)/$(1).sig: $(OUT)/$(3) FORCE
	$$(call sign,$(OUT)/$(3) $(SETTINGS) flow/common.tcl flow/$(2).tcl $(4),)

$(OUT)/$(1).odb: $(OUT)/$(1).sig
	$(if $(filter $(1),$(ROUTED_STAGES)),$$(RUN_ROUTING),$$(RUN_OPENROAD)) flow/$(2).tcl > $(OUT)/$(1).log 2>&1 || { tail -20 $(OUT)/$(1).log; exit 1; }
	@cat $(OUT)/$(1).summary
endef

$(eval $(call stage,2_floorplan,floorplan,1_synth.v,flow/scan_swap.tcl flow/lane_region.tcl $(SDC_FILES) $(PIN_ORDER) $(OUT)/1_synth.flops $(OUT)/1_synth.sync))
$(eval $(call stage,3_pdn,pdn,2_floorplan.odb,))
$(eval $(call stage,4_place,place,3_pdn.odb,flow/scan_stitch.tcl $(SDC_FILES)))

floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb $(OUT)/4_place.timing

# ============================================================================
# Timing by mode
# ============================================================================

TIMING_MODES ?= func bist

# Slow-corner timing of a stage's database with the sign-off constraints
define timing
$(OUT)/$(1).timing.sig: $(OUT)/$(1).odb FORCE
	$$(call sign,$(OUT)/$(1).odb $(SETTINGS) flow/common.tcl flow/timing.tcl $(SDC_FILES),modes=$(TIMING_MODES))

$(OUT)/$(1).timing: $(OUT)/$(1).timing.sig
	@rm -f $$@.new
	@for mode in $(TIMING_MODES); do \
	  MODE=$$$$mode STAGE=$(1) $(RUN_OPENROAD) flow/timing.tcl > $(OUT)/$(1).$$$$mode.log 2>&1 \
	    || { tail -20 $(OUT)/$(1).$$$$mode.log; exit 1; }; \
	  cat $(OUT)/$(1).$$$$mode.summary >> $$@.new; \
	done
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call timing,4_place))

# Worst setup path of each named risk (tag read, code_ready to occupancy,
# lane broadcast, compare tree, clock gate enables) in func, and the worst
# setup and hold path from the BIST active flop to each kind of load, at one
# corner (NAMED_CORNER, SS or FF) on a stage's database. The final database
# is timed with sign-off's parasitics of that corner, after a sign-off run.
NAMED_STAGE  ?= 4_place
NAMED_CORNER ?= SS
NAMED_SPEF   ?= $(if $(filter 6_final,$(NAMED_STAGE)),build/signoff/$(VARIANT)/parasitics/$(NAMED_CORNER).spef)
NAMED_OUT    := $(OUT)/paths/$(NAMED_STAGE).$(NAMED_CORNER).named

named-paths: $(OUT)/$(NAMED_STAGE).odb
	@mkdir -p $(OUT)/paths
	$(if $(NAMED_SPEF),PATHS_SPEF=$(NAMED_SPEF)) $(if $(NAMED_SDC),PATHS_SDC=$(NAMED_SDC)) \
	  PATHS_CORNER=$(NAMED_CORNER) PATHS_ODB=$< PATHS_OUT=$(NAMED_OUT) \
	  $(RUN_OPENROAD) scripts/named_paths.tcl > $(NAMED_OUT).log 2>&1 || { tail -5 $(NAMED_OUT).log; exit 1; }
	@cat $(NAMED_OUT)

# The report must fail when the BIST active flop is held by case analysis,
# as it was in the functional constraints before, and say that its rows are
# untimed
NAMED_CASE   := $(OUT)/cases/named_paths

named-paths-fails: $(OUT)/$(NAMED_STAGE).odb
	@mkdir -p $(NAMED_CASE)
	@if $(if $(NAMED_SPEF),PATHS_SPEF=$(NAMED_SPEF)) PATHS_SDC=tests/cases/bist_active_held.sdc \
	    PATHS_CORNER=$(NAMED_CORNER) PATHS_ODB=$< PATHS_OUT=$(NAMED_CASE)/held.named \
	    $(RUN_OPENROAD) scripts/named_paths.tcl > $(NAMED_CASE)/held.log 2>&1; then \
	  echo "named-paths passed with the BIST active flop held"; exit 1; \
	fi
	@grep '^FAIL' $(NAMED_CASE)/held.log
	@grep -q '^FAIL 12 BIST active flop rows untimed' $(NAMED_CASE)/held.log \
	  || { tail -5 $(NAMED_CASE)/held.log; exit 1; }
	@echo "named-paths failed with the BIST active flop held, as it must"

.PHONY: named-paths named-paths-fails

# ============================================================================
# Checks
# ============================================================================

CHECK_ODB    ?= $(OUT)/4_place.odb

# The database checked is a prerequisite, so that the check of an ECO's final
# database never builds a placement of the ECO's own
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(RUN_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed database with one macro rotated to R180,
# and fail on the macro check, not on a crash or an unreadable input. It must
# also fail on a copy with a third of its cells in SLVT, on that alone.
check-floorplan-fails: $(OUT)/4_place.odb
	@mkdir -p $(OUT)/cases
	$(RUN_OPENROAD) tests/cases/rotate_macro.tcl > $(OUT)/cases/rotate_macro.log 2>&1
	@if CHECK_ODB=$(OUT)/cases/rotated_macro.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	    > $(OUT)/cases/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(OUT)/cases/check_floorplan.log
	@grep -q '^FAIL macros .*R180' $(OUT)/cases/check_floorplan.log
	@echo "check_floorplan failed on the rotated macro, as it must"
	$(RUN_OPENROAD) tests/cases/swap_slvt.tcl > $(OUT)/cases/swap_slvt.log 2>&1
	@if CHECK_ODB=$(OUT)/cases/slvt_cells.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	    > $(OUT)/cases/check_slvt.log 2>&1; then \
	  echo "check_floorplan passed a third of the cells in SLVT"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(OUT)/cases/check_slvt.log
	@test "$$(grep -c '^FAIL' $(OUT)/cases/check_slvt.log)" = 1
	@grep -q '^FAIL slvt_share ' $(OUT)/cases/check_slvt.log
	@echo "check_floorplan failed on the SLVT share, as it must"

# The floorplan must place every port from the pin order, and stop on a
# port that the order leaves out or a row that names no port
PIN_CASES    := $(OUT)/cases/pin_order

pin-order-fails: $(OUT)/2_floorplan.odb
	@mkdir -p $(PIN_CASES)
	PIN_ODB=$< PIN_ORDER=$(PIN_ORDER) $(RUN_OPENROAD) tests/cases/pin_order_case.tcl > $(PIN_CASES)/good.log 2>&1 \
	  || { tail -5 $(PIN_CASES)/good.log; exit 1; }
	@grep '^PASS' $(PIN_CASES)/good.log
	grep -v ' tile_tag\[7\]$$' $(PIN_ORDER) > $(PIN_CASES)/missing.pins
	sed 's/ code_mode\[1\]$$/ code_mode[2]/' $(PIN_ORDER) > $(PIN_CASES)/unknown.pins
	@for case in missing unknown; do \
	  if PIN_ODB=$< PIN_ORDER=$(PIN_CASES)/$$case.pins $(RUN_OPENROAD) tests/cases/pin_order_case.tcl \
	      > $(PIN_CASES)/$$case.log 2>&1; then \
	    echo "the pin order passed the $$case case"; exit 1; \
	  fi; \
	  grep '^FAIL' $(PIN_CASES)/$$case.log; \
	done
	@grep -q '^FAIL pin order: 1 ports not listed, tile_tag\[7\]' $(PIN_CASES)/missing.log
	@grep -q '^FAIL pin order: code_mode\[2\] matches no port' $(PIN_CASES)/unknown.log
	@echo "the pin order failed on a missing port and an unknown name, as it must"

# The derivative's pin order is generated from the release's for its die.
# The committed file must equal a fresh copy, and the generator must stop on
# a release pin that lies off its layer's tracks.
RELEASE_DIE  := $(shell sed -n 's/^set die_size *{\([0-9.]*\) \([0-9.]*\)}.*/\1,\2/p' flow/settings.tcl)
L8_DIE       := $(shell sed -n 's/^set die_size *{\([0-9.]*\) \([0-9.]*\)}.*/\1,\2/p' flow/thebe_tce_l8.tcl)
DERIVED_PINS := build/cases/derived_pins

derived-pins-check:
	@mkdir -p $(DERIVED_PINS)
	python3 scripts/derive_pin_order.py constraints/$(DESIGN).pins $(RELEASE_DIE) $(L8_DIE) $(DERIVED_PINS)/$(DESIGN)_l8.pins
	@cmp constraints/$(DESIGN)_l8.pins $(DERIVED_PINS)/$(DESIGN)_l8.pins \
	  || { echo "constraints/$(DESIGN)_l8.pins differs from the generator's output"; exit 1; }
	@echo "constraints/$(DESIGN)_l8.pins equals the generator's output"
	sed 's/ 80.460  M4    tile_valid$$/ 80.470  M4    tile_valid/' constraints/$(DESIGN).pins > $(DERIVED_PINS)/off_track.pins
	@if python3 scripts/derive_pin_order.py $(DERIVED_PINS)/off_track.pins $(RELEASE_DIE) $(L8_DIE) \
	    $(DERIVED_PINS)/off_track_l8.pins > $(DERIVED_PINS)/off_track.log 2>&1; then \
	  echo "the pin order generator passed a pin off its tracks"; exit 1; \
	fi
	@grep -q '^FAIL .*tile_valid at 80.470 is off the M4 tracks' $(DERIVED_PINS)/off_track.log || { cat $(DERIVED_PINS)/off_track.log; exit 1; }
	@echo "the pin order generator failed on a pin off its tracks, as it must"

.PHONY: derived-pins-check

# ============================================================================
# Cleaning
# ============================================================================

clean-variant:
	rm -rf $(OUT)

clean:
	rm -rf build/$(DESIGN) build/$(DESIGN)_l* $(KIT)

# ============================================================================
# Back end
# ============================================================================

-include flow/backend.mk
-include flow/model.mk

SIGNOFF      ?= signoff

# ============================================================================
# Sign-off
# ============================================================================

# Release 1.0 is rebuilt to GDS and views, then the release 1.1 ECO on its
# routed database. Each is judged by the sign-off command with its own
# configuration and by the project's own checks of what it does not measure.
# The derivatives build beside them, each level at THREADS threads, and
# their log is shown once both are done.
SIGNOFF_ARGS ?=
ECOS         := eco1
SIDE_LOG     := build/signoff-derivatives.log

# The kit's run-time copy is shared, so it is unpacked before the levels fork
signoff: | $(KIT)/.unpacked
	@$(MAKE) signoff-derivatives THREADS=$(THREADS) ROUTE_LOCK=build/.route.lock > $(SIDE_LOG) 2>&1 & side=$$!; \
	  $(MAKE) signoff-releases THREADS=$(THREADS) ROUTE_LOCK=build/.route.lock; releases=$$?; \
	  wait $$side; derivatives=$$?; \
	  echo "==== derivatives ($(SIDE_LOG)) ===="; cat $(SIDE_LOG); \
	  test $$releases = 0 || { echo "signoff: a release level failed"; exit 1; }; \
	  test $$derivatives = 0 || { echo "signoff: a derivative level failed"; exit 1; }

signoff-releases:
	$(MAKE) signoff-level THREADS=$(THREADS)
	@for eco in $(ECOS); do $(MAKE) signoff-level ECO=$$eco THREADS=$(THREADS) || exit 1; done

signoff-derivatives:
	@for lanes in $(DERIVATIVES); do $(MAKE) signoff-level LANES=$$lanes THREADS=$(THREADS) || exit 1; done

signoff-level: gds views
	$(SIGNOFF) run signoff/$(VARIANT).toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) model-check THREADS=$(THREADS)
	$(MAKE) check-floorplan CHECK_ODB=$(OUT)/6_final.odb THREADS=$(THREADS)
	$(MAKE) scan-sim xreset-sim code-latency THREADS=$(THREADS)
	$(MAKE) -j2 macro-corners THREADS=$(THREADS)
	$(MAKE) named-paths NAMED_STAGE=6_final NAMED_CORNER=SS THREADS=$(THREADS)
	$(MAKE) named-paths NAMED_STAGE=6_final NAMED_CORNER=FF THREADS=$(THREADS)
	$(if $(DERIVATIVE),$(MAKE) clock-gate-check power-split gate-duty idle-power THREADS=$(THREADS))

.PHONY: signoff signoff-level signoff-releases signoff-derivatives

-include flow/sim.mk
-include flow/estimate.mk
-include flow/pictures.mk
-include flow/tests.mk
-include flow/gating.mk
-include flow/power.mk

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT       := build/ci

# Model self-check, bench, coverage and mutants on the RTL, the flow through
# placement, the early sign-off run on the placed database, the floorplan
# check, the pin order, the four-state reset simulation and the code latency,
# each with its failing case, the failing case of the macro corner estimate,
# and the abstract check on the committed abstract with its failing case.
# Then the same on the release 1.1 sources: bench, coverage and mutants,
# four-state reset, code latency and the committed 1.1 abstract. Then the
# L=8 derivative: bench and coverage, the entry release proof and netlist
# count, the proof of its clock gating against release 2.0, the ingress,
# lane and register read unit tests, each with its failing case, its flow
# through placement and the early sign-off run on it, four-state reset and
# code latency, its committed abstract and its pin order against its
# generator. Each step stops the run on failure.
ci:
	@mkdir -p $(CI_OUT)
	python3 model/test_model.py
	$(SIGNOFF) run signoff/thebe_tce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(THREADS)
	$(MAKE) place THREADS=$(THREADS)
	$(SIGNOFF) run signoff/thebe_tce.toml --early $(OUT)/4_place.odb --out build/signoff/ci_early -j $(THREADS)
	$(MAKE) check-floorplan check-floorplan-fails pin-order-fails THREADS=$(THREADS)
	$(MAKE) named-paths named-paths-fails THREADS=$(THREADS)
	$(MAKE) xreset-sim xreset-sim-fails
	$(MAKE) code-latency code-latency-fails
	$(MAKE) macro-corners-fails THREADS=$(THREADS)
	$(MAKE) abstract-check-fails ABSTRACT=views/$(DESIGN).lef ABSTRACT_CASES=$(CI_OUT)
	$(MAKE) ECO=eco1 eco-sources
	$(SIGNOFF) run signoff/thebe_tce_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1_function -j $(THREADS)
	$(MAKE) ECO=eco1 xreset-sim code-latency
	$(MAKE) ECO=eco1 abstract-check-fails ABSTRACT=views/eco1/$(DESIGN).lef ABSTRACT_CASES=$(CI_OUT)/eco1
	$(MAKE) LANES=8 derivative-sources
	$(SIGNOFF) run signoff/thebe_tce_l8.toml --only lock,design,bench,coverage --out build/signoff/ci_l8_function -j $(THREADS)
	$(MAKE) LANES=8 occupancy-equiv-fails code-ready-depth code-ready-depth-fails THREADS=$(THREADS)
	$(MAKE) LANES=8 gating-equiv gating-equiv-fails THREADS=$(THREADS)
	$(MAKE) ingress-tests ingress-tests-fails lane-tests lane-tests-fails regif-tests regif-tests-fails
	$(MAKE) LANES=8 place THREADS=$(THREADS)
	$(SIGNOFF) run signoff/thebe_tce_l8.toml --early build/thebe_tce_l8/4_place.odb --out build/signoff/ci_l8_early -j $(THREADS)
	$(MAKE) LANES=8 named-paths named-paths-fails THREADS=$(THREADS)
	$(MAKE) LANES=8 xreset-sim code-latency
	$(MAKE) LANES=8 abstract-check-fails ABSTRACT=views/l8/$(DESIGN).lef ABSTRACT_CASES=$(CI_OUT)/l8
	$(MAKE) derived-pins-check
	@echo "ci: 30 passed, 0 failed"

.PHONY: ci
