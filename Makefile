# =============================================================================
# Makefile : Aytos-CSE build, flow and checks
# =============================================================================

SHELL        := /bin/bash
BUILD        := build/aytos
THREADS      ?= 8
# --record renews runs/signoff.csv from the whole run
SIGNOFF_FLAGS ?=
SBOX_COLUMNS ?= 16
RTL          := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

export BUILD_DIR        = $(BUILD)
export THREADS
# The square core holds the synthesized cell area times CELL_AREA_GROWTH at
# 53% with the macros: scan flops, clock trees, hold buffers and routing
# repairs grow the standard-cell area about 1.63 to 1.66 times from
# synthesis. The floorplan and placement stamps hold both settings.
export CELL_AREA_GROWTH = 1.63
export PLACE_DENSITY    = 0.62

# A stage reruns when the content of its inputs changes, not their dates
STAMP = flow/stamp.sh

.PHONY: all synth floorplan scan pdn place cts grt route eco eco_hold eco_fix views picture clean FORCE

all: place

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL) flow/synth.tcl <(echo $(RTL) $(SBOX_COLUMNS))

$(BUILD)/synth/aytos.v: $(BUILD)/stamps/synth
	mkdir -p $(BUILD)/synth
	OUT_DIR=$(BUILD)/synth RTL_FILES="$(RTL)" SBOX_COLUMNS=$(SBOX_COLUMNS) CLOCK_PERIOD_PS=8510 \
	    yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || (tail -20 $(BUILD)/synth/yosys.log; false)

