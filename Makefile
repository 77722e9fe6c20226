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

export BUILD_DIR        = $(BUILD)
export THREADS
# Standard-cell area grew 1.50 times from synthesis to the clock tree in
# run 03 (scan flops, trees, hold buffers); routing adds a little more.
export CELL_AREA_GROWTH = 1.55
export PLACE_DENSITY    = 0.62

# A stage reruns when the content of its inputs changes, not their dates
STAMP = flow/stamp.sh

.PHONY: all release-base-sums synth eco-src eco-src-unpatched-rtl resynth floorplan scan pdn place cts grt route eco eco_hold eco_fix eco_metal views picture clean FORCE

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
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

synth: $(BUILD)/synth/aytos.v

# -----------------------------------------------------------------------------
# Sources of the metal-only change (release 1.4)
# -----------------------------------------------------------------------------
# The frozen design is release 1.2's: rtl/ and tb/ stay as they are, and make
# rebuilds its layout (held to release 1.2 by flow/base_check.sh). The change
# is a patch in eco/ on the RTL and one on the bench, applied to a copy of
# both under the build folder (scripts/eco_src.py). The change's sign-off
# configuration (signoff/aytos_eco.toml) reads that copy for the bench,
# coverage, mutants, gatesim and the rtl check, and the copy's synthesis
# (resynth) for equiv. eco-src-unpatched-rtl writes the copy with the
# bench patch alone, on which the bench must fail (a fault case of
# signoff/aytos_eco.toml).
ECO_SRC       = $(BUILD)/eco_src
ECO_PATCHES   = eco/rtl.patch eco/bench.patch
BENCH_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
ECO_RTL       = $(addprefix $(ECO_SRC)/,$(RTL))

$(BUILD)/stamps/eco_src: FORCE
	@$(STAMP) $@ design.json $(RTL) $(BENCH_FILES) $(ECO_PATCHES) scripts/eco_src.py

$(ECO_SRC)/design.json: $(BUILD)/stamps/eco_src
	python3 scripts/eco_src.py --design design.json --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES))

eco-src: $(ECO_SRC)/design.json


eco-src-unpatched-rtl:
	python3 scripts/eco_src.py --design design.json --out $(ECO_SRC) --patch eco/bench.patch
	rm -f $(BUILD)/stamps/eco_src

$(BUILD)/stamps/resynth: FORCE | $(ECO_SRC)/design.json
	@$(STAMP) $@ $(ECO_RTL) flow/synth.tcl <(echo $(ECO_RTL) $(SBOX_COLUMNS))

$(BUILD)/resynth/aytos.v: $(BUILD)/stamps/resynth
	mkdir -p $(BUILD)/resynth
	OUT_DIR=$(BUILD)/resynth RTL_FILES="$(ECO_RTL)" SBOX_COLUMNS=$(SBOX_COLUMNS) CLOCK_PERIOD_PS=8510 \
	    yosys -c flow/synth.tcl > $(BUILD)/resynth/yosys.log 2>&1 || (tail -20 $(BUILD)/resynth/yosys.log; false)

