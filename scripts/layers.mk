# =============================================================================
# layers.mk : signal routing layers and supply pad feeds
# =============================================================================

FINAL_DB   ?= $(BUILD)/$(FINAL_STAGE)/aytos.odb
LAYERS_OUT ?= $(BUILD)/checks
TOP_LAYER   = Metal5

.PHONY: check-top-layer check-top-layer-fault check-pad-supplies check-pad-supplies-fault pad-supplies

# -----------------------------------------------------------------------------
# Signal routing top layer
# -----------------------------------------------------------------------------
check-top-layer: $(FINAL_DB)
	openroad -python -exit scripts/check_top_layer.py $< --top $(TOP_LAYER)

# The check must fail on a copy with one TopMetal1 wire on a signal net
check-top-layer-fault: $(FINAL_DB)
	mkdir -p $(LAYERS_OUT)
	openroad -python -exit tests/cases/top_layer_wire.py $< $(LAYERS_OUT)/top_layer_wire.odb \
	    > $(LAYERS_OUT)/top_layer_wire.log 2>&1
	if openroad -python -exit scripts/check_top_layer.py $(LAYERS_OUT)/top_layer_wire.odb --top $(TOP_LAYER) \
	    > $(LAYERS_OUT)/top_layer_fault.log 2>&1; then echo "top layer check passed a TopMetal1 wire"; false; fi
	grep -q "^TOP LAYER CHECK FAIL: 1 shapes above $(TOP_LAYER)" $(LAYERS_OUT)/top_layer_fault.log
	grep -q "wire on TopMetal1" $(LAYERS_OUT)/top_layer_fault.log
	@echo "top layer check caught the TopMetal1 wire"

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
