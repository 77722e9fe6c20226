# =============================================================================
# handoff.mk : hand-off views of the final layout, read back and listed
# =============================================================================
# The parasitics are sign-off's extraction of the final stage, so the
# hand-off is made after the sign-off run. HANDOFF_DIR keeps every output
# apart from the build that the views are made from.

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_DB      ?= $(BUILD)/$(FINAL_STAGE)/aytos.odb
HANDOFF_GDS     ?= $(BUILD)/gds/aytos.gds
HANDOFF_CHAINS  ?= $(BUILD)/place/scan_chains.txt
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES    = func shift mbist
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_SCRIPT   = python3 scripts/handoff.py
VIEW_RUN         = VIEW_DIR=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) openroad -exit flow/views.tcl

HANDOFF_VIEWS = $(HANDOFF_DIR)/aytos.gds $(HANDOFF_DIR)/aytos.lef \
                $(HANDOFF_DIR)/aytos.v $(HANDOFF_DIR)/aytos_pg.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/aytos_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/aytos_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/aytos_$(mode).sdc) \
                $(HANDOFF_DIR)/aytos_scan_chains.txt $(HANDOFF_DIR)/aytos_scan_vectors.txt

.PHONY: handoff check-handoff-fault doc-tables pad-current doc-pad-current check-pad-current-fault \
        check-scan-vectors check-scan-vectors-fault

handoff: $(HANDOFF_DIR)/manifest.txt

# -----------------------------------------------------------------------------
# Liberty per corner; the typical session also writes the LEF and netlists
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/aytos_%.lib: $(HANDOFF_DB) $(HANDOFF_SIGNOFF)/parasitics/%.spef flow/views.tcl flow/common.tcl \
                            constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc
	mkdir -p $(HANDOFF_LOGS)
	VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$*.spef VIEW_LIB=$@ $(VIEW_RUN) \
	    > $(HANDOFF_LOGS)/views_$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/views_$*.log; rm -f $@; false)
	grep -q "^wrote $@" $(HANDOFF_LOGS)/views_$*.log

$(HANDOFF_DIR)/aytos.lef $(HANDOFF_DIR)/aytos.v $(HANDOFF_DIR)/aytos_pg.v: $(HANDOFF_DIR)/aytos_typ_1p20V_25C.lib
	test -s $@

# -----------------------------------------------------------------------------
# SDC per mode, written by OpenSTA with propagated clocks
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/aytos_%.sdc: $(HANDOFF_DB) constraints/%.sdc constraints/clocks.sdc constraints/ports.sdc \
                            flow/views.tcl flow/common.tcl
	mkdir -p $(HANDOFF_LOGS)
	VIEW_MODE=$* $(VIEW_RUN) > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; false)
	grep -q "^wrote $@" $(HANDOFF_LOGS)/sdc_$*.log

# -----------------------------------------------------------------------------
# Sign-off's parasitics and the merged GDS, copied
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/aytos_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/aytos.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# -----------------------------------------------------------------------------
# Scan chains traced in the final netlist, and their integrity vectors
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/aytos_scan_chains.txt: $(HANDOFF_DIR)/aytos.v $(HANDOFF_CHAINS) scripts/chain_table.tcl
	mkdir -p $(HANDOFF_DIR)/doc $(HANDOFF_LOGS)
	CHAIN_NETLIST=$< CHAIN_LIST=$(HANDOFF_CHAINS) CHAIN_OUT=$@ CHAIN_TABLE=$(HANDOFF_DIR)/doc/scan_chains.rst \
	    openroad -exit scripts/chain_table.tcl > $(HANDOFF_LOGS)/chains.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/chains.log; rm -f $@; false)

$(HANDOFF_DIR)/aytos_scan_vectors.txt: $(HANDOFF_DIR)/aytos_scan_chains.txt scripts/scan_vectors.py
	python3 scripts/scan_vectors.py write --chains $< --out $@

# -----------------------------------------------------------------------------
# Read-back and manifest
# -----------------------------------------------------------------------------
# Each view is read by the tool that would use it, and the manifest is made
# only when every read is clean and no view is older than the database.
$(HANDOFF_DIR)/readback.log: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/doc/pads.rst scripts/handoff.py
	$(HANDOFF_SCRIPT) readback --dir $(HANDOFF_DIR) --log $@

# The manifest also lists every stage's database by checksum
HANDOFF_STAGES   = floorplan scan pdn place cts grt route eco eco_hold eco_fix
HANDOFF_STAGE_DB = $(BUILD)/synth/aytos.v \
                   $(foreach stage,$(HANDOFF_STAGES),$(BUILD)/$(stage)/aytos.odb) \
                   $(BUILD)/eco_fix/aytos.def

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/readback.log $(HANDOFF_DIR)/doc/tables.txt
	$(HANDOFF_SCRIPT) manifest --dir $(HANDOFF_DIR) --db $(HANDOFF_DB) --gds $(HANDOFF_GDS) \
	    --signoff $(HANDOFF_SIGNOFF) --stage $(FINAL_STAGE) --stage-db $(HANDOFF_STAGE_DB) --out $@

