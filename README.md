Aytos-CSE
=========

Aytos-CSE is a 256-channel CANsec protect and verify offload chip for CAN XL
zone gateways. Frames arrive from the gateway processor on a 16-bit
source-synchronous port, are encrypted and authenticated or authenticated and
decrypted with AES-128-GCM or GMAC on one of 256 secure channels, have their
freshness checked and committed, and leave on a matching egress port. Keys
and channel setup load over a register ring. The chip is one flat level,
`aytos`, in IHP SG13G2 at 117.5 MHz, with about 31,000 cells and eight SRAM
macros inside a 76-pad ring.

![Merged GDS of run 26, release 1.4](runs/aytos_gds.png)

The specification is `doc/plan.rst`, the port and register behaviour
`doc/interface.rst`, and the review of the plan `doc/design_review.rst`.
Chip integration and the package team find the pad list, outline, supplies
and spare cells in `doc/integration.rst`; the scan and BIST procedures for
the test team are in `doc/test.rst`. The releases are described in
`doc/release.rst`.

Status
------

**Release 1.4 is signed off and declared.** Run 26, one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout at commit 0a162b9
and an empty build folder, passed from end to end (make status 0): it
gave `SIGNOFF PASS aytos_eco: 31 passed` and, with `--release`, `SIGNOFF
PASS aytos_eco: 32 passed`, with nothing pending for `aytos_eco`, built
the hand-off views from the GDS that sign-off judged, and passed every
project check with its planted faults caught (run 26 record). Release 1.4 is release
1.2's layout with one metal-only change, kept in the project's ECO form
(`eco/`, `signoff/aytos_eco.toml`): the layout revision field of the
status word reads 1 (as in release 1.3), and each of the 58 signal port
pins lies on its pad pin's Metal5 rectangle instead of TopMetal2
(`doc/integration.rst` section 6.1). Every base stage of the run was
release 1.2's by sha256. The GDS differs from release 1.3's only in the
ports' own pin shapes and labels, moved unchanged to Metal5, with the
merged drawing the same (`make eco-gds-compare`), so no mask changes.
Release 1.2's layout, judged in the same run by `signoff/aytos.toml`, gave
`SIGNOFF OPEN aytos (not signed off): 29 passed; open: routing`, its one
listed row (58 port pins on TopMetal2). Run 25, the clean build before it
at 7ccf03e, gave the same verdicts and figures but missed its hand-off,
since make built the GDS again after sign-off; commit 4f9601c fixed the
stage stamps that let it (run 25 record).

**Release 1.3** (run 19, made again from empty by run 23, commit 6562e27)
was not signed off: `SIGNOFF OPEN aytos: 30
passed; open: routing` and, with `--release`, `SIGNOFF FAIL`. It held the
change in `rtl/` and judged it with release 1.2's configuration; its
port pins are on TopMetal2. Releases 1.2 (run 17, and run 18 the same build
from an empty folder), 1.1 (run 16) and 1.0 (run 14) came before it.

**RTL freeze.** The RTL in `rtl/` is release 1.2's, frozen at commit
db9d58e, which added the root clock gates (run 07) because idle power was
22.47% of full load against 15%. The layout revision field is a change to
it in `eco/rtl.patch`. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.

