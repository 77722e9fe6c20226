Aytos-CSE
=========

Aytos-CSE is a 256-channel CANsec protect and verify offload chip for CAN XL
zone gateways. Frames arrive from the gateway processor on a 16-bit
source-synchronous port, are encrypted and authenticated or authenticated and
decrypted with AES-128-GCM or GMAC on one of 256 secure channels, have their
freshness checked and committed, and leave on a matching egress port. Keys
and channel setup load over a register ring. The chip is one flat level,
`aytos`, in IHP SG13G2 at 117.5 MHz, with about 30,900 cells and eight SRAM
macros inside a 76-pad ring.

![Merged GDS of the routed chip, run 06](runs/aytos_gds.png)

The specification is `doc/plan.rst`, the port and register behaviour
`doc/interface.rst`, and the review of the plan `doc/design_review.rst`.

Status
------

The design is **not signed off**. The first full pass (run 06 in `runs/`)
took the chip from RTL to one merged GDS with its pad ring, bond pads, seal
ring and fill, and made a whole `signoff run` in all three modes
(`func`, `shift`, `mbist`). Its verdict is SIGNOFF FAIL (25 checks passed;
`routing`, `drc`, `slack`, `clocks` and `electrical` failed), and every miss
is listed in `signoff/pending` with its figure and cause. The figures below
come from that run, at commit 124e785, unless a row names another; its record
is `runs/06_first_full_pass.rst` and its figures are in `runs/signoff.csv`.

From this commit the final layout stage is the hold ECO
(`flow/eco_hold.tcl`, `make eco_hold`), which `make signoff` builds and
`signoff/aytos.toml` judges. A partial run on it (`signoff run --only
parasitics,slack,clocks,electrical -D stage=eco_hold`, commit 1d6c55e)
met setup and hold in every mode and corner, so the three `slack` rows of
run 06 were taken off `signoff/pending`. Its merged GDS passed `lvs` (25 of
25) and `antenna`, and `routing` failed only on the listed pad pins
(`--only lvs,routing,antenna`); DRC and the rest of a whole run on it are
open.

**RTL freeze.** The RTL is frozen as of commit 4e9493b (the last change to
`rtl/`). From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `func` setup, slow corner | 8.51 ns, WNS >= 0 | +0.198 ns (+0.175 ns after the hold ECO) | run 06, sign-off `slack` | met |
| Setup in `shift` and `mbist`, every corner | WNS >= 0 | worst +0.177 ns (`mbist`, slow; +0.160 ns after the hold ECO) | run 06, sign-off `slack` | met |
| Hold, every mode and corner | >= 0 | -0.365 ns (shift, slow), -0.197 ns (mbist, slow), -0.253 ns (egress outputs, fast); +0.057 ns everywhere after the hold ECO | run 06; hold ECO at commit 1d6c55e by `--only parasitics,slack,clocks,electrical` | open: the hold ECO has no whole run yet |
| Throughput | one 64-byte frame per 60 core cycles | 55 cycles (`FIGURE frame_cycles 55`) | bench, workload run | met at RTL |
| Tag to freshness write | at most 5 cycles | 3 cycles; RTL assertion in every bench run | bench | met at RTL |
| Cells | about 31,000 | 30,937 synthesized (sign-off `size`) | run 06 | met |
| Utilization | 53% | 54.1% (cells 991,923 um2 and macros 798,416 um2 over 3,306,760 um2) | run 06, `make check-utilization` | met (band 45 to 58%) |
| Die | rectangular, pad ring 24/24/14/14 | 2,580 x 2,606 um (6.723 mm2), core 1,819.20 x 1,818.18 um (3.307 mm2) | run 06 | met |
| Flops behind clock gates | 85% or more | 91.2% (6,955 of 7,624) | run 06, `make check-final-clock-gating` | met |
| Memory BIST | passes on the final netlist | passes on all eight SRAMs (sign-off `gatesim`, 18 of 18 runs) | run 06 | met |
| Scan shift | every chain shifts | 4 chains of 3,050 / 3,050 / 1,198 / 326 flops, 0 errors | run 06, `make check-scan-shift` | met |
| X after reset | no control output unknown | none, on RTL and the final netlist | run 06, `make check-xreset` | met |
| Static IR drop | 1.6% at the workload's power | 0.08% on VDD, 0.04% on VSS at 37.2 mW, fed at the grid's TopMetal2 pin shapes | run 06, sign-off `ir` | met, see open items |
| Idle power | at most 15% of full load | 22.47% (8.34 of 37.12 mW) | run 06, `make check-idle-power` | **miss** |
| Current density | under 70% of the DC limit | 20.8% worst (Metal1, VSS) | run 06, `make check-current` | met |
| Spare cells | within 200 um | 151.6 um worst, 121 groups | run 06, `make check-spares` | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no run closer | run 06, `make check-tm2` | met |
| Antennas | no violation | none (sign-off `antenna`) | run 06 | met |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5; sign-off counts the 58 signal pads' TopMetal2 bond pins | run 06, sign-off `routing` | listed in `signoff/pending` |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 1,373 slow pins over the slew limit, 77 over capacitance, 6 clock buffers at fanout 32 | run 06, sign-off `electrical` | **miss** |
| Clock slew | 150 ps | 157.6 ps at 4 of 7,624 clock pins (typical corner) | run 06, sign-off `clocks` | **miss** |
| DRC and LVS | clean on the merged GDS | DRC: Metal2 density, 800 um window coverage on Metal2 to Metal5, bond-pad exit metal (Pad.fR); LVS 25 of 25 passed | run 06, sign-off `drc`, `lvs` | **miss** (DRC), met (LVS) |
| Equivalence and RTL match | proved | `equiv` 6 of 6, `rtl` 6 of 6 | run 06 | met |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.64% of branches | run 06, sign-off `coverage` | met |
| Mutants | 85% of 30 and 70% of 20 | 86.7% and 80% | run 06, sign-off `mutants` | met |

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
minutes in a clean clone on this machine.

