# =============================================================================
# power.mk : idle power against full load and X after reset
# =============================================================================

POWER_BUILD   ?= build/power
POWER_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_DB      ?= $(BUILD)/$(FINAL_STAGE)/aytos.odb
POWER_NETLIST ?= $(BUILD)/$(FINAL_STAGE)/aytos.v
POWER_SPEF    ?= build/signoff/aytos/parasitics/typ_1p20V_25C.spef
POWER_LIMIT   ?= 15
POWER_COVER   ?= 90
POWER_SCOPE   := TOP/aytos_tb/dut

POWER_RTL     ?= $(RTL)
POWER_BENCH   ?= $(BENCH_FILES)
SRAM_MODELS   := $(addprefix $(POWER_KIT)/sg13g2_sram/verilog/, \
                     RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                     RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                     RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS   := $(POWER_BUILD)/models/cells.v $(POWER_BUILD)/models/pads.v \
                 $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS)

VERILATOR_BENCH = verilator --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --top-module aytos_tb -j $(THREADS)

POWER_RUN = POWER_DB=$(POWER_DB) POWER_SDC=constraints/func.sdc POWER_SPEF=$(POWER_SPEF) \
            POWER_MIN_ANNOTATED_PCT=$(POWER_COVER) openroad -exit scripts/idle_power.tcl

.PHONY: check-idle-power check-idle-power-fault check-xreset check-xreset-fault

# -----------------------------------------------------------------------------
# Cell and pad models for Verilator
# -----------------------------------------------------------------------------
$(POWER_BUILD)/models/cells.v: scripts/idle_power.py
	python3 scripts/idle_power.py models --kit $(POWER_KIT) --out $(POWER_BUILD)/models

$(POWER_BUILD)/models/pads.v: $(POWER_BUILD)/models/cells.v

# -----------------------------------------------------------------------------
# Workload windows from the RTL
# -----------------------------------------------------------------------------
# The runs are built again when the content of their sources changes
$(POWER_BUILD)/stamps/rtl_bench: FORCE
	@$(STAMP) $@ $(POWER_RTL) $(POWER_BENCH) <(echo $(POWER_RTL) $(POWER_BENCH))

$(POWER_BUILD)/stamps/gate_sim: FORCE | $(POWER_NETLIST)
	@$(STAMP) $@ $(POWER_NETLIST) $(POWER_BENCH) tests/power/aytos_power_main.cpp \
	    <(echo $(POWER_NETLIST) $(POWER_BENCH))

$(POWER_BUILD)/rtl/obj/bench: $(POWER_BUILD)/stamps/rtl_bench $(CELL_MODELS)
	mkdir -p $(POWER_BUILD)/rtl
	$(VERILATOR_BENCH) --binary --Mdir $(POWER_BUILD)/rtl/obj -o bench $(CELL_MODELS) $(POWER_RTL) $(POWER_BENCH) \
	    > $(POWER_BUILD)/rtl/build.log 2>&1 || (tail -20 $(POWER_BUILD)/rtl/build.log; false)
	touch $@

$(POWER_BUILD)/rtl/workload.log: $(POWER_BUILD)/rtl/obj/bench
	$< +test=workload +verilator+seed+1 +period_ns=8.51 > $@.partial 2>&1 || (tail -20 $@.partial; false)
	mv $@.partial $@

# -----------------------------------------------------------------------------
# Gate-level run with activity dumps
# -----------------------------------------------------------------------------
# The harness replaces the generated main and dumps the design in the
# windows it is given, one VCD file each.
$(POWER_BUILD)/gates/obj/sim: $(POWER_BUILD)/stamps/gate_sim $(CELL_MODELS)
	mkdir -p $(POWER_BUILD)/gates
	$(VERILATOR_BENCH) --cc --exe --build --trace --trace-underscore \
	    --Mdir $(POWER_BUILD)/gates/obj -o sim $(CELL_MODELS) $(POWER_NETLIST) $(POWER_BENCH) \
	    tests/power/aytos_power_main.cpp > $(POWER_BUILD)/gates/build.log 2>&1 \
	    || (tail -20 $(POWER_BUILD)/gates/build.log; false)
	touch $@

$(POWER_BUILD)/gates/windows.txt: $(POWER_BUILD)/gates/obj/sim $(POWER_BUILD)/rtl/workload.log
	python3 scripts/idle_power.py activity --rtl-log $(POWER_BUILD)/rtl/workload.log \
	    --simulator $(POWER_BUILD)/gates/obj/sim --out $(POWER_BUILD)/gates

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------
check-idle-power: $(POWER_BUILD)/gates/windows.txt $(POWER_DB)
	POWER_VCD=$(POWER_BUILD)/gates/load.vcd POWER_SCOPE=$(POWER_SCOPE) $(POWER_RUN) \
	    > $(POWER_BUILD)/load.log 2>&1 || (tail -20 $(POWER_BUILD)/load.log; false)
	POWER_VCD=$(POWER_BUILD)/gates/idle.vcd POWER_SCOPE=$(POWER_SCOPE) $(POWER_RUN) \
	    > $(POWER_BUILD)/idle.log 2>&1 || (tail -20 $(POWER_BUILD)/idle.log; false)
	python3 scripts/idle_power.py ratio --load $(POWER_BUILD)/load.log --idle $(POWER_BUILD)/idle.log \
	    --limit-pct $(POWER_LIMIT)

