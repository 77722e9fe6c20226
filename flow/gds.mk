# =============================================================================
# gds.mk : merged chip GDS (kit cells, pad ring, bond pads, seal ring, fill)
# =============================================================================
# The kit's PCell library (seal ring, bond pad) loads only in KLayout's sg13g2
# technology, which KLAYOUT_PATH points at. HOME is set to the build folder so
# that KLayout keeps no state from the user's own settings.

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds gds-picture gds-density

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
