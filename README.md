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

![Merged GDS of run 27, release 1.5](runs/aytos_gds.png)

The specification is `doc/plan.rst`, the port and register behaviour
`doc/interface.rst`, and the review of the plan `doc/design_review.rst`.
Chip integration and the package team find the pad list, outline, supplies
and spare cells in `doc/integration.rst`; the scan and BIST procedures for
the test team are in `doc/test.rst`. The releases are described in
`doc/release.rst`.

Status
------

**Not signed off.** Release 1.5 is the last finished layout, and it is
not signed off: `make signoff` on it ends with status 1, since the
project's `check-utilization` fails (0.5503 against 51 to 55% round the
specification's 53%). `signoff/pending` lists that miss under
`check-utilization` with its figure and cause. A new layout of the same
RTL on a larger core (run 30, below) has been built and is not yet judged.

Release 1.5 is a new layout of the RTL of commit eeccf9f, where a rejected
protect frame that reserved no freshness value shows its received W4 and
W5 and a port reset leaves memory BIST running (`doc/interface.rst`,
sections 3.4 and 10.1). Run 27 built it with one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout at commit 45af03a and an
empty build folder, from synthesis to the merged GDS, and judged it:
`SIGNOFF PASS aytos: 29 passed`. Its release run failed only on `record`,
since the committed `runs/signoff.csv` still held release 1.4's figures,
and its hand-off failed only on the committed spare and scan-chain tables,
which described release 1.2's placement. Commit 900c288 commits this
layout's tables and record, and a second `make signoff` in the same clone
at 900c288, which built no stage again, gave `SIGNOFF PASS aytos: 30
passed` on the plain and the `--release` run, `HANDOFF PASS` with `TABLES
PASS`, and passed every project check with its planted faults caught but
one: `UTILIZATION CHECK FAIL`, 0.5503 (run 27 record). Make therefore
ended with status 1. The clone had no locked limits beside it, so `lock`
was not applicable there; `signoff run signoff/aytos.toml --only lock` in
the working tree at commit 599234d, whose `signoff/` and `tb/` equal
900c288's, passed 3 of 3.

**The next layout.** Commit cdc269a sizes the core with a cell-area growth
of 1.63 (`CELL_AREA_GROWTH` in the Makefile) in place of 1.55: a square
core of 1,844.64 um in a die of 2,605 x 2,606 um (6,788,630 um2, inside
the 6,830,000 um2 goal). Commit 29d33d0 holds the supply pads' feed points
for that die (`signoff/aytos.sources.toml`, written by
`scripts/pad_supplies.py` from its placement). Run 30 built a layout of
that core from a clean checkout at cdc269a with `make views THREADS=14`,
the first step of `make signoff` (synthesis to `eco_fix` and the merged
GDS), and took 29d33d0 before any step that reads the feed points. The
utilization check's script on its final database reads 0.530
(`UTILIZATION CHECK PASS`: 1,004,541 um2 of standard cells and 798,416
um2 of macros over 3,402,697 um2). Nothing of sign-off has run on it yet:
the rest of `make signoff SIGNOFF_FLAGS=--record`, the commit of its
generated tables, pad-current table and record, and a second `make
signoff` on that commit, which must end with status 0, are open (run 30
record).

The crossing check now judges the `rx_clk` datapath reset in `mbist`: the
mode's static entries list only the egress read request and address and
the port-B read data, `crossings` passed 15 of 15 on run 27, and the same
configuration finds 8 unlisted crossings from that reset into the frame
buffer wrappers on a placement of release 1.4's RTL.

Run 28, a clean checkout at 900c288, reached the same placement and global
route as run 27 (the databases differ only in the order of two pin buffers
in the instance list) and then a different detailed route, which also
gave `SIGNOFF PASS aytos: 30 passed` on both runs, with utilization 0.550
and the record check failing on figures that differ from run 27's in the
last digits (run 28 record).

