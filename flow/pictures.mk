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