# The check must fail on an idle window that holds the end of the traffic,
# and on activity read at a scope that matches none of the design's pins.
check-idle-power-fault: $(POWER_BUILD)/gates/windows.txt $(POWER_DB)
	mkdir -p $(POWER_BUILD)/fault
	POWER_VCD=$(POWER_BUILD)/gates/load.vcd POWER_SCOPE=$(POWER_SCOPE) $(POWER_RUN) \
	    > $(POWER_BUILD)/fault/load.log 2>&1 || (tail -20 $(POWER_BUILD)/fault/load.log; false)
	POWER_VCD=$(POWER_BUILD)/gates/traffic.vcd POWER_SCOPE=$(POWER_SCOPE) $(POWER_RUN) \
	    > $(POWER_BUILD)/fault/traffic.log 2>&1 || (tail -20 $(POWER_BUILD)/fault/traffic.log; false)
	if python3 scripts/idle_power.py ratio --load $(POWER_BUILD)/fault/load.log \
	    --idle $(POWER_BUILD)/fault/traffic.log --limit-pct $(POWER_LIMIT) > $(POWER_BUILD)/fault/ratio.log 2>&1; \
	    then cat $(POWER_BUILD)/fault/ratio.log; echo "idle-power check passed a window with traffic"; false; fi
	grep "MISS idle power" $(POWER_BUILD)/fault/ratio.log
	if POWER_VCD=$(POWER_BUILD)/gates/idle.vcd POWER_SCOPE=TOP/aytos_tb $(POWER_RUN) \
	    > $(POWER_BUILD)/fault/scope.log 2>&1; then echo "idle-power check passed unannotated pins"; false; fi
	grep "MISS activity covers" $(POWER_BUILD)/fault/scope.log
	@echo "idle-power check caught the traffic window and the missing activity"

# -----------------------------------------------------------------------------
# X after reset
# -----------------------------------------------------------------------------
XRESET_BUILD   ?= build/xreset
XRESET_NETLIST ?= $(POWER_NETLIST)
XRESET_MODELS  := $(POWER_BUILD)/models/cells.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODELS)
XRESET_COMPILE  = iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s aytos_xcheck_tb

# Run a four-state bench image and require its pass line and no error line
define xreset_run
	vvp -n $(1) > $(2) 2>&1 || (tail -20 $(2); false)
	grep -q "^XCHECK PASS" $(2) || (grep -m 20 "ERROR\|XCHECK" $(2); false)
	! grep -q "ERROR" $(2)
endef

$(XRESET_BUILD)/rtl.vvp: $(RTL) tb/aytos_xcheck_tb.sv $(XRESET_MODELS)
	mkdir -p $(XRESET_BUILD)
	$(XRESET_COMPILE) -o $@ tb/aytos_xcheck_tb.sv $(RTL) $(XRESET_MODELS)

$(XRESET_BUILD)/netlist.vvp: $(XRESET_NETLIST) tb/aytos_xcheck_tb.sv $(XRESET_MODELS)
	mkdir -p $(XRESET_BUILD)
	$(XRESET_COMPILE) -o $@ tb/aytos_xcheck_tb.sv $(XRESET_NETLIST) $(XRESET_MODELS)

# XRESET_NETLIST= leaves the netlist out, while no routed netlist exists
check-xreset: $(XRESET_BUILD)/rtl.vvp $(if $(XRESET_NETLIST),$(XRESET_BUILD)/netlist.vvp)
	$(call xreset_run,$(XRESET_BUILD)/rtl.vvp,$(XRESET_BUILD)/rtl.log)
	@echo "RTL: no control output unknown after reset"
ifneq ($(XRESET_NETLIST),)
	$(call xreset_run,$(XRESET_BUILD)/netlist.vvp,$(XRESET_BUILD)/netlist.log)
	@echo "netlist $(XRESET_NETLIST): no control output unknown after reset"
else
	@echo "netlist not checked: XRESET_NETLIST is empty"
endif

# The check must fail on RTL whose egress tx_last register has lost its reset
check-xreset-fault: $(RTL) tb/aytos_xcheck_tb.sv $(XRESET_MODELS)
	mkdir -p $(XRESET_BUILD)/fault
	sed "/^ *tx_last_q *<= 1'b0;/d" rtl/aytos_egress.sv > $(XRESET_BUILD)/fault/aytos_egress.sv
	! cmp -s rtl/aytos_egress.sv $(XRESET_BUILD)/fault/aytos_egress.sv
	$(XRESET_COMPILE) -o $(XRESET_BUILD)/fault/rtl.vvp tb/aytos_xcheck_tb.sv \
	    $(subst rtl/aytos_egress.sv,$(XRESET_BUILD)/fault/aytos_egress.sv,$(RTL)) $(XRESET_MODELS)
	if vvp -n $(XRESET_BUILD)/fault/rtl.vvp > $(XRESET_BUILD)/fault/rtl.log 2>&1 \
	    && grep -q "^XCHECK PASS" $(XRESET_BUILD)/fault/rtl.log; \
	    then echo "X check passed a tx_last register without reset"; false; fi
	grep -m 3 "ERROR" $(XRESET_BUILD)/fault/rtl.log
	@echo "X check caught the tx_last register without reset"

# -----------------------------------------------------------------------------
# Breakdown by unit
# -----------------------------------------------------------------------------
# A report for the run records, not a check: the idle and the load window on
# the final layout, by unit and by group (flops, clock tree, gates, logic).
.PHONY: idle-breakdown

idle-breakdown: $(POWER_BUILD)/gates/windows.txt $(POWER_DB)
	for window in idle load; do \
	    POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_BUILD)/gates/$$window.vcd \
	        POWER_SCOPE=$(POWER_SCOPE) openroad -exit scripts/idle_breakdown.tcl \
	        > $(POWER_BUILD)/breakdown_$$window.log 2>&1 || exit 1; \
	    grep -E '^(BREAKDOWN|DOMAIN)' $(POWER_BUILD)/breakdown_$$window.log > $(POWER_BUILD)/breakdown_$$window.txt; \
	done
