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

![Merged GDS of the routed chip, run 06](runs/aytos_gds.png)

The specification is `doc/plan.rst`, the port and register behaviour
`doc/interface.rst`, and the review of the plan `doc/design_review.rst`.
Chip integration and the package team find the pad list, outline, supplies
and spare cells in `doc/integration.rst`; the scan and BIST procedures for
the test team are in `doc/test.rst`.

Status
------

The design is **not signed off**. The last whole `signoff run` is that of
the first full pass (run 06, layout at commit 124e785): SIGNOFF FAIL with
25 checks passed and `routing`, `drc`, `slack`, `clocks` and `electrical`
failed. Every miss found there has since been worked at its cause, each in
a run of its own (runs 07 to 11 in `runs/`), and the closing build that
judges them together on one layout is in progress (section "Closing build"
below). Until it has run, the figures below come from the run that each row
names, and a fix shown only on a copy or at an early stage is marked so.

**RTL freeze.** The RTL is frozen as of commit db9d58e, which added the root
clock gates (run 07) because idle power was 22.47% of full load against 15%.
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

The table gives each target with its best measured figure.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `func` setup, slow corner | 8.51 ns, WNS >= 0 | +0.315 ns on the closing build's routed stage, before its ECO stages (run 06: +0.198 ns) | run 12, sign-off `--only` on the route stage | met at route |
| Setup in `shift` and `mbist`, every corner | WNS >= 0 | -0.541 ns in `mbist` at the slow corner, one path from `scan_in[2]` to a scan-data pin; every other mode and corner met | run 12, route stage | **miss** (listed in `signoff/pending`) |
| Hold, every mode and corner | >= 0 | -0.147 ns on the egress outputs and -0.001 ns at one SRAM input (fast) at the route stage, which the two ECO stages repair; run 06 with its hold ECO: +0.057 ns everywhere | run 12 route stage; run 06 (commit 1d6c55e) | open: the ECO stages of run 12 have not run |
| Throughput | one 64-byte frame per 60 core cycles | 55 cycles (`FIGURE frame_cycles 55`) | bench, workload run, RTL db9d58e | met at RTL |
| Tag to freshness write | at most 5 cycles | 3 cycles; RTL assertion in every bench run | bench, RTL db9d58e | met at RTL |
| Cells | about 31,000 | 31,000 (Yosys statistics, 76 pads and 8 SRAMs included) | closing build's synthesis, RTL db9d58e | met |
| Utilization | 53% (51 to 55% held by `check-utilization`) | 54.6% at the route stage (cells 1,006,903 um2 and macros 798,416 um2 over 3,307,633 um2) | run 12, `check_utilization.tcl` | met at route |
| Die | rectangular, pad ring 24/24/14/14, at most 6,830,000 um2 | 2,580 x 2,606 um (6,723,480 um2), core 1,819.20 x 1,818.18 um | floorplan, unchanged since run 03 | met |
| Flops behind clock gates | 85% or more | 95.7% (7,301 of 7,627) | run 07, `check_clock_gating.tcl` on synthesis | met |
| Memory BIST | passes on the final netlist | passes on all eight SRAMs (`gatesim` 18 of 18) on the run 06 netlist and on the clock-tree netlist of run 07 | run 06, run 07 | met on run 06; closing build open |
| Scan shift | every chain shifts | 4 chains of 3,050 / 3,050 / 1,198 / 326 flops, 0 errors | run 06, `make check-scan-shift` | met on run 06 |
| X after reset | no control output unknown | none, on RTL and the netlist | run 06, run 07, `make check-xreset` | met |
| Static IR drop | 1.6% at the workload's power | 0.179% on VDD, 0.146% on VSS at 37.2 mW, fed at the ten core supply pads | run 09 (run 06 layout with the pad straps added to a copy) | met on the copy; closing build open |
| Current density | under 70% of the DC limit | 21.9% worst (Metal1, VSS) | run 09, `make check-current` | met on the copy |
| Idle power | at most 15% of full load | 8.55% (3.715 of 43.456 mW) on the routed stage with sign-off's parasitics; run 06: 22.47% | run 12, `make check-idle-power` on the route stage | met at route |
| Spare cells | within 200 um | 151.6 um worst, 121 groups | run 06, `make check-spares` | met on run 06 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no run closer | run 06, `make check-tm2` | met on run 06 |
| Antennas | no violation | none (sign-off `antenna`); the strict deck finds two SRAM address nets at 262.9 against 220 | run 06, run 08 | strict check open until the SRAM diodes are routed |
| Signal routing layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5; sign-off counts the 58 signal pads' TopMetal2 bond pins | run 09, `make check-top-layer` | met by the project's check; sign-off row is a `tool:` row |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 11 pins over the slew limit (worst 0.794 ns against 0.595 ns), up to 8 over capacitance (395.3 fF against 300 fF), none over fanout; run 06: 1,373, 77 and 6 | run 12, sign-off `electrical` on the route stage | **miss** |
| Clock slew | 150 ps | 389.6 ps at 8 of 7,627 clock pins (typical corner, key SRAM read-data registers); run 06: 157.6 ps at 4 pins | run 12, sign-off `clocks` on the route stage | **miss** |
| DRC and LVS | clean on the merged GDS | no marker from the kit's main, extra-rule and density decks; LVS 25 of 25 | run 08 (run 06 layout streamed with the new fill and bond pads), sign-off `drc`, `lvs` | met on run 08 |
| Equivalence and RTL match | proved | `equiv` 6 of 6, `rtl` 6 of 6 | run 07 (clock-tree database) | met |
| Coverage | 90% of lines and branches | 99.895% of lines, 99.642% of branches | RTL db9d58e, sign-off `coverage` | met |
| Mutants | 85% of 30 and 70% of 20 | 86.7% and 80% | RTL db9d58e, sign-off `mutants` | met |

