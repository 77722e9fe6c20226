==================================================================
Run 27: release 1.5, the layout of the mended RTL
==================================================================

Run 27 builds and signs off release 1.5: the RTL of commit eeccf9f, where a
rejected protect frame that reserved no freshness value shows its received
W4 and W5 and a port reset leaves memory BIST running, laid out from
synthesis to the merged GDS with release 1.4's constraints, limits and
workload. The flow of commit 45af03a builds the layout from ``rtl/`` as it
stands and judges it with ``signoff/aytos.toml`` alone; each signal port's
terminal sits on its pad pin's Metal5 rectangle from the floorplan on.

A new clone of the repository at commit 45af03a, with an empty build
folder, ran one command from 02:07 UTC on 2026-12-30::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The clone then took commit 900c288, which commits the generated tables
and recorded figures that the first invocation wrote (section 4), and ran
``make signoff THREADS=8 SIGNOFF_JOBS=3`` from 14:20 UTC. Between 45af03a
and 900c288 only documents, ``doc/generated`` and ``runs/signoff.csv``
changed, so the second invocation built no stage again (content stamps)
and judged the same databases and GDS.

1 The layout
============

=====================  =========  ==============================================
Stage                  Finished   Notes
=====================  =========  ==============================================
synthesis, floorplan,  02:07      30,750 cells in Yosys's statistics (sign-off
scan                              ``synth_cells`` 30,724)
pdn                    02:08
place                  02:10      860 key SRAM pin buffers (``sg13g2_buf_4``)
cts                    02:14      hold buffers 2,162 + 112 + 265 + 73
grt                    02:16      overflow 0, 5,239,238 um
route                  03:35      see below
eco                    03:59      17 hold buffers
eco_hold               04:37      see below
eco_fix                05:14      see below
gds                    05:42
=====================  =========  ==============================================

The detailed router's passes ended with 26,028, 6,743, 6,046, 298, 33, 7, 7
and 0 violations. The antenna check then found 170 nets (183 pins) over
their ratio; 289 diodes left 10 nets, 14 more left none, and the routes
after each round ended with 0 violations (4,030 to 0, 331 to 0).