`make signoff` rebuilds everything from a clean checkout: synthesis,
floorplan, scan, grid, placement, clock trees, global and detailed routing
with antenna repair, the two timing ECO stages against sign-off's own
parasitics (`flow/eco.tcl`, `flow/eco_hold.tcl`), the merged GDS (`flow/gds.py`, `flow/fill.py`) and the
hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC). It then runs
the whole `signoff run` into `build/signoff/aytos` and the project's own
checks, each with the planted fault that it must catch, and fails if any of
them fails:

| Check | Target | Script |
|---|---|---|
| `check-utilization` | standard cells and macros over the core, 45 to 58% (53% planned) | `scripts/check_utilization.tcl` |
| `check-final-clock-gating` | 85% of flops behind clock gates | `scripts/check_clock_gating.tcl` |
| `check-idle-power` | idle standard-cell power at most 15% of full load | `scripts/idle_power.py`, `.tcl` |
| `check-current` | supply current density under 70% of the DC limit | `scripts/check_current_density.py` |
| `check-spares` | no cell farther than 200 um from a spare group | `scripts/check_spares.tcl` |
| `check-tm2` | 5 um between TopMetal2 lines wider than 5 um beside each other for over 50 um | `scripts/check_tm2_spacing.py` |
| `check-scan-shift` | a pattern through every chain of the final netlist | `scripts/scan_shift.py` |
| `check-xreset` | no control output unknown after reset, RTL and final netlist | `tb/aytos_xcheck_tb.sv` |

Other targets: one per stage (`synth`, `floorplan`, `scan`, `pdn`, `place`,
`cts`, `grt`, `route`, `eco`, `gds`, `views`), each rerun when the content
of its inputs changes; `gds-picture`; `picture`; `model` (the Murphi models,
outside CI) and `model-fault`. `THREADS` sets the thread count (default 8);
runs repeat exactly at a fixed count.

Open items
----------

Each sign-off miss stands in `signoff/pending` with its figure and cause.

- **Hold ECO not yet judged whole.** `flow/eco_hold.tcl` (the final stage
  at this commit) closes every hold miss of run 06 in a partial run (`signoff
  run --only parasitics,slack,clocks,electrical -D stage=eco_hold`: setup
  +0.160 ns, hold +0.057 ns in every mode and corner), and its GDS passed
  `lvs` and `antenna`. DRC, power, IR and the rest have not been run on it;
  the next whole run does that.
- **Electrical.** The test-mode enable and scan enable reach 1,191 pins each
  with no buffer tree (19.07 ns of slew at the slow corner), because the
  resizer leaves nets that case analysis holds constant; 71 read-data pins
  of `u_key1` and `u_hkey1`, whose pins face the channel between each pair
  of macros, drive up to 245.6 fF against their 64 fF
  Liberty limit; and the root buffers of six gated clock subtrees drive 32
  sinks against the kit's fanout limit of 8. Each needs a change in the placement and clock-tree
  stages.
- **Clock slew.** Four clock pins in the verdict unit reach 157.6 ps at the
  typical corner against 150 ps; their leaf buffer is to be sized up.
- **Idle power** is 22.47% of full load against 15%: with no frame in
  flight the clock network (5.63 mW) and the flops (2.62 mW) still switch,
  since the inferred clock gates sit at the leaves. Root clock gates with
  enables registered a cycle early near the root are the planned fix, an
  RTL change whose reason is this figure.
- **Routing top layer.** Sign-off counts the 58 signal pads' bond pins,
  which the pad cells have on TopMetal2, against the Metal5 top layer; no
  signal wire runs above Metal5. Listed in `signoff/pending`.
- **IR drop sources.** Sign-off fed VDD and VSS at the grid's TopMetal2 pin
  shapes (127 and 130) rather than at the ten core supply pads, so the
  0.08% figure leaves out the pads and the ring; `power.sources` at the pads
  is to be given, as for IOVDD and IOVSS.
- **Metal2 density** over the die is 30.3% with fill against the kit's 35%
  minimum, and the 800 um windows fall under 25% on Metal2 to Metal5 in a
  few places (the kit's density deck, run inside sign-off's `drc`): the fill
  leaves the SRAMs and the pad ring empty on Metal1 to Metal4 and keeps 1 um
  from drawn metal.
- Four drawn mutants survive because nothing at the ports can show them: a
  held SRAM read register that no consumer reads outside its valid cycle,
  the clock multiplexer's interlock (only acts while the SRAM clocks are
  stopped), the core reset synchronizer's second stage losing its reset (the
  reset then acts one clock later), and a context interlock that matters only
  for a ring reset shorter than the specified minimum.
- The flow's route-stage OpenRCX extraction reads 2.7 ns more setup slack
  than sign-off's on the same database (run 06), so timing is judged only
  with sign-off's parasitics from the ECO stage on.
