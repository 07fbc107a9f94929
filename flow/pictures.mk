# ============================================================================
# pictures.mk
# Layout, congestion and clock tree pictures
# ============================================================================

PICTURES_DIR    ?= $(OUT)/pictures
PICTURES_ROUTED ?= $(OUT)/6_final.odb
PICTURES_FLOPS  ?= $(OUT)/1_synth.flops
KLAYOUT         ?= klayout

# An ECO has no placement of its own: the congestion picture is its start's,
# and its cell list is marked in a picture of its own
ifeq ($(ECO),)
PICTURES_PLACED ?= $(OUT)/5_1_cts.odb
PICTURES_ECO    :=
else
PICTURES_PLACED ?= $(ECO_START:6_final.odb=5_1_cts.odb)
PICTURES_ECO    := $(OUT)/5_3_eco.cells
endif

.PHONY: pictures

# Cells by unit and the clock tree come from the routed database, the
# congestion from a fresh global route of the clock tree stage's placement
pictures: $(PICTURES_ROUTED) $(PICTURES_PLACED) $(PICTURES_FLOPS) $(PICTURES_ECO)
	RUN_OPENROAD="$(RUN_OPENROAD)" KLAYOUT=$(KLAYOUT) \
	  scripts/layout_pictures.sh $(PICTURES_ROUTED) $(PICTURES_PLACED) $(PICTURES_FLOPS) $(PICTURES_DIR) $(PICTURES_ECO)

# ============================================================================
# Power density
# ============================================================================

# Sign-off's power per instance at the workload, on the final placement,
# with the configuration's macro estimates added as sign-off adds them
POWER_DIR    ?= $(OUT)/power_map
POWER_FILE   ?= build/signoff/$(VARIANT)/power/instances.tsv
POWER_CONFIG ?= signoff/$(VARIANT).toml
POWER_TITLE  ?= $(VARIANT), workload at TT
MACRO_MW      = $(shell python3 -c 'import tomllib; c = tomllib.load(open("$(POWER_CONFIG)", "rb")); \
                print(" ".join(f"--macro-mw {k}={v}" for k, v in c["power"].get("macro_mw", {}).items()))')

.PHONY: power-map

power-map: $(PICTURES_ROUTED) $(PICTURES_FLOPS)
	@mkdir -p $(POWER_DIR)
	@test -s $(POWER_FILE) || { echo "no power per instance in $(POWER_FILE): run sign-off first"; exit 1; }
	POWER_MAP_ODB=$(PICTURES_ROUTED) POWER_MAP_FLOPS=$(PICTURES_FLOPS) POWER_MAP_DATA=$(POWER_DIR)/placement.tsv \
	  $(RUN_OPENROAD) scripts/power_map.tcl > $(POWER_DIR)/export.log 2>&1 || { tail -5 $(POWER_DIR)/export.log; exit 1; }
	python3 scripts/power_map.py --placement $(POWER_DIR)/placement.tsv --power $(POWER_FILE) \
	  --png $(POWER_DIR)/power_map.png --title "$(POWER_TITLE)" $(MACRO_MW) | tee $(POWER_DIR)/power_map.txt