The table gives each target with its figure for release 1.4 on run 26
(`signoff/aytos_eco.toml`, commit 0a162b9), unless the row names another
run. Apart from the rows on routing layers, equivalence and the metal-only
change, these figures equal release 1.3's (runs 19 and 23) and release
1.2's (runs 17 and 18, and run 26's release 1.2 run) to the digits given,
and they equal runs 24 and 25's, the trial of the change on run 23's build
and the clean build before run 26.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `func` setup, slow corner | 8.51 ns, WNS >= 0 | +0.287 ns (run 06: +0.198 ns) | sign-off `slack` | met |
| Setup in `shift` and `mbist`, every corner | WNS >= 0 | +0.267 ns worst (`mbist`, slow corner, `u_fbuf1` port B read data); `shift` +3.775 ns; run 14: -0.287 ns in `mbist` | sign-off `slack` | met |
| Hold, every mode and corner | >= 0, 50 ps uncertainty | +0.068 ns at the fast corner, +0.106 ns typical, +0.166 ns slow; egress outputs +0.137 ns (`tx_data[14]`, fast corner); run 16: egress +0.017 ns; run 15: -0.054 ns | sign-off `slack` | met |
| Throughput | one 64-byte frame per 60 core cycles | 55 cycles (`FIGURE frame_cycles 55`) | bench workload run, sign-off `bench` | met |
| Tag to freshness write | at most 5 cycles | 3 cycles; RTL assertion in every bench run | bench | met |
| Cells | about 31,000 | 30,974 at the layout's base synthesis (release 1.2's netlist); 30,749 for the change's patched RTL (`resynth`), of which sign-off's `size` check counts 30,688 logic cells | sign-off `size` | met |
| Utilization | 53% (51 to 55% held by `check-utilization`) | 54.6% (cells 1,008,923 um2 and macros 798,416 um2 over 3,307,633 um2); hold buffers 1.39% of the core (run 16: 55.1%, 1.88%) | `make check-utilization` | met |
| Die | rectangular, pad ring 24/24/14/14, at most 6,830,000 um2 | 2,580 x 2,606 um (6,723,480 um2), core 1,819.20 x 1,818.18 um | sign-off `placement` and `goals` | met |
| Flops behind clock gates | 85% or more | 95.7% (7,301 of 7,627) | `make check-final-clock-gating` | met |
| Memory BIST | passes on the final netlist | passes on all eight SRAMs in four runs on the final netlist (`gatesim` 18 of 18) | sign-off `gatesim` | met |
| Scan shift | every chain shifts | 4 chains of 3,052, 3,051, 1,198 and 326 flops, 0 errors; the chain-integrity vectors pass | `make check-scan-shift`, `check-scan-vectors` | met |
| X after reset | no control output unknown | none, on RTL and the final netlist | `make check-xreset` | met |
| Static IR drop | 1.6% at the workload's power | 0.250% on VDD (3.00 mV), 0.170% on VSS (2.04 mV), fed at the ten core supply pads | sign-off `ir` | met |
| Current density | under 70% of the DC limit | 29.7% worst (Metal1, VSS); run 16: 33.8% | `make check-current` | met |
| Idle power | at most 15% of full load | 8.84% (3.885 of 43.973 mW); run 06: 22.47% | `make check-idle-power` | met |
| Spare cells | within 200 um | 150.1 um worst, 121 groups | `make check-spares` | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest run 5.000 um | `make check-tm2` | met |
| Antennas | no violation | none (sign-off `antenna`); the kit's strict deck finds no marker | sign-off `antenna`, `make check-antenna-strict` | met |
| Signal routing layers | Metal1 to Metal5 | no signal or clock wire, via or port pin above Metal5 in the change (`routing` 6 of 6); release 1.2's layout has its 58 port pins on TopMetal2 (its listed row) | sign-off `routing` | met by the change |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | no pin over in any mode or corner; run 16: one pin (`u_fresh` BIST address bit 0, 0.623 ns against 0.5952 ns); run 06: up to 1,382 slew pins | sign-off `electrical` | met |
| Clock slew | 150 ps at the typical corner | 111.9 ps worst of 7,627 clock pins (run 16: 113.1 ps; run 06: 157.6 ps) | sign-off `clocks` | met |
| DRC and LVS | clean on the merged GDS | no DRC marker (run 14: 180 where VSS pad straps met the core rings); LVS 25 of 25, 190,772 instances | sign-off `drc`, `lvs` | met |
| Equivalence and RTL match | proved | `equiv` 6 of 6, `rtl` 6 of 6, the change against its patched RTL; release 1.2's layout against `rtl/` the same | sign-off | met |
| Metal-only change | base layers, placement, ports, pin order, outline and clock tree of release 1.2 kept; no cell added, removed, resized or moved; 8 nets routed again | `frozen` 12 of 12 against release 1.2's `eco_fix` database (58 port pins excepted, moved from TopMetal2 to Metal5 at the same place); goals: 0 cells added, removed, resized or moved, `nets_rerouted` 8 | sign-off `frozen`, `goals` | met |
| Coverage | 90% of lines and branches | 99.895% of lines, 99.642% of branches | sign-off `coverage` | met |
| Mutants | 85% of 30 and 70% of 20 | 86.7% (26 of 30) and 80% (16 of 20); the eight survivors are listed below | sign-off `mutants` | met |

Building and testing
--------------------