# -----------------------------------------------------------------------------
# Documentation tables from the final layout
# -----------------------------------------------------------------------------
# The tables under doc/generated are committed; the hand-off fails when the
# final layout no longer gives the same rows.
DOC_TABLES = outline.rst pads.rst spares.rst spare_cells.rst scan_chains.rst

$(HANDOFF_DIR)/doc/pads.rst: $(HANDOFF_DB) scripts/pad_table.tcl
	mkdir -p $(HANDOFF_DIR)/doc
	TABLE_DB=$< TABLE_DIR=$(HANDOFF_DIR)/doc openroad -exit scripts/pad_table.tcl > $(HANDOFF_LOGS)/pads.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/pads.log; rm -f $@; false)

$(HANDOFF_DIR)/doc/outline.rst: $(HANDOFF_DIR)/doc/pads.rst
	test -s $@

$(HANDOFF_DIR)/doc/spares.rst: $(HANDOFF_DB) scripts/spare_table.tcl
	mkdir -p $(HANDOFF_DIR)/doc
	TABLE_DB=$< TABLE_DIR=$(HANDOFF_DIR)/doc openroad -exit scripts/spare_table.tcl > $(HANDOFF_LOGS)/spares.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/spares.log; rm -f $@; false)

$(HANDOFF_DIR)/doc/spare_cells.rst: $(HANDOFF_DIR)/doc/spares.rst
	test -s $@

$(HANDOFF_DIR)/doc/scan_chains.rst: $(HANDOFF_DIR)/aytos_scan_chains.txt
	test -s $@

$(HANDOFF_DIR)/doc/tables.txt: $(addprefix $(HANDOFF_DIR)/doc/,$(DOC_TABLES)) scripts/handoff.py
	$(HANDOFF_SCRIPT) tables --built $(HANDOFF_DIR)/doc --committed doc/generated --out $@ $(DOC_TABLES)

# Copies the tables of the final layout into doc/generated, for a commit
doc-tables: $(addprefix $(HANDOFF_DIR)/doc/,$(DOC_TABLES))
	mkdir -p doc/generated
	cp $^ doc/generated/

# -----------------------------------------------------------------------------
# Current of each core supply pad at full load
# -----------------------------------------------------------------------------
# The VDD and VSS grids are written as SPICE decks with the cells' full-load
# power as sinks and a source at each core supply pad's feed point, which
# scripts/pad_supplies.py finds on the same database. ngspice solves them.
PAD_CURRENT_DIR   ?= $(HANDOFF_DIR)/pad_current
PAD_CURRENT_VCD   ?= $(POWER_BUILD)/gates/load.vcd
PAD_CURRENT_SPEF  ?= $(HANDOFF_SIGNOFF)/parasitics/typ_1p20V_25C.spef
PAD_CURRENT_FAULT  = $(PAD_CURRENT_DIR)/fault
PAD_CURRENT_RUN    = PAD_CURRENT_DIR=$(PAD_CURRENT_DIR) PAD_CURRENT_DB=$(HANDOFF_DB) \
                     PAD_CURRENT_SDC=constraints/func.sdc PAD_CURRENT_SPEF=$(PAD_CURRENT_SPEF) \
                     PAD_CURRENT_VCD=$(PAD_CURRENT_VCD) PAD_CURRENT_SCOPE=$(POWER_SCOPE) \
                     PAD_CURRENT_SOURCES=$(PAD_CURRENT_DIR)/sources.toml \
                     PAD_CURRENT_MIN_ANNOTATED_PCT=$(POWER_COVER) openroad -exit scripts/pad_current.tcl

$(PAD_CURRENT_DIR)/sources.toml: $(HANDOFF_DB) scripts/pad_supplies.py
	mkdir -p $(PAD_CURRENT_DIR)
	openroad -python -exit scripts/pad_supplies.py $< --sources $@ > $(PAD_CURRENT_DIR)/sources.log 2>&1 \
	    || (tail -20 $(PAD_CURRENT_DIR)/sources.log; rm -f $@; false)

$(PAD_CURRENT_DIR)/pads.txt: $(HANDOFF_DB) $(PAD_CURRENT_VCD) $(PAD_CURRENT_SPEF) $(PAD_CURRENT_DIR)/sources.toml \
                             scripts/pad_current.tcl scripts/activity.tcl flow/common.tcl constraints/func.sdc
	$(PAD_CURRENT_RUN) > $(PAD_CURRENT_DIR)/decks.log 2>&1 || (tail -20 $(PAD_CURRENT_DIR)/decks.log; rm -f $@; false)
	grep -q "^PAD_CURRENT wrote $@" $(PAD_CURRENT_DIR)/decks.log

