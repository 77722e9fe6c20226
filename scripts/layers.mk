# =============================================================================
# layers.mk : supply pad feeds
# =============================================================================

FINAL_DB   ?= $(BUILD)/$(FINAL_STAGE)/aytos.odb
LAYERS_OUT ?= $(BUILD)/checks

.PHONY: check-pad-supplies check-pad-supplies-fault pad-supplies

# -----------------------------------------------------------------------------
# Supply pads on the core ring, and their feed points for the IR check
# -----------------------------------------------------------------------------
check-pad-supplies: $(FINAL_DB)
	openroad -python -exit scripts/pad_supplies.py $< --check

# The check must fail on a copy without the VDD pads' straps
check-pad-supplies-fault: $(FINAL_DB)
	mkdir -p $(LAYERS_OUT)
	openroad -python -exit tests/cases/drop_pad_straps.py $< $(LAYERS_OUT)/dropped_straps.odb \
	    > $(LAYERS_OUT)/dropped_straps.log 2>&1
	if openroad -python -exit scripts/pad_supplies.py $(LAYERS_OUT)/dropped_straps.odb --check \
	    > $(LAYERS_OUT)/pad_supplies_fault.log 2>&1; then echo "pad supply check passed pads without straps"; false; fi
	grep -q "^PAD SUPPLIES FAIL: 5 supply pads not joined" $(LAYERS_OUT)/pad_supplies_fault.log
	@echo "pad supply check caught the VDD pads without straps"

# Writes signoff/aytos.sources.toml from the final layout; commit it with the
# layout change that moved it.
pad-supplies: $(FINAL_DB)
	openroad -python -exit scripts/pad_supplies.py $< --sources signoff/aytos.sources.toml
