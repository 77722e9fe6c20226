# =============================================================================
# checks.mk : physical checks of the final layout
# =============================================================================

FINAL_DB       ?= $(BUILD)/$(FINAL_STAGE)/aytos.odb
FINAL_GDS      ?= $(BUILD)/gds/aytos.gds
IR_DIR         ?= build/signoff/aytos/ir
KLAYOUT_PYTHON ?= python3
TECH_LEF        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECKS_OUT      = $(BUILD)/checks

UTILIZATION_LIMITS = UTILIZATION_TARGET=0.53 UTILIZATION_LOW=0.51 UTILIZATION_HIGH=0.55
SPARE_LIMITS       = SPARE_DISTANCE=200
CURRENT_SHARE      = 0.7

.PHONY: checks checks-fault check-utilization check-utilization-fault check-spares check-spares-fault \
        check-tm2 check-tm2-fault check-current check-current-fault

checks: check-utilization check-spares check-tm2 check-current
checks-fault: check-utilization-fault check-spares-fault check-tm2-fault check-current-fault

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
check-utilization: $(FINAL_DB)
	CHECK_DB=$< $(UTILIZATION_LIMITS) openroad -exit scripts/check_utilization.tcl

# The check must fail on a layout with extra cells worth a fifth of the core
check-utilization-fault: $(FINAL_DB)
	mkdir -p $(CHECKS_OUT)
	FAULT_DB_IN=$< FAULT_DB_OUT=$(CHECKS_OUT)/extra_cells.odb \
	    openroad -exit tests/cases/extra_cells.tcl > $(CHECKS_OUT)/extra_cells.log 2>&1
	if CHECK_DB=$(CHECKS_OUT)/extra_cells.odb $(UTILIZATION_LIMITS) openroad -exit scripts/check_utilization.tcl \
	    > $(CHECKS_OUT)/utilization_fault.log 2>&1; then echo "utilization check passed extra cells"; false; fi
	grep -qx "UTILIZATION CHECK FAIL" $(CHECKS_OUT)/utilization_fault.log
	@echo "utilization check caught the extra cells"

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------
check-spares: $(FINAL_DB)
	CHECK_DB=$< $(SPARE_LIMITS) openroad -exit scripts/check_spares.tcl

# The check must fail on the layout without the group that matters most
check-spares-fault: $(FINAL_DB)
	mkdir -p $(CHECKS_OUT)
	FAULT_DB_IN=$< FAULT_DB_OUT=$(CHECKS_OUT)/dropped_group.odb \
	    openroad -exit tests/cases/drop_spare_group.tcl > $(CHECKS_OUT)/dropped_group.log 2>&1
	if CHECK_DB=$(CHECKS_OUT)/dropped_group.odb $(SPARE_LIMITS) openroad -exit scripts/check_spares.tcl \
	    > $(CHECKS_OUT)/spares_fault.log 2>&1; then echo "spare check passed a missing group"; false; fi
	grep -q "SPARE CHECK FAIL: [0-9]* cells farther" $(CHECKS_OUT)/spares_fault.log
	@echo "spare check caught the missing group"

# -----------------------------------------------------------------------------
# TopMetal2 spacing
# -----------------------------------------------------------------------------
check-tm2: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $<

# Two 10 um lines over 60 um must fail at 4 um apart and pass at 5.2 um
check-tm2-fault:
	mkdir -p $(CHECKS_OUT)
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS_OUT)/tm2_4um.gds --make-pair 4.0
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS_OUT)/tm2_5um2.gds --make-pair 5.2
	if $(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS_OUT)/tm2_4um.gds > $(CHECKS_OUT)/tm2_fault.log 2>&1; then \
	    echo "TopMetal2 check passed lines 4 um apart"; false; fi
	grep -q "TM2 SPACING CHECK FAIL: 1 runs closer" $(CHECKS_OUT)/tm2_fault.log
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS_OUT)/tm2_5um2.gds
	@echo "TopMetal2 check caught the lines 4 um apart and passed them at 5.2 um"

# -----------------------------------------------------------------------------
# Supply current density
# -----------------------------------------------------------------------------
check-current: $(FINAL_DB)
	openroad -python -exit scripts/check_current_density.py $(IR_DIR) --db $< --lef $(TECH_LEF) --share $(CURRENT_SHARE)

# The check must fail on the sign-off currents with one segment at 1 A
check-current-fault: $(FINAL_DB)
	$(KLAYOUT_PYTHON) tests/cases/raise_current.py $(IR_DIR) $(CHECKS_OUT)/raised_ir
	if openroad -python -exit scripts/check_current_density.py $(CHECKS_OUT)/raised_ir --db $< --lef $(TECH_LEF) \
	    --share $(CURRENT_SHARE) > $(CHECKS_OUT)/current_fault.log 2>&1; then echo "current check passed 1 A"; false; fi
	grep -q "CURRENT DENSITY CHECK FAIL: 1 layers above" $(CHECKS_OUT)/current_fault.log
	@echo "current check caught the raised segment"