resynth: $(BUILD)/resynth/aytos.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# The netlist is judged by its content alone: a synthesis run again that
# gives the same netlist leaves the layout stages as they are.
$(BUILD)/stamps/floorplan: FORCE | $(BUILD)/synth/aytos.v
	@$(STAMP) $@ $(BUILD)/synth/aytos.v flow/common.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl constraints/*.sdc

$(BUILD)/floorplan/aytos.odb: $(BUILD)/stamps/floorplan
	openroad -exit flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

$(BUILD)/stamps/scan: FORCE | $(BUILD)/floorplan/aytos.odb
	@$(STAMP) $@ $(BUILD)/floorplan/aytos.odb flow/common.tcl flow/scan.tcl

$(BUILD)/scan/aytos.odb: $(BUILD)/floorplan/aytos.odb $(BUILD)/stamps/scan
	openroad -exit flow/scan.tcl > $(BUILD)/scan.log 2>&1 || (tail -20 $(BUILD)/scan.log; false)
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

$(BUILD)/stamps/pdn: FORCE | $(BUILD)/scan/aytos.odb
	@$(STAMP) $@ $(BUILD)/scan/aytos.odb flow/common.tcl flow/pdn.tcl flow/pad_straps.py

$(BUILD)/pdn/aytos.odb: $(BUILD)/scan/aytos.odb $(BUILD)/stamps/pdn
	openroad -exit flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn.log; false)
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

$(BUILD)/stamps/place: FORCE | $(BUILD)/pdn/aytos.odb
	@$(STAMP) $@ $(BUILD)/pdn/aytos.odb flow/common.tcl flow/place.tcl flow/ties.tcl flow/spares.tcl flow/scan_stitch.tcl constraints/*.sdc

# The placement database is not repeatable at eight threads: from the same
# grid database, about half of the runs give release 1.2's database and the
# rest one in which four key SRAM pin buffers and their nets have other
# object ids, which the detailed router then routes differently (run 20
# record). One thread gives one of the two as well, depending on the
# process's environment. The stage is therefore run again, up to
# PLACE_TRIES times, until its database is release 1.2's, and fails if none
# is. Each try's log is kept.
PLACE_TRIES ?= 8

$(BUILD)/place/aytos.odb: $(BUILD)/pdn/aytos.odb $(BUILD)/stamps/place
	for try in $$(seq 1 $(PLACE_TRIES)); do \
	    openroad -exit flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; rm -f $@; exit 1; }; \
	    cp $(BUILD)/place.log $(BUILD)/place_try$$try.log; \
	    flow/base_check.sh $@ | tee -a $(BUILD)/place_tries.txt; \
	    status=$${PIPESTATUS[0]}; \
	    test $$status = 0 && break; \
	    test $$status = 1 && test $$try -lt $(PLACE_TRIES) || { rm -f $@; exit 1; }; \
	done

$(BUILD)/stamps/cts: FORCE | $(BUILD)/place/aytos.odb
	@$(STAMP) $@ $(BUILD)/place/aytos.odb flow/common.tcl flow/cts.tcl flow/clock_balance.tcl flow/hold_mode.tcl flow/routing.tcl constraints/*.sdc

$(BUILD)/cts/aytos.odb: $(BUILD)/place/aytos.odb $(BUILD)/stamps/cts
	openroad -exit flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; false)
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

$(BUILD)/stamps/grt: FORCE | $(BUILD)/cts/aytos.odb
	@$(STAMP) $@ $(BUILD)/cts/aytos.odb flow/common.tcl flow/routing.tcl flow/grt.tcl constraints/*.sdc

$(BUILD)/grt/aytos.odb: $(BUILD)/cts/aytos.odb $(BUILD)/stamps/grt
	mkdir -p $(BUILD)/grt
	openroad -exit flow/grt.tcl > $(BUILD)/grt.log 2>&1 || (tail -20 $(BUILD)/grt.log; false)
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

$(BUILD)/stamps/route: FORCE | $(BUILD)/grt/aytos.odb
	@$(STAMP) $@ $(BUILD)/grt/aytos.odb flow/common.tcl flow/route.tcl flow/hold_mode.tcl flow/routing.tcl constraints/*.sdc

$(BUILD)/route/aytos.odb: $(BUILD)/grt/aytos.odb $(BUILD)/stamps/route
	mkdir -p $(BUILD)/route
	openroad -exit flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; false)
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Timing ECO on the routed chip, against sign-off's own parasitics
# -----------------------------------------------------------------------------
# Sign-off extracts the routed database; the ECO stage repairs what misses at
# either corner with those parasitics and routes the patch. The hold ECO
# and the hold fix after them (below) give release 1.2's layout, and the
# metal-only change on it the final layout (FINAL_STAGE).
FINAL_STAGE  = eco_metal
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
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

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
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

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
	flow/base_check.sh $(BUILD)/eco_fix/aytos.def || { rm -f $@; exit 1; }
	flow/base_check.sh $@ || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Metal-only change on release 1.2's layout
# -----------------------------------------------------------------------------
# The layout revision field goes from the base's value (0, rtl/) to the
# patched RTL's (1, eco/rtl.patch) on spare gates, with the base layers as
# they are, and each signal port's terminal moves from the top layer of its
# pad pin to the pin's Metal5 rectangle (flow/eco_metal.tcl).
BASE_LAYOUT_REVISION := 0
LAYOUT_REVISION      := 1

$(BUILD)/stamps/eco_metal: FORCE | $(BUILD)/eco_fix/aytos.odb
	@$(STAMP) $@ $(BUILD)/eco_fix/aytos.def flow/common.tcl flow/routing.tcl flow/eco_metal.tcl \
	    <(echo $(BASE_LAYOUT_REVISION) $(LAYOUT_REVISION))

# Each routing round starts from the base, and a round that finds an old
# wire in a new pin's way leaves the flag "again" for the next. The assembly
# then takes only the routed nets' wires from the last round, and moves the
# port terminals (flow/eco_metal.tcl).
ECO_METAL_RUN = ECO_METAL_IN=$(BUILD)/eco_fix/aytos.odb ECO_METAL_DIR=$(BUILD)/eco_metal \
                BASE_LAYOUT_REVISION=$(BASE_LAYOUT_REVISION) LAYOUT_REVISION=$(LAYOUT_REVISION) \
                openroad -exit flow/eco_metal.tcl

$(BUILD)/eco_metal/aytos.odb: $(BUILD)/eco_fix/aytos.odb $(BUILD)/stamps/eco_metal | $(ECO_SRC)/design.json
	grep -q "LAYOUT_REVISION = 4'd$(LAYOUT_REVISION);" $(ECO_SRC)/rtl/aytos_ring.sv \
	    || { echo "the patched RTL does not set the layout revision to $(LAYOUT_REVISION)"; exit 1; }
	! grep -q "LAYOUT_REVISION" rtl/aytos_ring.sv
	rm -rf $(BUILD)/eco_metal
	mkdir -p $(BUILD)/eco_metal
	date +%s > $(BUILD)/eco_metal/started
	for round in 1 2 3; do \
	    rm -f $(BUILD)/eco_metal/again; \
	    ECO_METAL_STEP=route ECO_METAL_ROUND=$$round $(ECO_METAL_RUN) > $(BUILD)/eco_metal/round$$round.log 2>&1 \
	        || { tail -20 $(BUILD)/eco_metal/round$$round.log; exit 1; }; \
	    test -f $(BUILD)/eco_metal/again || break; \
	done
	test ! -f $(BUILD)/eco_metal/again
	ECO_METAL_STEP=assemble $(ECO_METAL_RUN) > $(BUILD)/eco_metal/assemble.log 2>&1 \
	    || (tail -20 $(BUILD)/eco_metal/assemble.log; false)
	echo "stage time $$(( $$(date +%s) - $$(cat $(BUILD)/eco_metal/started) )) s" >> $(BUILD)/eco_metal/changes.txt
	cp $(BUILD)/eco_fix/aytos.sdc $(BUILD)/eco_metal/aytos.sdc

# Slack through the changed nets in every mode and corner, on sign-off's
# parasitics of the final layout
ECO_PATHS_DIR = $(BUILD)/eco_metal/paths
ECO_CORNERS   = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

eco-paths: $(BUILD)/eco_metal/aytos.odb
	mkdir -p $(ECO_PATHS_DIR)
	for mode in func shift mbist; do \
	    for pair in $(ECO_CORNERS); do \
	        corner=$${pair%%:*}; \
	        PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DB=$< PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef \
	            PATHS_CHANGES=$(BUILD)/eco_metal/changes.txt PATHS_OUT=$(ECO_PATHS_DIR)/$${mode}_$$corner.txt \
	            openroad -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(ECO_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cat $(ECO_PATHS_DIR)/*_*.txt

# Release 1.2's base files by sha256, for flow/base_check.sh, taken from the
# stage database list of release 1.3's hand-off manifest, which make handoff
# wrote from a build whose base was release 1.2's (run 19 record)
RELEASE_MANIFEST = runs/19_manifest.txt

release-base-sums:
	{ echo "# Release 1.2's base files (layout revision 0), sha256."; \
	  echo "# Generated by 'make release-base-sums' from $(RELEASE_MANIFEST); do not edit."; \
	  awk '/^stage database/ { on = 1; next } on && $$1 ~ /^build\/aytos\// && $$1 !~ /(resynth|eco_metal)\// { print $$3 "  " $$1 }' \
	      $(RELEASE_MANIFEST); } > flow/release_base.sha256
	test $$(grep -vc '^#' flow/release_base.sha256) = 12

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
eco_metal: $(BUILD)/eco_metal/aytos.odb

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

# Release 1.2's bench on rtl/, and the change's bench, coverage and mutants
# on the patched copy, with each configuration's fault cases
bench: $(ECO_SRC)/design.json
	signoff run signoff/aytos.toml --only lock,design,bench,faults -j $(THREADS) --out build/signoff/bench
	signoff run signoff/aytos_eco.toml --only lock,design,bench,coverage,mutants,faults -j $(THREADS) \
	    --out build/signoff/bench_eco

ci: model-test bench place check-floorplan check-floorplan-fault check-clock-gating check-clock-gating-fault \
    check-root-gates check-root-gates-fault check-gds-shapes-fault early

# -----------------------------------------------------------------------------
# Sign-off: the whole command on both layouts, then the project's checks
# -----------------------------------------------------------------------------
# signoff/aytos.toml judges release 1.2's layout (eco_fix, with its own GDS)
# against rtl/; signoff/aytos_eco.toml judges the metal-only change
# (eco_metal) against the patched copy, once as it stands and once with
# --release. The project's checks and the hand-off read the change's run.
# The base is built first, alone. Release 1.2's run then goes side by side
# with the change's stage and GDS, the change's run beside it, and the
# release run after release 1.2's, so that no more than two runs (and one
# layout stage) share the machine's memory: three runs at once ran out of
# it (run 24). Each run takes SIGNOFF_JOBS threads and writes its status.
SIGNOFF_OUT         = build/signoff/aytos_eco
SIGNOFF_BASE_OUT    = build/signoff/aytos
SIGNOFF_RELEASE_OUT = build/signoff/aytos_eco_release
SIGNOFF_JOBS       ?= 4
SIGNOFF_STATUS      = $(BUILD)/signoff_status
PROJECT_CHECKS = check-floorplan check-floorplan-fault check-final-clock-gating \
                 check-utilization check-utilization-fault check-spares check-spares-fault \
                 check-tm2 check-tm2-fault check-current check-current-fault \
                 check-scan-shift check-scan-shift-fault check-idle-power check-idle-power-fault \
                 check-xreset check-xreset-fault check-root-gates check-root-gates-fault \
                 check-pad-supplies check-pad-supplies-fault pad-current check-pad-current-fault \
                 check-antenna-strict check-antenna-strict-fault \
                 check-handoff-fault check-scan-vectors check-scan-vectors-fault check-gds-shapes-fault eco-paths

.PHONY: signoff signoff-runs signoff-base signoff-eco signoff-release check-final-clock-gating eco-paths

check-final-clock-gating: $(BUILD)/$(FINAL_STAGE)/aytos.odb
	CHECK_DB=$< openroad -exit scripts/check_clock_gating.tcl

# One sign-off run: $(1) configuration, $(2) flags, $(3) folder, $(4) name
define signoff_run
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/$(4)
	echo "$(4) started $$(date -u +%H:%M:%S)" >> $(SIGNOFF_STATUS)/times.txt
	signoff run $(1) $(2) -j $(SIGNOFF_JOBS) --out $(3) > $(SIGNOFF_STATUS)/$(4).log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/$(4)
	echo "$(4) ended $$(date -u +%H:%M:%S) status $$(cat $(SIGNOFF_STATUS)/$(4))" >> $(SIGNOFF_STATUS)/times.txt
	tail -1 $(SIGNOFF_STATUS)/$(4).log
endef

signoff-base: $(BUILD)/eco_fix/aytos.odb $(BUILD)/gds_base/aytos.gds $(BUILD)/synth/aytos.v
	$(call signoff_run,signoff/aytos.toml,$(SIGNOFF_FLAGS),$(SIGNOFF_BASE_OUT),base)

signoff-eco: views $(BUILD)/resynth/aytos.v $(ECO_SRC)/design.json
	$(call signoff_run,signoff/aytos_eco.toml,$(SIGNOFF_FLAGS),$(SIGNOFF_OUT),eco)

signoff-release: views $(BUILD)/resynth/aytos.v $(ECO_SRC)/design.json | signoff-base
	$(call signoff_run,signoff/aytos_eco.toml,--release,$(SIGNOFF_RELEASE_OUT),release)

signoff-runs: signoff-base signoff-eco signoff-release

# Every check runs, and the target fails if any one of them does
signoff:
	$(MAKE) --no-print-directory eco_fix
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j 3 signoff-runs
	status=0; \
	for run in base eco release; do \
	    test "$$(cat $(SIGNOFF_STATUS)/$$run 2>/dev/null)" = 0 || { echo "MISS signoff $$run"; status=1; }; \
	done; \
	python3 scripts/record_check.py runs/signoff.csv $(SIGNOFF_BASE_OUT)/report.json $(SIGNOFF_OUT)/report.json \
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