Closing build
-------------

The closing build is one `make signoff THREADS=8` in a clean clone, from an
empty `build/`, on the frozen RTL with every fix of runs 07 to 11 (run 12 in
`runs/`). Its first session stopped six times at a stage, and each cause was
fixed in the flow at that stage before make went on: the clock balancing
with nested root gates, global-route capacity at the ends of `u_fresh`, a
sizing step that broke the parasitics state, the diodes at the SRAM inputs,
`u_fresh` moved under the key pair because no route crosses an SRAM from
north to south (global-route setup -2.84 ns before, +0.13 ns after), and tie
cells shared by eight loads (utilization 55.6% before, 54.2% after). The
seventh attempt, from commit f3b2c4c, routed with no overflow, no router
violation and no antenna, and sign-off judged its route stage with `--only`
ahead of the ECO stages (table above, run 12). Its ECO stages, the merged
GDS, the whole `signoff run`, the hand-off views and the project's checks
did not run in this session. Commits after f3b2c4c change only documents,
run records and `signoff/pending`; CI (`.ci/run` in a clean clone with an
empty HOME) passed at f3b2c4c in about 12 minutes.

Building and testing
--------------------

The project needs the installed sign-off command `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with the kit's
technology, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every result and can be a link to a folder elsewhere. Only a `SIGNOFF PASS`
from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/aytos.toml --only
lock,design,bench,coverage,mutants,faults` (coverage must reach 90% of lines
and branches; each exclusion in `signoff/aytos.toml` has its reason), the
flow through placement with scan stitching and spare groups, the project's
floorplan and clock-gating checks (each with a planted fault that it must
catch) and `signoff run --early` on the placed database. It took about 12
minutes in a clean clone on this machine at commit 4963fbb.

