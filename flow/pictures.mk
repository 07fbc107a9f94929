# ============================================================================
# pictures.mk
# Layout, congestion and clock tree pictures
# ============================================================================

PICTURES_DIR    ?= $(OUT)/pictures
PICTURES_ROUTED ?= $(OUT)/6_final.odb
PICTURES_PLACED ?= $(OUT)/5_1_cts.odb
PICTURES_FLOPS  ?= $(OUT)/1_synth.flops
KLAYOUT         ?= klayout

.PHONY: pictures

# Cells by unit and the clock tree come from the routed database, the
# congestion from a fresh global route of the clock tree stage's placement
pictures: $(PICTURES_ROUTED) $(PICTURES_PLACED) $(PICTURES_FLOPS)
	RUN_OPENROAD="$(RUN_OPENROAD)" KLAYOUT=$(KLAYOUT) \
	  scripts/layout_pictures.sh $(PICTURES_ROUTED) $(PICTURES_PLACED) $(PICTURES_FLOPS) $(PICTURES_DIR)
