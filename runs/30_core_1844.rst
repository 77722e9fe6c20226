==================================================================
Run 30: the layout on a 1,844.64 um core, built and not yet judged
==================================================================

Run 30 lays out release 1.5's RTL, constraints, limits and workload again
on the core that commit cdc269a sizes: a cell-area growth of 1.63 in place
of 1.55 (``CELL_AREA_GROWTH`` in the Makefile), so that the square core,
1,844.64 um, holds the grown standard-cell area at the specification's
53%. Release 1.5 (run 27) had grown its cells 1.657 times in a core sized
for 1.55 and ended at 0.5503, over the project's band of 0.51 to 0.55.

A new clone of the repository at commit cdc269a, with an empty build
folder, ran from 15:18 UTC on 2026-12-31::

    make views THREADS=14

``make views`` is the first step of ``make signoff``: every stage from
synthesis to ``eco_fix`` and the merged GDS. The supply pads' feed points
of this die were written by ``scripts/pad_supplies.py`` from a copy of the
clone's placement database and committed as 29d33d0, and the clone took
that commit while the clock-tree stage ran. Only
``signoff/aytos.sources.toml`` changed, which no layout stage reads (it
is sign-off's IR input), so every stage of this build is the one that a
checkout at 29d33d0 would build.

1 The layout
============

=====================  =========  ==============================================
Stage                  Finished   Notes
=====================  =========  ==============================================
synthesis              15:19      30,750 cells in Yosys's statistics
floorplan              15:19      cell area 616,497 um2; core 1,844.64 x
                                  1,844.64 um at (380.16, 381.78), die 2,605 x
                                  2,606 um (6,788,630 um2)
scan, pdn              15:20
place                  15:23      860 key SRAM pin buffers
cts                    15:29      hold buffers 1,741 + 62 + 220 + 33
grt                    15:32      5,110,120 um
route                  17:46      see below
eco                    18:22      14 hold buffers
eco_hold               19:42      see below
eco_fix                20:09      see below
gds                    20:45      199.3 MB; every layer's fill density in its
                                  band
=====================  =========  ==============================================

The detailed router's passes ended with 26,071, 6,334, 5,748, 257, 4 and 0
violations. The antenna check then found 162 violations; 290 diodes left
8, 11 more left 3, 5 more left none, and the routes after each round ended
with 0 violations.

``eco_hold`` (sign-off's parasitics of ``eco``): ``clock`` put 3 buffers on
2 nets whose register pins exceeded 145 ps at the slow corner;
``electrical`` sized 15 drivers and inserted no buffer; ``mbist`` added 124
hold buffers (106 endpoints); ``shift`` needed none; ``egress`` put 14
delay cells ahead of 15 egress pads; ``route`` touched 590 nets and ended
with 0 violations, and one antenna round left none. ``eco_fix``
(parasitics of ``eco_hold``): ``electrical`` changed nothing, ``func``
added 36 hold buffers (36 endpoints), ``mbist`` and ``shift`` found no
hold violation; ``route`` touched 193 nets and ended with 0 violations and
no antenna violation.

2 Utilization
=============

``scripts/check_utilization.tcl`` with the limits of ``make
check-utilization``, run by hand on the final database
(``build/aytos/eco_fix/aytos.odb``) while the GDS stage ran::

    standard cells 51335, 1004541 um2
    macros         8, 798416 um2
    core           3402697 um2
    kind                cells          um2   % core
    logic               32004       750942    22.07
    clock_tree           4915       106474     3.13
    repair_buffers       6102        51866     1.52
    hold_buffers         2526        41249     1.21
    spares               1694        29199     0.86
    ties                 1392        10103     0.30
    diodes               2702        14708     0.43
    macros                  8       798416    23.46
    utilization 0.530, target 0.53, limits 0.51 to 0.55
    UTILIZATION CHECK PASS

The same script on the ``eco_hold`` database read 0.530 as well (2,490
hold cells). Against run 27 the clock tree has 350 fewer cells and the
hold delay cells 792 fewer; why the larger core needs fewer of both was
not analysed. The standard cells grew 1.629 times from synthesis.

3 What is not done
==================

Nothing of sign-off was run on this layout: neither ``signoff run`` nor
the hand-off nor the project checks through ``make`` (utilization above
was read by calling the check's script). The layout is kept in the
clone's build folder (``eco_fix`` database sha256 2c58fb4cf4fa02cc...,
merged GDS 3bb3237381a2afc8...). What remains is the rest of ``make signoff`` on it
with ``SIGNOFF_FLAGS=--record``, the commit of its generated tables,
pad-current table and record, and a second ``make signoff`` on that
commit, which must end with status 0 before the layout is a release.
Release 1.5 (run 27) stays the last finished layout.

4 Time
======

=====================================  ==============  ==========
Step                                   UTC             Time
=====================================  ==============  ==========
synthesis to ``grt``                   15:18 to 15:32  14 min
``route``                              15:32 to 17:46  2 h 14 min
``eco``, ``eco_hold``, ``eco_fix``     17:46 to 20:09  2 h 23 min
merged GDS                             20:09 to 20:45  36 min
=====================================  ==============  ==========

The layout stages took 14 threads. From 17:58 to 18:25 a CI run
(``.ci/run`` in another clean clone at 29d33d0, eight threads, passed in
1,628 s) shared the machine.