$(PAD_CURRENT_DIR)/VDD.sp $(PAD_CURRENT_DIR)/VSS.sp: $(PAD_CURRENT_DIR)/pads.txt
	test -s $@

$(PAD_CURRENT_DIR)/pad_current.rst: $(PAD_CURRENT_DIR)/pads.txt $(PAD_CURRENT_DIR)/VDD.sp $(PAD_CURRENT_DIR)/VSS.sp \
                                    scripts/pad_current.py
	python3 scripts/pad_current.py $(PAD_CURRENT_DIR) --out $@

pad-current: $(PAD_CURRENT_DIR)/pad_current.rst

# Copies the table into doc/generated, for a commit
doc-pad-current: $(PAD_CURRENT_DIR)/pad_current.rst
	mkdir -p doc/generated
	cp $< doc/generated/pad_current.rst

# The check must fail on decks without the source of one VSS pad, although
# the other four then carry the whole net and the currents still balance.
check-pad-current-fault: $(PAD_CURRENT_DIR)/pads.txt $(PAD_CURRENT_DIR)/VDD.sp $(PAD_CURRENT_DIR)/VSS.sp \
                         scripts/pad_current.py tests/cases/drop_pad_source.py
	python3 tests/cases/drop_pad_source.py $(PAD_CURRENT_DIR) u_pad_vss_n1 $(PAD_CURRENT_FAULT)
	if python3 scripts/pad_current.py $(PAD_CURRENT_FAULT) --out $(PAD_CURRENT_FAULT)/pad_current.rst \
	    > $(PAD_CURRENT_FAULT)/check.log 2>&1; \
	    then cat $(PAD_CURRENT_FAULT)/check.log; echo "pad current check passed a pad without a source"; false; fi
	cat $(PAD_CURRENT_FAULT)/check.log
	grep -q "^MISS VSS: u_pad_vss_n1 has no source" $(PAD_CURRENT_FAULT)/check.log
	test $$(grep -c "^MISS" $(PAD_CURRENT_FAULT)/check.log) -eq 1
	test ! -e $(PAD_CURRENT_FAULT)/pad_current.rst
	@echo "pad current check caught the pad without a source"

# -----------------------------------------------------------------------------
# Scan vectors on the final netlist
# -----------------------------------------------------------------------------
SCAN_VECTOR_WORK = $(HANDOFF_DIR)/scan_vectors

check-scan-vectors: $(HANDOFF_DIR)/aytos_scan_vectors.txt $(HANDOFF_DIR)/aytos.v
	python3 scripts/scan_vectors.py run --vectors $< --netlist $(HANDOFF_DIR)/aytos.v \
	    --work $(SCAN_VECTOR_WORK)/check

# The vectors must fail on a copy of the netlist with chain 1 cut in the
# middle, and only on that chain.
check-scan-vectors-fault: $(HANDOFF_DIR)/aytos_scan_vectors.txt $(HANDOFF_DIR)/aytos.v $(HANDOFF_CHAINS)
	mkdir -p $(SCAN_VECTOR_WORK)/fault
	python3 scripts/scan_shift.py cut --netlist $(HANDOFF_DIR)/aytos.v --chains $(HANDOFF_CHAINS) --chain 1 \
	    --out $(SCAN_VECTOR_WORK)/fault/aytos_cut.v
	if python3 scripts/scan_vectors.py run --vectors $< --netlist $(SCAN_VECTOR_WORK)/fault/aytos_cut.v \
	    --work $(SCAN_VECTOR_WORK)/fault > $(SCAN_VECTOR_WORK)/fault/run.log 2>&1; \
	    then cat $(SCAN_VECTOR_WORK)/fault/run.log; echo "scan vectors passed a cut chain"; false; fi
	cat $(SCAN_VECTOR_WORK)/fault/run.log
	grep -q "^chain 1 .* FAIL$$" $(SCAN_VECTOR_WORK)/fault/run.log
	test $$(grep -c "^chain [023] .* PASS$$" $(SCAN_VECTOR_WORK)/fault/run.log) -eq 3
	@echo "scan vectors caught the cut chain"

# -----------------------------------------------------------------------------
# Planted faults for the read-back and the manifest
# -----------------------------------------------------------------------------
# A copy of the hand-off with a cut Liberty file, a fast view that is the
# slow one, and a netlist older than the database must each fail.
HANDOFF_FAULT = $(HANDOFF_DIR)/fault

check-handoff-fault: $(HANDOFF_DIR)/manifest.txt
	$(HANDOFF_SCRIPT) fault --dir $(HANDOFF_DIR) --work $(HANDOFF_FAULT) --db $(HANDOFF_DB) --gds $(HANDOFF_GDS) \
	    --signoff $(HANDOFF_SIGNOFF) --stage $(FINAL_STAGE)