``eco_hold`` (sign-off's parasitics of ``eco``): ``clock`` put 7 buffers
on 4 nets whose register pins exceeded 145 ps at the slow corner;
``electrical`` sized 21 drivers and inserted no buffer; ``mbist`` added
106 hold buffers (111 endpoints); ``shift`` needed none; ``egress`` put 17
delay cells ahead of the egress pads; ``route`` touched 748 nets and ended
with 0 violations. ``eco_fix`` (parasitics of ``eco_hold``): ``electrical``
sized one driver (``place11915``, ``sg13g2_buf_2`` to ``sg13g2_buf_4``),
``func`` added 15 hold buffers, ``mbist`` resized one cell for setup,
``shift`` none; ``route`` touched 92 nets and ended with 0 violations.
The final DEF holds all 860 key SRAM pin buffers as ``sg13g2_buf_4``.

2 Sign-off
==========

The first invocation ran the plain run with ``--record`` and the release
run side by side, four threads each, 05:42 to 06:50 UTC::

    SIGNOFF PASS aytos: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF FAIL aytos (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

The release run failed only on ``record``: the committed
``runs/signoff.csv`` held release 1.4's figures (for instance 2,780
excepted endpoints against this layout's 2,674), and ``--record`` had
written the new figures into the clone, not into the commit.

The second invocation, at 900c288 with the new record, ran both again,
three threads each (``build/aytos/signoff_status/times.txt``)::

    release 14:20:13 to 15:07:32, status 0
    SIGNOFF PASS aytos: 30 passed; not applicable: lock, frozen, rebuilt, levels
    plain   14:20:13 to 15:31:59, status 0
    SIGNOFF PASS aytos: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` is not applicable in the clone, which has no locked limits beside
it. ``signoff run signoff/aytos.toml --only lock`` in the working tree at
commit 599234d, whose ``signoff/`` and ``tb/`` equal 900c288's, passed 3
of 3 items.

Figures of the plain run (``build/signoff/aytos/report.json``):

===============================  ======================================
Figure                           Value
===============================  ======================================
setup, ``func``, slow            +0.334 ns
setup, ``mbist``, slow           +0.277 ns (the worst of all modes)
setup, ``shift``, slow           +3.364 ns
hold, every mode, fast           +0.066 ns (slow +0.117, typical +0.097)
clock slew, typical              91.3 ps (at most 150)
port skew, worst                 0.288 ns (``shift``, ``rx_clk``, slow)
IR drop, VDD / VSS               2.40 mV (0.200%) / 2.21 mV (0.185%)
power, workload                  104.26 mW: pads 59.02, SRAMs 0.81,
                                 clock 17.10, sequential 12.03,
                                 combinational 15.31
wire length                      4,160,401 um, 398,189 vias
cell area                        1,021,594 um2
timed endpoints                  51,252; 35 exceptions, 2,674 excepted
lines, branches                  99.895%, 99.644%
mutants                          86.7% (26 of 30), control 80% (16 of 20)
LVS                              190,770 instances, 50,325 nets, 60 ports
===============================  ======================================

``crossings`` passed 15 of 15 items, with ``unlisted/mbist``: 0 crossings
with no entry. The ``mbist`` static entries now list the egress read
request and address and the port-B read data only; the datapath reset of
``rx_clk`` is no longer among them, and no path from it reaches a
``core_clk`` register of the frame buffer wrappers, whose BIST side is on
the core reset. As a probe, the same configuration on a placement of
release 1.4's RTL (``build`` of a separate clone, not kept) found 8 unlisted
crossings in ``mbist``, all from ``u_core.u_dp_rst_sync_p.stage2_q``
(``rx_clk``) into the wrappers' ``b_men_q``, ``b_read_done_q``,
``bist_b_men_q``, ``bist_en_b_q`` and ``b_ren_q`` (``core_clk``): the check
judges that path again and would fail the old RTL.

``gatesim`` passed 18 of 18 (the nine bench runs on the synthesised and
final netlists, seeds 1 to 3 and all-ones); each BIST run printed ``BIST
done after 7 status polls of 5.80 us``. ``mutants`` named the same eight
survivors at the same lines as runs 17 to 26.

3 Hand-off and project checks
=============================

The first invocation's hand-off failed its table check::

    MISS doc/generated/spares.rst: 81 lines differ from the final layout's
    MISS doc/generated/scan_chains.rst: 9 lines differ from the final layout's
    TABLES FAIL: run make doc-tables and commit doc/generated

The committed tables described release 1.2's placement. Commit 900c288
took the tables from this layout (``make doc-tables`` output, the pad
current table and the record), and the second invocation's hand-off gave
``READBACK PASS``, ``TABLES PASS: 5 tables match the final layout`` and
``HANDOFF PASS``, and the scan vectors passed on four chains (0 errors)
and caught the cut chain.

Project checks of the second invocation, 15:32 to 16:14 UTC: floorplan
(0.493 at placement), clock gating (7,300 of 7,626 flops, 95.7%), spares
(121 groups, worst 148.9 um), TopMetal2 spacing (5.000 um), current
density (23.5% of the DC limit, Metal1, VSS), scan shift (3,051, 3,051,
1,198 and 326 flops, 0 errors), idle power (4.010 of 45.081 mW, 8.90%), X
after reset on the RTL and the netlist, root gates (7 gated clocks stopped
for 587 ``core_clk`` edges), pad supplies, pad current (45.85 mW, 38.206
mA, pads 5.90 to 9.84 mA), the strict antenna deck (22 markers, none over
the ratio of 220) and the hand-off's fault check (5 of 5 caught) passed,
and each caught its planted faults. One check failed::

    standard cells 52436, 1021594 um2
    macros         8, 798416 um2
    core           3307633 um2
    kind                cells          um2   % core
    logic               31970       750051    22.68
    clock_tree           5265       110161     3.33
    repair_buffers       6115        53278     1.61
    hold_buffers         3318        54182     1.64
    spares               1694        29199     0.88
    ties                 1404        10190     0.31
    diodes               2670        14533     0.44
    macros                  8       798416    24.14
    utilization 0.550, target 0.53, limits 0.51 to 0.55
    UTILIZATION CHECK FAIL

The figure is 0.5503. Against release 1.4's layout (54.6%, 1,008,923 um2
in the run 17 build) the clock tree has 493 more cells and the hold delay
cells 494 more, on the same core; the floorplan sizes the core with a
cell-area growth of 1.55 from synthesis, and this layout grew by 1.657.
Make ended with status 1 on this check alone.

4 What this run shows, and what is open
=======================================

From a clean checkout and an empty build folder the mended RTL was laid
out and signed off: ``SIGNOFF PASS aytos`` on the plain and the release
run, the hand-off read back and matched the committed tables, and every
project check passed but utilization, which is 0.03 points over the
project's upper limit of 55% and 2.0 points over the specification's
53%. Release 1.5 is this layout.

Two measurements on this run's databases, made after it:

* ``repair_timing -recover_power 100`` on the ``eco_hold`` database, as a
  probe outside the flow, resized 1,348 cells and took 5,688 um2 (0.17
  points of utilization) off, and left 273 slew and capacitance pins at
  their limit for the next repair. Down-sizing does not reach the
  specification's 53%.
* The square core that 53% needs at this cell area is about 1,853 um;
  1,845 um keeps the die at 2,605 x 2,606 um, within the 6.83 mm2 goal,
  and would give about 53.5%. A floorplan trial with
  ``CELL_AREA_GROWTH`` at 1.63 (core 1,844.64 um square) stopped in the
  power grid: ``PAD STRAPS FAIL: 2 straps not made``, two VSS straps at
  the south corners (y 360.99 um) with no rail pin to join. Commit
  61b84d3 mends the pad strap script, and run 29 laid that core out to
  0.530 (run 29 record).

Run 28, a clean checkout at 900c288, reached the same placement: its
place, cts and grt databases differ from run 27's only in the order of
two key SRAM pin buffers in the instance list, with the same places,
orientations and connections, and global routing gave the same
5,239,238 um. From that order on, detailed routing differs (26,032
violations in its first pass against 26,028), so the routed layouts are
not the same. See the run 28 record.

5 Time
======

=====================================  ==============  ==========
Step                                   UTC             Time
=====================================  ==============  ==========
synthesis to merged GDS                02:07 to 05:42  3 h 35 min
sign-off, release and plain (4 + 4)    05:42 to 06:50  1 h 8 min
hand-off, project checks               06:50 to 07:45  55 min
second invocation, sign-off (3 + 3)    14:20 to 15:32  1 h 12 min
second invocation, hand-off, checks    15:32 to 16:14  42 min
=====================================  ==============  ==========

The layout stages took eight threads. The hand-off manifest of the second
invocation is ``runs/27_manifest.txt``, and ``runs/aytos_gds.png`` is this
run's merged GDS (``flow/gds_picture.py``, 800 pixels).