synth: $(BUILD)/synth/aytos.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# The netlist is judged by its content alone: a synthesis run again that
# gives the same netlist leaves the layout stages as they are.
$(BUILD)/stamps/floorplan: FORCE | $(BUILD)/synth/aytos.v
	@$(STAMP) $@ $(BUILD)/synth/aytos.v flow/common.tcl flow/floorplan.tcl flow/pads.tcl flow/port_terminals.tcl flow/macros.tcl constraints/*.sdc <(echo $(CELL_AREA_GROWTH))

$(BUILD)/floorplan/aytos.odb: $(BUILD)/stamps/floorplan
	openroad -exit flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)

$(BUILD)/stamps/scan: FORCE | $(BUILD)/floorplan/aytos.odb
	@$(STAMP) $@ $(BUILD)/floorplan/aytos.odb flow/common.tcl flow/scan.tcl

$(BUILD)/scan/aytos.odb: $(BUILD)/floorplan/aytos.odb $(BUILD)/stamps/scan
	openroad -exit flow/scan.tcl > $(BUILD)/scan.log 2>&1 || (tail -20 $(BUILD)/scan.log; false)

$(BUILD)/stamps/pdn: FORCE | $(BUILD)/scan/aytos.odb
	@$(STAMP) $@ $(BUILD)/scan/aytos.odb flow/common.tcl flow/pdn.tcl flow/pad_straps.py

$(BUILD)/pdn/aytos.odb: $(BUILD)/scan/aytos.odb $(BUILD)/stamps/pdn
	openroad -exit flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn.log; false)

$(BUILD)/stamps/place: FORCE | $(BUILD)/pdn/aytos.odb
	@$(STAMP) $@ $(BUILD)/pdn/aytos.odb flow/common.tcl flow/place.tcl flow/ties.tcl flow/spares.tcl flow/scan_stitch.tcl constraints/*.sdc <(echo $(PLACE_DENSITY))

$(BUILD)/place/aytos.odb: $(BUILD)/pdn/aytos.odb $(BUILD)/stamps/place
	openroad -exit flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; false)

$(BUILD)/stamps/cts: FORCE | $(BUILD)/place/aytos.odb
	@$(STAMP) $@ $(BUILD)/place/aytos.odb flow/common.tcl flow/cts.tcl flow/clock_balance.tcl flow/hold_mode.tcl flow/routing.tcl constraints/*.sdc

$(BUILD)/cts/aytos.odb: $(BUILD)/place/aytos.odb $(BUILD)/stamps/cts
	openroad -exit flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; false)

$(BUILD)/stamps/grt: FORCE | $(BUILD)/cts/aytos.odb
	@$(STAMP) $@ $(BUILD)/cts/aytos.odb flow/common.tcl flow/routing.tcl flow/grt.tcl constraints/*.sdc

$(BUILD)/grt/aytos.odb: $(BUILD)/cts/aytos.odb $(BUILD)/stamps/grt
	mkdir -p $(BUILD)/grt
	openroad -exit flow/grt.tcl > $(BUILD)/grt.log 2>&1 || (tail -20 $(BUILD)/grt.log; false)

$(BUILD)/stamps/route: FORCE | $(BUILD)/grt/aytos.odb
	@$(STAMP) $@ $(BUILD)/grt/aytos.odb flow/common.tcl flow/route.tcl flow/hold_mode.tcl flow/routing.tcl constraints/*.sdc

$(BUILD)/route/aytos.odb: $(BUILD)/grt/aytos.odb $(BUILD)/stamps/route
	mkdir -p $(BUILD)/route
	openroad -exit flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; false)

# -----------------------------------------------------------------------------
# Timing ECO on the routed chip, against sign-off's own parasitics
# -----------------------------------------------------------------------------
# Sign-off extracts the routed database; the ECO stage repairs what misses at
# either corner with those parasitics and routes the patch. The hold ECO
# and the hold fix after them (below) give the final layout (FINAL_STAGE).
FINAL_STAGE  = eco_fix
ECO_SIGNOFF  = build/signoff/route_parasitics
ECO_SPEF     = $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef

# Sign-off's parasitics of a stage, for the ECO stage that follows it
define stage_parasitics
	signoff run signoff/aytos.toml --only parasitics -D stage=$(1) -j $(THREADS) --out $(2) \
	    > $(BUILD)/$(1)_parasitics.log 2>&1 || (tail -20 $(BUILD)/$(1)_parasitics.log; false)
	test -s $(2)/parasitics/slow_1p08V_125C.spef && test -s $(2)/parasitics/fast_1p32V_m40C.spef
endef

$(ECO_SPEF): $(BUILD)/route/aytos.odb
	$(call stage_parasitics,route,$(ECO_SIGNOFF))

$(BUILD)/stamps/eco: FORCE | $(BUILD)/route/aytos.odb
	@$(STAMP) $@ $(BUILD)/route/aytos.def flow/common.tcl flow/routing.tcl flow/eco.tcl constraints/*.sdc

$(BUILD)/eco/aytos.odb: $(BUILD)/route/aytos.odb $(BUILD)/stamps/eco $(ECO_SPEF)
	mkdir -p $(BUILD)/eco
	ECO_SPEF_DIR=$(ECO_SIGNOFF)/parasitics openroad -exit flow/eco.tcl > $(BUILD)/eco.log 2>&1 \
	    || (tail -20 $(BUILD)/eco.log; false)

# Hold in the test modes and on the egress outputs, which the functional
# layout constraints leave out, repaired against sign-off's parasitics of
# the ECO database, one session a step (flow/eco_hold.tcl)
HOLD_SIGNOFF = build/signoff/eco_parasitics
HOLD_SPEF    = $(HOLD_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(HOLD_SPEF): $(BUILD)/eco/aytos.odb
	$(call stage_parasitics,eco,$(HOLD_SIGNOFF))

HOLD_STEPS   = clock electrical mbist shift egress route

$(BUILD)/stamps/eco_hold: FORCE | $(BUILD)/eco/aytos.odb
	@$(STAMP) $@ $(BUILD)/eco/aytos.def flow/common.tcl flow/eco_hold.tcl flow/eco_steps.sh flow/eco_reroute.tcl flow/routing.tcl constraints/*.sdc <(echo $(HOLD_STEPS))

$(BUILD)/eco_hold/aytos.odb: $(BUILD)/eco/aytos.odb $(BUILD)/stamps/eco_hold $(HOLD_SPEF)
	ECO_SPEF_DIR=$(HOLD_SIGNOFF)/parasitics sh flow/eco_steps.sh $(BUILD)/eco_hold $< $(HOLD_STEPS)

# Hold in every mode once more, against sign-off's parasitics of the hold ECO
# database. The clock step's buffers are timed there on estimates, and their
# routed nets left 4 hold misses of up to 54 ps behind in run 15. Slew and
# capacitance are judged again first: the hold stage's route step routes
# nets again after its electrical step, and one of them (u_fresh's BIST
# address, with a sixth antenna diode) reached sign-off 28 ps over the slew
# limit in run 16.
FIX_SIGNOFF = build/signoff/eco_hold_parasitics
FIX_SPEF    = $(FIX_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(FIX_SPEF): $(BUILD)/eco_hold/aytos.odb
	$(call stage_parasitics,eco_hold,$(FIX_SIGNOFF))

FIX_STEPS   = electrical func mbist shift route

$(BUILD)/stamps/eco_fix: FORCE | $(BUILD)/eco_hold/aytos.odb
	@$(STAMP) $@ $(BUILD)/eco_hold/aytos.def flow/common.tcl flow/eco_hold.tcl flow/eco_steps.sh flow/eco_reroute.tcl flow/routing.tcl constraints/*.sdc <(echo $(FIX_STEPS))

$(BUILD)/eco_fix/aytos.odb: $(BUILD)/eco_hold/aytos.odb $(BUILD)/stamps/eco_fix $(FIX_SPEF)
	ECO_SPEF_DIR=$(FIX_SIGNOFF)/parasitics sh flow/eco_steps.sh $(BUILD)/eco_fix $< $(FIX_STEPS)

floorplan: $(BUILD)/floorplan/aytos.odb
scan:      $(BUILD)/scan/aytos.odb
pdn:       $(BUILD)/pdn/aytos.odb
place:     $(BUILD)/place/aytos.odb
cts:       $(BUILD)/cts/aytos.odb
grt:       $(BUILD)/grt/aytos.odb
route:     $(BUILD)/route/aytos.odb
eco:       $(BUILD)/eco/aytos.odb
eco_hold:  $(BUILD)/eco_hold/aytos.odb
eco_fix:   $(BUILD)/eco_fix/aytos.odb

# -----------------------------------------------------------------------------
# Hand-off views: netlist, SDC, abstract LEF, and Liberty and SPEF per corner
# -----------------------------------------------------------------------------
views: $(BUILD)/$(FINAL_STAGE)/aytos.odb $(BUILD)/gds/aytos.gds

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
PICTURE_STAGE ?= place

utilization-breakdown:
	UTIL_BUILD=$(BUILD) openroad -exit scripts/utilization_breakdown.tcl

picture: $(BUILD)/$(PICTURE_STAGE)/aytos.odb
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/$(PICTURE_STAGE)/boxes.txt openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 flow/picture.py $(BUILD)/$(PICTURE_STAGE)/boxes.txt $(BUILD)/$(PICTURE_STAGE).png 800

clean:
	rm -rf $(BUILD)

FORCE:

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
FLOORPLAN_LIMITS = UTILIZATION_LOW=0.45 UTILIZATION_HIGH=0.58 MACRO_HALO=40 CHANNEL_HALO=10

.PHONY: check-floorplan check-floorplan-fault check-clock-gating check-clock-gating-fault early bench ci

check-floorplan: $(BUILD)/place/aytos.odb
	CHECK_DB=$< $(FLOORPLAN_LIMITS) openroad -exit scripts/check_floorplan.tcl

# The check must fail on a layout with a key SRAM turned away from its logic
check-floorplan-fault: $(BUILD)/place/aytos.odb
	mkdir -p $(BUILD)/fault
	FAULT_DB_IN=$< FAULT_DB_OUT=$(BUILD)/fault/turned_key.odb openroad -exit scripts/fault_turn_key.tcl > $(BUILD)/fault/turn.log 2>&1
	if CHECK_DB=$(BUILD)/fault/turned_key.odb $(FLOORPLAN_LIMITS) openroad -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/fault/check.log 2>&1; then echo "floorplan check passed a turned key SRAM"; false; fi
	grep -q "MISS u_core.u_key0. orientation" $(BUILD)/fault/check.log
	@echo "floorplan check caught the turned key SRAM"

check-clock-gating: $(BUILD)/place/aytos.odb
	CHECK_DB=$< openroad -exit scripts/check_clock_gating.tcl

# The check must fail on a layout whose clock gates are all bypassed
check-clock-gating-fault: $(BUILD)/place/aytos.odb
	mkdir -p $(BUILD)/fault
	FAULT_DB_IN=$< FAULT_DB_OUT=$(BUILD)/fault/bypassed_gates.odb FAULT_MATCH='*' \
	    openroad -exit tests/cases/bypass_clock_gates.tcl > $(BUILD)/fault/bypass.log 2>&1
	if CHECK_DB=$(BUILD)/fault/bypassed_gates.odb openroad -exit scripts/check_clock_gating.tcl \
	    > $(BUILD)/fault/gating.log 2>&1; then echo "clock-gating check passed bypassed gates"; false; fi
	grep -qx "CLOCK GATING CHECK FAIL" $(BUILD)/fault/gating.log
	@echo "clock-gating check caught the bypassed gates"

early: $(BUILD)/place/aytos.odb
	signoff run signoff/aytos.toml --early $< --out build/signoff/early

# The bench, coverage and mutants on rtl/ and tb/, with the fault cases
bench:
	signoff run signoff/aytos.toml --only lock,design,bench,coverage,mutants,faults -j $(THREADS) \
	    --out build/signoff/bench

ci: model-test bench place check-floorplan check-floorplan-fault check-clock-gating check-clock-gating-fault \
    check-root-gates check-root-gates-fault early

# -----------------------------------------------------------------------------
# Sign-off: the whole command on the final layout, then the project's checks
# -----------------------------------------------------------------------------
# signoff/aytos.toml judges the final layout (eco_fix) and its merged GDS
# against rtl/ and tb/, once as it stands and once with --release, side by
# side: two runs share the machine's memory (three at once ran out of it).
# Each run takes SIGNOFF_JOBS threads and writes its status and times. The
# project's checks and the hand-off read the plain run.
SIGNOFF_OUT         = build/signoff/aytos
SIGNOFF_RELEASE_OUT = build/signoff/aytos_release
SIGNOFF_JOBS       ?= 4
SIGNOFF_STATUS      = $(BUILD)/signoff_status
PROJECT_CHECKS = check-floorplan check-floorplan-fault check-final-clock-gating \
                 check-utilization check-utilization-fault check-spares check-spares-fault \
                 check-tm2 check-tm2-fault check-current check-current-fault \
                 check-scan-shift check-scan-shift-fault check-idle-power check-idle-power-fault \
                 check-xreset check-xreset-fault check-root-gates check-root-gates-fault \
                 check-pad-supplies check-pad-supplies-fault pad-current check-pad-current-fault \
                 check-antenna-strict check-antenna-strict-fault \
                 check-handoff-fault check-scan-vectors check-scan-vectors-fault

.PHONY: signoff signoff-runs signoff-plain signoff-release check-final-clock-gating

check-final-clock-gating: $(BUILD)/$(FINAL_STAGE)/aytos.odb
	CHECK_DB=$< openroad -exit scripts/check_clock_gating.tcl

# One sign-off run: $(1) flags, $(2) folder, $(3) name
define signoff_run
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/$(3)
	echo "$(3) started $$(date -u +%H:%M:%S)" >> $(SIGNOFF_STATUS)/times.txt
	signoff run signoff/aytos.toml $(1) -j $(SIGNOFF_JOBS) --out $(2) > $(SIGNOFF_STATUS)/$(3).log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/$(3)
	echo "$(3) ended $$(date -u +%H:%M:%S) status $$(cat $(SIGNOFF_STATUS)/$(3))" >> $(SIGNOFF_STATUS)/times.txt
	tail -1 $(SIGNOFF_STATUS)/$(3).log
endef

signoff-plain: views $(BUILD)/synth/aytos.v
	$(call signoff_run,$(SIGNOFF_FLAGS),$(SIGNOFF_OUT),plain)

signoff-release: views $(BUILD)/synth/aytos.v
	$(call signoff_run,--release,$(SIGNOFF_RELEASE_OUT),release)

signoff-runs: signoff-plain signoff-release

# Every check runs, and the target fails if any one of them does
signoff:
	$(MAKE) --no-print-directory views
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j 2 signoff-runs
	status=0; \
	for run in plain release; do \
	    test "$$(cat $(SIGNOFF_STATUS)/$$run 2>/dev/null)" = 0 || { echo "MISS signoff $$run"; status=1; }; \
	done; \
	python3 scripts/record_check.py runs/signoff.csv $(SIGNOFF_OUT)/report.json \
	    || { echo "MISS record"; status=1; }; \
	$(MAKE) --no-print-directory handoff || { echo "MISS handoff"; status=1; }; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check IR_DIR=$(SIGNOFF_OUT)/ir || { echo "MISS $$check"; status=1; }; \
	done; \
	exit $$status

include model/model.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/power.mk
include scripts/root_gates.mk
include flow/gds.mk
include flow/handoff.mk
include scripts/layers.mk
include scripts/antenna.mk