The project needs the installed sign-off command `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with the kit's
technology, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every result and can be a link to a folder elsewhere. Only a `SIGNOFF PASS`
from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests; `signoff run signoff/aytos.toml
--only lock,design,bench,coverage,mutants,faults` on `rtl/` and `tb/`
(coverage must reach 90% of lines and branches; each exclusion in
`signoff/aytos.common.toml` has its reason); the flow through placement
with scan stitching and spare groups; the project's floorplan,
clock-gating and root-gate checks (each with a planted fault that it must
catch); and `signoff run --early` on the placed database. It took 11.5
minutes in a clean clone with an empty HOME at commit 8b3359f, beside a
layout run.

`make signoff` rebuilds everything from a clean checkout: synthesis,
floorplan (with each signal port's pin on its pad pin's Metal5 rectangle,
`flow/port_terminals.tcl`), scan, grid, placement, clock trees, global and
detailed routing with antenna repair, and the three ECO stages against
sign-off's own parasitics (`flow/eco.tcl` for timing; `flow/eco_hold.tcl`
for clock-pin slew, slew and capacitance, the test modes and the egress
outputs, and once more as `eco_fix` for slew, capacitance and hold in every
mode on the finished layout). It then makes the merged GDS (`flow/gds.py`,
`flow/fill.py`) and runs `signoff run signoff/aytos.toml` into
`build/signoff/aytos` and, side by side, with `--release` into
`build/signoff/aytos_release` (`SIGNOFF_JOBS` threads each, default 4;
each run's status and times in `build/aytos/signoff_status`). It then
checks that `runs/signoff.csv` holds the recorded run's own figures
(`scripts/record_check.py`), builds the hand-off views with `make handoff`
(merged GDS, abstract LEF, Liberty per corner, netlist with and without
supplies, sign-off's SPEF per corner, SDC per mode, each read back by the
tool that uses it, listed with sha256 in `build/aytos/handoff/manifest.txt`
together with every stage database), and runs the project's own checks,
each with the planted fault that it must catch. It fails if any of them
fails, or if a sign-off run does not end with status 0. `make signoff
SIGNOFF_FLAGS=--record` also renews the rows of `aytos` in
`runs/signoff.csv` from the plain run:

| Check | Target | Script |
|---|---|---|
| `check-utilization` | standard cells and macros over the core, 53% within two points, with the area of each kind of cell | `scripts/check_utilization.tcl` |
| `check-final-clock-gating` | 85% of flops behind clock gates (planted fault: every gate bypassed, `check-clock-gating-fault` in CI) | `scripts/check_clock_gating.tcl` |
| `check-idle-power` | idle standard-cell power at most 15% of full load | `scripts/idle_power.py`, `.tcl` |
| `check-current` | supply current density under 70% of the DC limit | `scripts/check_current_density.py` |
| `check-spares` | no cell farther than 200 um from a spare group | `scripts/check_spares.tcl` |
| `check-tm2` | 5 um between TopMetal2 lines wider than 5 um beside each other for over 50 um | `scripts/check_tm2_spacing.py` |
| `check-scan-shift` | a pattern through every chain of the final netlist | `scripts/scan_shift.py` |
| `check-scan-vectors` | the chain-integrity vectors of `doc/test.rst` on the final netlist | `scripts/scan_vectors.py` |
| `check-xreset` | no control output unknown after reset, RTL and final netlist | `tb/aytos_xcheck_tb.sv` |
| `check-root-gates` | every root-gated clock stopped in the RTL workload's idle window | `tests/power/aytos_root_gates.sv` |
| `check-pad-supplies` | every supply pad joined to its core ring | `scripts/pad_supplies.py` |
| `pad-current` | each supply pad's current at full load from a circuit solve of the grid, every pad carrying current and the sources balancing the sinks | `scripts/pad_current.tcl`, `.py` |
| `check-antenna-strict` | the kit's antenna deck with a diode counted only from the layer that joins it, ratio at most 220 | `scripts/check_antenna_strict.py` |
| `check-handoff-fault` | the hand-off read-back fails on a cut Liberty, a fast view with slow delays, an old netlist and an abstract signal pin above Metal5, and the manifest on a missing stage database | `scripts/handoff.py` |

Other targets: one per stage (`synth`, `floorplan`, `scan`, `pdn`, `place`,
`cts`, `grt`, `route`, `eco`, `eco_hold`, `eco_fix`, `gds`), each rerun
when the content of its inputs changes; `signoff-plain` and
`signoff-release` (one sign-off run each); `handoff`; `doc-tables` (the
generated tables of `doc/integration.rst` and `doc/test.rst`, which the
hand-off compares with the committed ones); `doc-pad-current` (the pad
current table); `pad-supplies` (writes `signoff/aytos.sources.toml`, the IR
feed points at the supply pads); `gds-density`; `gds-picture`; `picture`;
`idle-breakdown` and `utilization-breakdown` (reports for the run
records); `model` (the Murphi models, outside CI) and `model-fault`.
`THREADS` sets the thread count (default 8).

Release 1.4's metal-only change and the checks that held its base to
release 1.2's are kept in the tree but are no longer part of the build, CI
or sign-off: `eco/rtl.patch`, `eco/bench.patch`, `scripts/eco_src.py`,
`signoff/aytos_eco.toml`, `flow/eco_metal.tcl`, `scripts/eco_paths.tcl`,
`flow/base_check.sh`, `flow/release_base.sha256`, `scripts/gds_compare.py`,
`scripts/gds_shapes_compare.py` and `tests/cases/gds_shapes_fault.py`. They
run with the Makefile of commit 51c68ca, at which `make signoff` builds
release 1.4.

Open items
----------

`signoff/pending` has no row, so nothing is open in sign-off.

- **Placement is not repeatable.** At eight threads the placement stage's
  database changed from run to run in the repeats of the runs 20 to 22
  record (four buffers and their nets with other object ids, and a
  different detailed route after them); in one thread it followed the
  process's environment. Make runs the stage once, so a rebuild from the
  same commit can give another placement and so another layout than the
  recorded one, which sign-off then judges afresh. The run record keeps
  every stage database of the signed-off build by sha256 in its manifest.
  The cause inside the tool was not found.
- **Key SRAM pin buffers are not held.** The placement stage means to keep
  the 860 buffers that it puts at key SRAM pins from later repair
  (`set_dont_touch` in `flow/place.tcl`), but `insert_buffer` appends a
  number to each name, so the command finds no cell (860 `STA-0349`
  warnings in the stage log of run 27). Whether a later repair took one
  out is not checked on run 27's layout.

- **Antennas on the output pads' inputs.** Sign-off's `antenna` check
  notes that it did not check the inputs (`c2p`) of the 25
  `sg13g2_IOPadOut30mA` pads, whose LEF gives no `ANTENNAGATEAREA`.
  `make check-antenna-strict` on the merged GDS does not cover them either:
  on a bare `sg13g2_IOPadOut30mA` from the kit's GDS with a Metal2 plate of
  74,200 um2 drawn onto `c2p` it gives no marker, where a 600 um wire on an
  SRAM input is caught (a probe, not kept in the repository). The 25 nets
  are therefore unchecked for antennas. On release 1.2's DEF they were
  routed on Metal2 to Metal5 from 61 um to 1,776 um long (the forwarded
  `tx_clk` net; the next were 1,543 and 1,464 um). Their lengths on run
  27's layout were not measured, and no diode was added for them.
- **Slew and clock slew rest on the ECO stage.** The clock-pin slew and
  electrical misses of the routed stage (nets that detour round the west
  macro column, which the placement and clock-tree estimates cross in a
  straight line) are repaired by the `clock` and `electrical` steps of
  `flow/eco_hold.tcl` (run 17: 20 clock buffers, 1 buffer and 10 drivers
  sized in `eco_hold`, 1 buffer and 2 drivers sized in `eco_fix`), not yet
  in the stages that make them. The clock
  trees also left clock-gate inputs at up to 383 ps at the typical corner
  (run 14; sign-off judges register and SRAM clock pins only), where a root
  gate's input net reaches gates across the die. The tree stage's slew pass
  now judges gate inputs too (commit b8ae0c0; on the same placement 657 to
  132 ps at the slow corner), and runs 16 and 17 built it in (290 slew buffers
  in the tree stage, clock-pin slew 111.9 ps on run 17's final layout).
- **Supply current per pad.** `make pad-current` solves the VDD and VSS
  grids as circuit decks with a source at each pad's feed point, and every
  pad's current is its own (run 17: 5.74 to 9.74 mA a pad, sources equal to
  sinks within 0.001%). The split depends on where a pad's source sits,
  since the core rings meet the pad ring's rails every 82 um: sources at
  the bond pads' outer edges move single VSS pads by up to 0.6 mA. The pad
  cells' own metal between bond pad and feed point is not modelled.
- **Root gates and the netlists.** No bench test fails if the root gates'
  enable sticks at 1, since that costs only power, and the bench stays at
  the ports because `gatesim` runs it on the flat netlists. `make
  check-root-gates` binds a checker into `aytos_core` in an RTL run of the
  workload and requires all seven gated clocks to stop in the idle window
  (0 edges against 587 of `core_clk` at commit c8b3c60); it fails on both
  planted faults in `tests/faults`. It judges the RTL only, and on the
  final layout `check-idle-power` is what would show a gate kept open.
- **Liberty revision.** Sign-off reads the flow platform's standard-cell
  Liberty (revision 0.1.3) and the flow reads the kit's (0.1.4). On the same
  parasitics the flow reads setup 0.21 ns worse than sign-off (run 10), and
  the hand-off views, written from the kit's Liberty, read `func` setup
  +0.112 ns at the slow corner where sign-off read +0.355 ns on the same
  database (run 15). For hold the kit's copy reads worse as well: the
  read-back of run 17's fast views gives +0.050 ns where sign-off reads
  +0.068 ns, and the slow views `func` setup +0.067 ns where sign-off reads
  +0.287 ns. The kit's views are kept, since the flow uses only the kit.
- **Surviving mutants.** Eight drawn mutants survive sign-off's `mutants`
  check (runs 17 and 18, `--only design,bench,coverage,mutants` at commit
  e490b67, and `signoff/aytos_eco.toml --only coverage,mutants` on the
  change's patched copy at ca0ee30, the same eight at the same lines), four of the 30 drawn over all modules and four of the 20
  in control logic, because no use of the ports that the interface
  specification allows tells them from the design. Each was also applied by
  hand to a scratch copy of the RTL, and the nine bench runs with seeds 1 to
  3 gave the same cycle-by-cycle traces of `rx_ready`, `tx_data`,
  `tx_valid`, `tx_last` and `ring_sdo` as the design. That probe is not
  kept in the repository. No bench check was added for them.
  - `u_key1` read register, bit 20 stuck at 1 on its hold path
    (`rtl/aytos_sram_sp.sv:99`). The bit then keeps a read value for one
    cycle and turns to 1 after it. The crypt takes the key in exactly that
    cycle, three cycles after its read request, and the BIST compares in the
    same cycle, so nothing reads the register while it holds.
  - Clock multiplexer of `u_fbuf1`, branch B no longer waiting for branch A
    to stop (`rtl/aytos_clock_mux.sv:38`). Both branches then run together
    for up to two `rx_clk` cycles when BIST moves port B to `core_clk`. The
    BIST controller keeps the SRAM clocks stopped for four core cycles after
    that switch, longer than the overlap, and the port-B registers sample
    only idle inputs meanwhile, so the macro and the registers end in the
    same state.
  - Core reset synchronizer, second stage without its reset
    (`rtl/aytos_reset_sync.sv:15`). The core-domain reset then acts at the
    first `core_clk` edge after `core_rst_n` falls instead of at once. The
    datapath and ring-side resets still act from the pin, and memory writes
    made in that cycle are undone by the setup clear and by the key load that
    every channel needs after a core reset. Only `ring_sdo` can differ, where
    `key_load_aborted` and the BIST bits may be cleared in the status word
    one `ring_clk` edge later, but the reset pin paths and the crossings to
    `ring_clk` are each allowed 8.5 ns of delay, so the specification leaves
    that edge open.
  - `command_idle` stuck at 1 in the context (`rtl/aytos_context.sv:498`).
    The ring side sends one command at a time, and the crossing's pending
    flag keeps the root clocks running until the done, so the change matters
    only for a command that a ring reset cuts. Such a command finishes within
    about ten core cycles of the reset, well inside the 160 ns minimum, so
    the abort flag that the mutant loses is never needed after `ring_rst_n`
    is released.
  - `~ready` stuck at 0 in the context's command refusal
    (`rtl/aytos_context.sv:500`). The ring side already refuses every
    command while the synchronized `core_ready` or the core reset is low.
    `ready` falls only in a core reset, which also clears the crossing, or
    after an accepted BIST_START, which is done at once and leaves the next
    command a full transfer behind the synchronized `core_ready`.
  - `pop_q` of the verdict without its reset (`rtl/aytos_verdict.sv:285`).
    The register reloads every cycle from `stage2_valid_q`, which the
    datapath reset clears at once, and the root clock gates open during that
    reset, so it is 0 by the second `core_clk` edge. Until then it reaches
    only the reservation queue, which is held in reset, and every datapath
    reset lasts at least 80 ns.
  - `cmd_rdata_q` loaded on the setup read of every command, not only of
    SETUP_READ (`rtl/aytos_context.sv:688`). The extra loads come from setup
    writes and key loads, whose read data the ring never shows, and every
    SETUP_READ that is not refused loads the register again before its done.
  - `gh_valid_q` of the crypt without its reset (`rtl/aytos_crypt.sv:487`).
    The GHASH unit in reset is not busy and shows `in_ready`, so the register
    clears at the first crypt clock edge of the datapath reset, while nothing
    can load it. Until then it reaches only the GHASH input, which is held in
    reset.
