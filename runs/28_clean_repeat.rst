==================================================================
Run 28: a second clean build of release 1.5's commit
==================================================================

Run 28 repeats the build of release 1.5 from a clean checkout: a new
clone at commit 900c288 (the flow and RTL of 45af03a, with run 27's
tables and record) and an empty build folder, started at 14:20 UTC on
2026-12-30 with::

    make signoff THREADS=8

It ran beside the second invocation of run 27, so its stages shared the
machine's cores. The session ended while its two sign-off runs were going
(17:45 onward); ``make signoff THREADS=8`` was run again in the same clone
at 20:46 UTC, built no stage again (content stamps) and ran sign-off, the
record check, the hand-off and the project checks to the end at 22:40.

1 Stages against run 27
=======================

The synthesis, floorplan, scan and grid databases equal run 27's by
sha256. The placement, clock-tree and global-route databases do not, but
a dump of every instance's master, place and orientation and of every
net's pins (an OpenROAD Python script run by hand, not kept) differs in
16 lines only: two key SRAM pin buffers, ``pin_buffer_314068`` and
``pin_buffer_214067``, and their nets stand in the other order in the
database's lists, with the same places, orientations and connections.
Global routing gave the same 5,239,238 um as run 27.

From there the detailed router differs. Its passes ended with 26,032,
6,766, 6,024, 268, 31, 3, 3 and 0 violations (run 27: 26,028, 6,743,
6,046, 298, 33, 7, 7 and 0); the antenna check found 170 nets (183 pins)
as in run 27, then 13 nets after 289 diodes (run 27: 10) and none after
21 more (run 27: 14). The ECO stages differ in small counts: ``eco`` 18
hold buffers (run 27: 17), ``eco_hold`` ``mbist`` 105 (106), and
``eco_fix`` sized no driver (one); the ``clock``, ``electrical``,
``egress``, ``func`` and ``shift`` counts equal run 27's. The final
layout is therefore not run 27's, and its files differ from run 27's
manifest.

2 Sign-off
==========

Four threads each, 20:46 UTC (``build/aytos/signoff_status/times.txt``)::

    release 20:46:17 to 21:23:56, status 0
    SIGNOFF PASS aytos: 30 passed; not applicable: lock, frozen, rebuilt, levels
    plain   20:46:17 to 21:45:04, status 0
    SIGNOFF PASS aytos: 30 passed; not applicable: lock, frozen, rebuilt, levels

============================  ==================  ==================
Figure                        Run 28              Run 27
============================  ==================  ==================
setup, worst (``mbist``)      +0.277247 ns        +0.276573 ns
setup, ``func``, slow         +0.317 ns           +0.334 ns
hold, fast                    +0.064437 ns        +0.065755 ns
clock slew, typical           90.2 ps             91.3 ps
power, workload               104.259 mW          104.262 mW
wire length                   4,160,494 um        4,160,401 um
cell area                     1,021,611 um2       1,021,594 um2
excepted endpoints            2,674               2,674
IR drop, VDD                  0.200%              0.200%
``crossings``                 15 of 15            15 of 15
============================  ==================  ==================

``crossings`` gave ``unlisted/mbist``: 0, as in run 27.

3 Record, hand-off and checks
=============================

The record check failed, as it must on another layout than the recorded
one: ``RECORD CHECK FAIL`` with five rows (cell area, hold slack, power,
setup slack and wire length differ from run 27's in the last digits). The
hand-off gave ``TABLES PASS: 5 tables match the final layout`` (the spare
and scan-chain tables equal run 27's) and ``HANDOFF PASS``. The project
checks gave the same results as run 27's: every check passed and caught
its planted faults but utilization, ``utilization 0.550`` (standard cells
1,021,611 um2, 52,440 cells) and ``UTILIZATION CHECK FAIL``; spares
148.9 um, current density 23.4% (Metal1, VSS), idle power 4.012 of 45.078
mW, pad current 45.84 mW, strict antenna deck 22 markers none over 220.
Make ended with status 1 (record and utilization).

4 What this run shows
=====================

A clean checkout of release 1.5's commit builds a layout that signs off
(``SIGNOFF PASS aytos``, plain and ``--release``) with figures within a
few picoseconds and hundredths of a milliwatt of run 27's, but not run
27's layout itself: the placement stage leaves two buffers in another
order in its database, and the detailed router, which follows that
order, then routes differently. Release 1.5 is run 27's layout, whose
stage databases the run 27 manifest lists by sha256.
