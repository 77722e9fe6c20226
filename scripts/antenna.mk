# =============================================================================
# antenna.mk : strict antenna check of the final GDS
# =============================================================================

ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS  ?= $(BUILD)/gds/aytos.gds
ANTENNA_OUT  ?= $(BUILD)/antenna
ANTENNA_MAX   = 220

.PHONY: check-antenna-strict check-antenna-strict-fault

# -----------------------------------------------------------------------------
# Strict copy of the kit's deck
# -----------------------------------------------------------------------------
# The kit's deck takes a net as protected when any diode joins it, even one
# that only a higher metal reaches. The copy counts a diode only at the
# layers where it is already joined, so each substitution must take.
$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var =>' $@.new
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new
	mv $@.new $@

# -----------------------------------------------------------------------------
# Check and fault
# -----------------------------------------------------------------------------
# An antenna ratio up to 220 against the kit's 200 is accepted on Metal1 to
# TopMetal2; any other rule of the deck fails on its first marker.
# KLayout ends with status 0 when the deck stops, so the old report is
# removed first and a missing one fails the check.
check-antenna-strict: $(ANTENNA_OUT)/strict.drc $(ANTENNA_GDS)
	rm -f $(ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=aytos \
	    -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/antenna.log 2>&1 \
	    || (tail -20 $(ANTENNA_OUT)/antenna.log; false)
	python3 scripts/check_antenna_strict.py $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_MAX)

# The check must pass on an SRAM alone and fail once a 600 um Metal2 wire
# with no diode is added onto its A_ADDR[0] input
check-antenna-strict-fault: $(ANTENNA_OUT)/strict.drc
	mkdir -p $(ANTENNA_OUT)/fault
	set -e; fault=$(abspath $(ANTENNA_OUT))/fault; for variant in bare wire; do \
	    rm -f $$fault/$$variant.lyrdb; \
	    python3 scripts/antenna_fault.py $$fault/$$variant.gds $$variant; \
	    klayout -b -r $< -rd input=$$fault/$$variant.gds -rd topcell=antenna_fault \
	        -rd report=$$fault/$$variant.lyrdb > $$fault/$$variant.log 2>&1; \
	done
	python3 scripts/check_antenna_strict.py $(ANTENNA_OUT)/fault/bare.lyrdb $(ANTENNA_MAX)
	if python3 scripts/check_antenna_strict.py $(ANTENNA_OUT)/fault/wire.lyrdb $(ANTENNA_MAX) \
	    > $(ANTENNA_OUT)/fault/check.log; then echo "antenna check passed the long SRAM input wire"; false; fi
	grep -q "^  Ant.b_Metal2 ratio" $(ANTENNA_OUT)/fault/check.log
	@echo "antenna check caught the long SRAM input wire"