`make signoff` rebuilds everything from a clean checkout: synthesis,
floorplan, scan, grid, placement, clock trees, global and detailed routing
with antenna repair, the two timing ECO stages against sign-off's own
parasitics (`flow/eco.tcl`, `flow/eco_hold.tcl`) and the merged GDS
(`flow/gds.py`, `flow/fill.py`). It then runs the whole `signoff run` into
`build/signoff/aytos`, builds the hand-off views with `make handoff` (merged
GDS, abstract LEF, Liberty per corner, netlist with and without supplies,
sign-off's SPEF per corner, SDC per mode, each read back by the tool that
uses it, listed with sha256 in `build/aytos/handoff/manifest.txt`), and runs
the project's own checks, each with the planted fault that it must catch. It
fails if any of them fails:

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
| `check-top-layer` | no signal or clock wire, via or pin above Metal5, pad bond pins excepted | `scripts/check_top_layer.py` |
| `check-pad-supplies` | every supply pad joined to its core ring | `scripts/pad_supplies.py` |
| `check-antenna-strict` | the kit's antenna deck with a diode counted only from the layer that joins it, ratio at most 220 | `scripts/check_antenna_strict.py` |
| `check-handoff-fault` | the hand-off read-back fails on a cut Liberty, a fast view with slow delays and an old netlist | `scripts/handoff.py` |

`check-top-layer` stands in for sign-off's `routing.top_layer` item, which
counts port pins: the ports of this chip are its bond pads, which the kit's
pad cells have on TopMetal2 (the `tool:` row in `signoff/pending`).

Other targets: one per stage (`synth`, `floorplan`, `scan`, `pdn`, `place`,
`cts`, `grt`, `route`, `eco`, `eco_hold`, `gds`), each rerun when the content
of its inputs changes; `handoff`; `doc-tables` (the generated tables of
`doc/integration.rst` and `doc/test.rst`); `pad-current`; `pad-supplies`
(writes `signoff/aytos.sources.toml`, the IR feed points at the supply pads);
`gds-density`; `gds-picture`; `picture`; `idle-breakdown` and
`utilization-breakdown` (reports for the run records); `model` (the Murphi
models, outside CI) and `model-fault`. `THREADS` sets the thread count (default 8);
runs repeat exactly at a fixed count.

Open items
----------

Each sign-off miss stands in `signoff/pending` with its figure and cause.

- **The closing build has not yet run whole.** Its routed stage was judged
  with `--only` (run 12); the ECO stages, GDS, whole run, hand-off views and
  project checks are next.
- **Clock slew and electrical.** On the routed stage, 8 clock pins of the key
  SRAM read-data registers reach 389.6 ps at the typical corner, 11 pins
  (the `u_fresh` BIST inputs among them) are over their slew limit and up to
  8 buffer outputs over 300 fF.
- **BIST-mode setup** misses by 0.541 ns on one path from `scan_in[2]` to a
  scan-data pin that runs on the core clock in `mbist`, where `scan_en` is 0
  and the path carries no data; the exception and its reason are still to be
  written.
- **Idle power** is 8.55% of full load on the routed stage, from 22.47% on
  run 06; full-load power rose by 6.3 mW, mostly in the balance chains of
  the gated subtrees (the core clock's latest subtree arrives 4.0 ns after
  the pad). The figure on the final stage is still to be taken.
- **Root gates kept running.** No bench test fails if the root gates' enable
  sticks at 1, since that costs only power: the bench cannot reach inside
  the design, and `gatesim` runs the same bench on the flat netlists. Two
  assertions in `aytos_core` that watch the gated clocks themselves, with
  the planted faults `tests/faults/enable_stuck.patch` and
  `tests/faults/memory_gate_open.patch`, were tried in a copy and caught both
  faults; they are not yet in the RTL, because any RTL change resynthesizes
  the chip. Until then `check-idle-power` on the final layout is what would
  show such a fault.
- **Liberty revision.** Sign-off reads the flow platform's standard-cell
  Liberty (revision 0.1.3) and the flow reads the kit's (0.1.4). On the same
  parasitics the flow reads setup 0.21 ns worse than sign-off (run 10), and
  the hand-off views, written from the kit's Liberty, read `func` setup
  -0.010 ns where sign-off's run read +0.175 ns on the same stage. The
  kit's views are kept, since the flow uses only the kit.
- Four drawn mutants survive because nothing at the ports can show them: a
  held SRAM read register that no consumer reads outside its valid cycle,
  the clock multiplexer's interlock (only acts while the SRAM clocks are
  stopped), the core reset synchronizer's second stage losing its reset (the
  reset then acts one clock later), and a context interlock that matters only
  for a ring reset shorter than the specified minimum.
