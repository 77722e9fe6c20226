# =============================================================================
# gds.mk : merged chip GDS (kit cells, pad ring, bond pads, seal ring, fill)
# =============================================================================
# The kit's PCell library (seal ring, bond pad) loads only in KLayout's sg13g2
# technology, which KLAYOUT_PATH points at. HOME is set to the build folder so
# that KLayout keeps no state from the user's own settings.

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds gds-picture gds-density base-gds base-gds-compare eco-gds-compare check-gds-shapes-fault

$(BUILD)/stamps/gds: FORCE | $(BUILD)/$(FINAL_STAGE)/aytos.odb
	@$(STAMP) $@ $(BUILD)/$(FINAL_STAGE)/aytos.def flow/gds.py flow/fill.py

$(BUILD)/gds/aytos.gds: $(BUILD)/$(FINAL_STAGE)/aytos.odb $(BUILD)/stamps/gds
	mkdir -p $(BUILD)/gds/home
	HOME=$(abspath $(BUILD)/gds/home) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	    klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd def_file=$(BUILD)/$(FINAL_STAGE)/aytos.def -rd gds_file=$(BUILD)/gds/aytos.gds \
	    > $(BUILD)/gds/gds.log 2>&1 || (tail -20 $(BUILD)/gds/gds.log; rm -f $(BUILD)/gds/aytos.gds; false)
	grep -q "wrote " $(BUILD)/gds/gds.log || (tail -20 $(BUILD)/gds/gds.log; rm -f $(BUILD)/gds/aytos.gds; false)

gds: $(BUILD)/gds/aytos.gds

# GDS of the base layout (eco_fix), release 1.2's layout, which sign-off's
# signoff/aytos.toml judges; it must equal release 1.2's record for record
# apart from the dates of its header records
BASE_GDS = $(BUILD)/gds_base/aytos.gds

$(BUILD)/stamps/gds_base: FORCE | $(BUILD)/eco_fix/aytos.odb
	@$(STAMP) $@ $(BUILD)/eco_fix/aytos.def flow/gds.py flow/fill.py

$(BASE_GDS): $(BUILD)/eco_fix/aytos.odb $(BUILD)/stamps/gds_base
	mkdir -p $(BUILD)/gds_base/home
	HOME=$(abspath $(BUILD)/gds_base/home) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	    klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd def_file=$(BUILD)/eco_fix/aytos.def -rd gds_file=$@ \
	    > $(BUILD)/gds_base/gds.log 2>&1 || (tail -20 $(BUILD)/gds_base/gds.log; rm -f $@; false)
	grep -q "wrote " $(BUILD)/gds_base/gds.log || (tail -20 $(BUILD)/gds_base/gds.log; rm -f $@; false)

base-gds: $(BASE_GDS)

# RELEASE_GDS names a GDS of the released base to compare with
base-gds-compare: $(BASE_GDS)
	test -n "$(RELEASE_GDS)"
	python3 scripts/gds_compare.py $(RELEASE_GDS) $(BASE_GDS)

# The change's GDS against an earlier GDS of the same change made with its
# port pins on TopMetal2 (RELEASE_GDS, release 1.3's), shape by shape: only
# the port pin shapes and labels may differ, each moved unchanged from
# TopMetal2 (134/0, 134/2, 134/25) to Metal5 (67/0, 67/2, 67/25), with the
# drawn masks of both layers unchanged round them
ECO_GDS_LAYERS = --allow 134/2 134/25 67/2 67/25 --moved 134/0:67/0 134/2:67/2 134/25:67/25 \
                 --same-merged 134/0 67/0

eco-gds-compare: $(BUILD)/gds/aytos.gds
	test -n "$(RELEASE_GDS)"
	python3 scripts/gds_compare.py $(RELEASE_GDS) $< || true
	$(KLAYOUT_PYTHON) scripts/gds_shapes_compare.py $(RELEASE_GDS) $< $(ECO_GDS_LAYERS)

# The shape comparison must fail on a label that names another port and on a
# moved Metal1 shape (tests/cases/gds_shapes_fault.py)
check-gds-shapes-fault:
	mkdir -p $(BUILD)/fault
	$(KLAYOUT_PYTHON) tests/cases/gds_shapes_fault.py $(BUILD)/fault/gds_shapes

# Picture of the merged GDS, for the README and the run records
$(BUILD)/gds/aytos.png: $(BUILD)/gds/aytos.gds flow/gds_picture.py
	HOME=$(abspath $(BUILD)/gds/home) klayout -zz -r flow/gds_picture.py \
	    -rd gds_file=$< -rd png_file=$@ -rd size=1200 > $(BUILD)/gds/picture.log 2>&1 \
	    || (tail -20 $(BUILD)/gds/picture.log; false)

gds-picture: $(BUILD)/gds/aytos.png

# Density by layer and by 800 um window, as the kit's density deck takes it
gds-density: $(BUILD)/gds/aytos.gds
	HOME=$(abspath $(BUILD)/gds/home) klayout -zz -r flow/fill.py -rd gds_file=$< \
	    > $(BUILD)/gds/density.log 2>&1 || (tail -20 $(BUILD)/gds/density.log; false)
	grep -v "^Warning" $(BUILD)/gds/density.log
