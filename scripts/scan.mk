# =============================================================================
# scan.mk : scan shift simulation of the final netlist
# =============================================================================

SCAN_NETLIST ?= $(BUILD)/$(FINAL_STAGE)/aytos.v
SCAN_CHAINS  ?= $(BUILD)/place/scan_chains.txt
SCAN_WORK    ?= $(BUILD)/scan_shift
SCAN_SHIFT   := python3 scripts/scan_shift.py

.PHONY: check-scan-shift check-scan-shift-fault

check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) check --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_WORK)/check --threads $(THREADS)

# The check must fail on a copy of the netlist with chain 1 cut in the middle,
# while the other three chains still pass.
check-scan-shift-fault: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) cut --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 1 --out $(SCAN_WORK)/fault/aytos_cut.v
	if $(SCAN_SHIFT) check --netlist $(SCAN_WORK)/fault/aytos_cut.v --chains $(SCAN_CHAINS) --work $(SCAN_WORK)/fault \
	    --threads $(THREADS) > $(SCAN_WORK)/fault/check.log 2>&1; then echo "scan shift check passed a cut chain"; false; fi
	cat $(SCAN_WORK)/fault/check.log
	grep -q "^chain 1 .* FAIL$$" $(SCAN_WORK)/fault/check.log
	test $$(grep -c "^chain [023] .* PASS$$" $(SCAN_WORK)/fault/check.log) -eq 3
	@echo "scan shift check caught the cut chain"