**Earlier releases.** Release 1.4 (run 26, commit 0a162b9) was release
1.2's layout with one metal-only change, the layout revision field set to
1 and the 58 signal port pins moved to Metal5, signed off as
`signoff/aytos_eco.toml`. Release 1.3 (run 19, commit a34f7cc) was not
signed off. Releases 1.2 (run 17), 1.1 (run 16) and 1.0 (run 14) came
before it.

**RTL.** The RTL in `rtl/` is release 1.2's, frozen at commit db9d58e,
with release 1.4's layout revision field folded in and the two mends of
commit eeccf9f, each made for an interface rule that a bench check showed
broken. A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.

The table gives each target with its figure for release 1.5 on run 27
(commit 45af03a for the layout, 900c288 for the second sign-off, whose
figures equal the first's), unless the row names another run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `func` setup, slow corner | 8.51 ns, WNS >= 0 | +0.334 ns (`u_aes` state register); release 1.4: +0.287 ns | sign-off `slack` | met |
| Setup in `shift` and `mbist`, every corner | WNS >= 0 | +0.277 ns worst (`mbist`, slow corner, `u_fbuf1` port B read data); `shift` +3.364 ns | sign-off `slack` | met |
| Hold, every mode and corner | >= 0, 50 ps uncertainty | +0.066 ns at the fast corner, +0.097 ns typical, +0.117 ns slow; egress outputs +0.083 ns (`tx_data[6]`, fast corner) | sign-off `slack` | met |
| Throughput | one 64-byte frame per 60 core cycles | 55 cycles (`FIGURE frame_cycles 55`) | bench workload run, sign-off `bench` | met |
| Tag to freshness write | at most 5 cycles | 3 cycles; RTL assertion in every bench run | bench | met |
| Cells | about 31,000 | 30,750 in Yosys's statistics; sign-off's `size` check counts 30,724 (`synth_cells`), 30,663 logic cells | sign-off `size` | met |
| Utilization | 53% (51 to 55% held by `check-utilization`) | 55.0% (0.5503: cells 1,021,594 um2 and macros 798,416 um2 over 3,307,633 um2); clock tree 3.33% and hold buffers 1.64% of the core; release 1.4: 54.6% | `make check-utilization` | **missed** |
| Die | rectangular, pad ring 24/24/14/14, at most 6,830,000 um2 | 2,580 x 2,606 um (6,723,480 um2), core 1,819.20 x 1,818.18 um | sign-off `placement` and `goals` | met |
| Flops behind clock gates | 85% or more | 95.7% (7,300 of 7,626) | `make check-final-clock-gating` | met |
| Memory BIST | passes on the final netlist | passes on all eight SRAMs, also through a port reset, in four runs on the final netlist (`gatesim` 18 of 18) | sign-off `gatesim` | met |
| Scan shift | every chain shifts | 4 chains of 3,051, 3,051, 1,198 and 326 flops, 0 errors; the chain-integrity vectors pass | `make check-scan-shift`, `check-scan-vectors` | met |
| X after reset | no control output unknown | none, on RTL and the final netlist | `make check-xreset` | met |
| Static IR drop | 1.6% at the workload's power | 0.200% on VDD (2.40 mV), 0.185% on VSS (2.21 mV), fed at the ten core supply pads | sign-off `ir` | met |
| Current density | under 70% of the DC limit | 23.5% worst (Metal1, VSS) | `make check-current` | met |
| Idle power | at most 15% of full load | 8.90% (4.010 of 45.081 mW); run 06: 22.47% | `make check-idle-power` | met |
| Spare cells | within 200 um | 148.9 um worst, 121 groups | `make check-spares` | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest run 5.000 um | `make check-tm2` | met |
| Antennas | no violation | none (sign-off `antenna`); the kit's strict deck gives 22 markers, none over the ratio of 220 that the check allows | sign-off `antenna`, `make check-antenna-strict` | met |
| Signal routing layers | Metal1 to Metal5 | no signal or clock wire, via or port pin above Metal5 (`routing` 6 of 6) | sign-off `routing` | met |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | no pin over in any mode or corner | sign-off `electrical` | met |
| Clock slew | 150 ps at the typical corner | 91.3 ps worst of 7,626 register clock pins; release 1.4: 111.9 ps | sign-off `clocks` | met |
| DRC and LVS | clean on the merged GDS | no DRC marker; LVS 25 of 25, 190,770 instances | sign-off `drc`, `lvs` | met |
| Equivalence and RTL match | proved | `equiv` 6 of 6 against the synthesised netlist, `rtl` 6 of 6 against `rtl/` | sign-off | met |
| Coverage | 90% of lines and branches | 99.895% of lines, 99.644% of branches | sign-off `coverage` | met |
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

`signoff/pending` has one row, `check-utilization`, for the miss below.

- **Utilization is over the project's band on release 1.5.** Run 27's
  layout is at 0.5503 against 51 to 55% round the specification's 53%
  (`make check-utilization`, the one failing step of `make signoff`). That
  floorplan sized the square core from the synthesised cell area with a
  growth of 1.55, and the layout grew 1.657 times. Down-sizing is not the
  remedy: `repair_timing -recover_power 100` on run 27's `eco_hold`
  database took 5,688 um2 (0.17 points) off. The floorplan now takes a
  growth of 1.63 (commit cdc269a): a core of 1,844.64 um square, die
  2,605 x 2,606 um inside the 6.83 mm2 goal, whose pad straps commit
  61b84d3 makes. Run 30's layout of it reads 0.530 and has not been
  judged by sign-off; the row in `signoff/pending` stands until a `make
  signoff` on a layout ends with status 0.
- **Detailed routing is not repeatable from a clean checkout.** Runs 27
  and 28, each from a clean checkout at eight threads, gave placement and
  global-route databases with the same places, orientations, connections
  and wire length; only the order of two key SRAM pin buffers in the
  instance list differs. The detailed router follows that order, so the
  routed layouts differ (26,028 and 26,032 violations in its first pass),
  and a rebuild from the same commit gives another layout than the
  recorded one, which sign-off then judges afresh. The run 27 manifest
  keeps every stage database of release 1.5 by sha256. Where the order
  comes from inside the placement stage was not found.
- **Key SRAM pin buffers are not held by name.** The placement stage means
  to keep the 860 buffers that it puts at key SRAM pins from later repair
  (`set_dont_touch` in `flow/place.tcl`), but `insert_buffer` appends a
  number to each name, so the command finds no cell (860 `STA-0349`
  warnings in the stage log of run 27). On run 27's final layout all 860
  are still there as `sg13g2_buf_4`; nothing in the flow guarantees it.
- **Layout revision.** The layout revision field of the status word reads
  1 on release 1.5, as on releases 1.3 and 1.4, since the locked bench
  expects 1; software cannot tell a release 1.5 part from those by it.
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
  `flow/eco_hold.tcl` (run 27: 7 clock buffers on 4 nets and 21 drivers
  sized in `eco_hold`, one driver sized in `eco_fix`), not yet in the
  stages that make them. Sign-off judges register and SRAM clock pins
  only; the tree stage's slew pass also judges clock-gate inputs (commit
  b8ae0c0), which the clock trees had left at up to 383 ps at the typical
  corner in run 14.
- **Supply current per pad.** `make pad-current` solves the VDD and VSS
  grids as circuit decks with a source at each pad's feed point, and every
  pad's current is its own (run 27: 5.90 to 9.84 mA a pad, sources equal to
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
  read-back of run 27's fast views gives +0.050 ns where sign-off reads
  +0.066 ns, and the slow views `func` setup +0.114 ns where sign-off reads
  +0.334 ns. The kit's views are kept, since the flow uses only the kit.
- **Surviving mutants.** Eight drawn mutants survive sign-off's `mutants`
  check (runs 17 and 18, `--only design,bench,coverage,mutants` at commit
  e490b67, release 1.4's patched copy at ca0ee30, and run 27 on the
  mended RTL, the same eight at the same lines), four of the 30 drawn over
  all modules and four of the 20
  in control logic, because no use of the ports that the interface
  specification allows tells them from the design. Each was also applied to
  a scratch copy of release 1.2's RTL, before the mends of commit eeccf9f
  (not repeated on the mended RTL), and the nine bench runs with seeds 1 to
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
