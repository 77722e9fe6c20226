=====================================
Run 12: closing build, first session
=====================================

The closing build is ``make signoff THREADS=8`` in a clean clone of the
repository, with ``build/`` empty at the start. It is the first build of the
frozen RTL (commit db9d58e, root clock gates) with every flow fix of runs 08
to 11. The clone was brought to each new commit with ``git pull`` while make
had not yet reached the stages that the commit changed, and make was started
again after each fix, so that each stage ran from the content of its inputs
at the commit named below. This record covers the attempts of its first
session and the stages that they reached.

1 Attempts
==========

Six attempts stopped at a stage, each for the cause given in the table, and
the fix went into the next.

===  ==========  ===========================================================  ========
No.  Stopped at  Cause and fix                                                Fix
===  ==========  ===========================================================  ========
a    cts         The balancing rounds chased their own latest mean on          b9ec95c
                 ``core_clk`` (4.53, 5.18, 6.07 ns; 2,002 chain buffers), because
                 a chain behind a root gate delayed every register gate
                 nested under it. A gate over other subtrees now takes its
                 chains on its own registers' nets.
b    grt         26 gcell edges overflowed at the two ends of ``u_fresh``'s     ee9b990
                 pin edge and outside the core beside it (GRT-0116). Metal2
                 and Metal3 reductions went from 0.65 and 0.50 to 0.55 and
                 0.45, set once for every routing session.
c    cts         EST-0104 (inconsistent parasitics state): a driver sized up   b37b06b
                 by the new clock-slew step was followed by an insert_buffer.
                 The sizing now comes after the last inserted buffer.
d    route       The BIST session's global route overflowed (GRT-0116) once    c0d445f
                 2,128 diodes stood in front of the SRAM pin edges (5641819).
                 Reductions of 0.50 and 0.40 routed without overflow after 25
                 extra iterations.
e    grt         Setup at global route -2.84 ns after repair: a two-pin net    d4a6394
                 of the verdict ran from above ``u_fresh`` to below it, 600 um
                 round the macro (``sg13g2_nand4_1`` at 6.56 ns). No route
                 crosses an SRAM from north to south, so ``u_fresh`` moved
                 under the key pair.
f    grt         Utilization 55.6% against 53% within two points:              f3b2c4c
                 ``repair_tie_fanout`` had given each of 7,799 constant loads
                 a tie cell of its own. Ties are now shared by up to eight
                 loads within 40 um squares (1,395 cells).
===  ==========  ===========================================================  ========

Attempt e printed these lines at global route (build log of attempt e)::

    grt: before repair
    worst slack max -6.13
    grt: after repair
    worst slack max -2.84
       6.56   12.50 v _43952_/Y (sg13g2_nand4_1)

and attempt g, with ``u_fresh`` under the key pair and the ties shared::

    grt: after repair
    worst slack max 0.13
    Metal5         1170207         87627            7.49%             0 /  0 /  0

Moving ``u_fresh`` also cut the global-route usage from 22.1% to 17.1%, and
the stages from placement to global route took 11 minutes in place of 35.

2 Stages of attempt g
=====================

Attempt g started at commit f3b2c4c. Its figures by stage are given in the
table (functional constraints at the slow corner, the stage's own estimates;
the clock-tree row is after the three mode sessions).

=========  ===========  ==========  ==========  ========  ===========
Stage      Setup (ns)   Hold (ns)   Overflow    Cells     Utilization
=========  ===========  ==========  ==========  ========  ===========
place      +0.07        not judged  not run     40,975    49.2%
cts        +0.20        +0.03       not run     48,405    53.8%
grt        +0.13        not judged  0           50,765    54.2%
route      +0.10        see text    0           51,654    54.6%
=========  ===========  ==========  ==========  ========  ===========

The route row is the flow's own extraction, which equals sign-off's since
run 10, at the slow corner in ``func``. Before detailed routing the mode
sessions on global-route estimates read setup and hold of -0.01 and -0.02
ns in ``mbist``, +3.73 and -0.00 ns in ``shift`` and +0.11 and -0.00 ns in
``func``, with 2, 13 and 3 buffers added. Detailed routing ended with 0
violations after 12 passes and two antenna rounds (155, then 10, then 0
nets), in 84 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max 0.10
    tns max 0.00

After the clock trees the BIST session read setup -0.08 ns and shift +3.85
ns on placement estimates. The clock tree has 4,772 cells (3.15% of the core),
of which 2,026 are balance chain buffers, and the latest ``core_clk`` subtree
arrives 4.03 ns after the pad. The worst register clock pin reads 0.139 ns
at the slow corner on placement estimates, and no clock net drives more than
eight loads.

Utilization by kind at global route (``make check-utilization``), in percent
of the 3,307,633 um\ :sup:`2` core:

==============  ======  =====
Kind            Cells   %
==============  ======  =====
logic           32,218  22.70
clock tree       4,772   3.15
repair buffers   6,131   1.58
hold buffers     2,200   1.09
spares           1,694   0.88
ties             1,391   0.31
diodes           2,359   0.39
macros               8  24.14
==============  ======  =====

3 Sign-off on the route stage
=============================

The routed database of attempt g was judged by ``signoff run
signoff/aytos.toml --only parasitics,slack,clocks,electrical,routing,antenna,placement
-D stage=route -j 4`` (output ``build/signoff/run12_route`` of the clone),
ahead of the ECO stages, which repair what it finds::

    PASS  placement    3 of 3 items passed, 13 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  parasitics   3 of 3 items passed, 455 s
    FAIL  slack        51 of 57 items passed, 456 s
    FAIL  electrical   16 of 29 items passed, 456 s
    OPEN  routing      5 of 6 items passed, 821 s
    OPEN  clocks       30 of 33 items passed, 869 s

Sign-off's worst slack by mode and corner is given in the table (ns; hold
includes the egress outputs).

=====  ================  ================  ================
Mode   Slow setup/hold  Typical           Fast
=====  ================  ================  ================
func   +0.315 / +0.084   +3.510 / +0.012   +3.764 / -0.147
shift  +3.616 / +0.084   +5.714 / +0.026   +6.791 / -0.001
mbist  -0.541 / +0.084   +1.240 / +0.012   +2.229 / -0.147
=====  ================  ================  ================

The flow's own extraction read +0.10 ns for ``func`` at the slow corner on
the same parasitics, because it reads the kit's Liberty and sign-off the flow
platform's older copy (run 10). The misses are listed in the table, with the
stage that is to repair each.

==============================  ===================================================  ==================
Item                            Figure                                               Repaired by
==============================  ===================================================  ==================
setup, every mode and corner    met, except ``mbist`` slow: -0.541 ns from           an exception, to be
                                ``scan_in[2]`` to the SCD pin of                      written
                                ``u_fbuf0.b_addr_q[7]``
hold, ``func``, ``shift``,      -0.001 ns at one ``u_hkey0`` data input (fast)        ECO stage
``mbist``
egress output hold              -0.147 ns, 14 of 20 ports (fast)                     hold ECO egress step
clock pin slew (typical)        8 of 7,627 pins, worst 389.6 ps at                   open
                                ``u_key1.rdata[0]/CLK`` (run 06: 4 pins, 157.6 ps)
slew                            11 pins, worst 0.794 ns against 0.595 ns at a         open
                                ``u_fresh`` BIST address pin (run 06: 1,382 pins)
capacitance                     up to 8 pins, worst 395.3 fF against 300 fF           open
                                (run 06: up to 80)
fanout                          none over 8 (run 06: 6 to 8 clock buffers at 32)     closed
top layer                       the 58 signal pads' bond pins (a ``tool:`` row)       ``check-top-layer``
==============================  ===================================================  ==================

The ``fanout`` row left ``signoff/pending``, since nothing fails under it.

Idle power on the same database, with sign-off's typical-corner parasitics
(``make check-idle-power`` with the route stage's database, netlist and SPEF
given on the command line)::

    standard cells        43.456 mW at full load
    standard cells         3.715 mW idle
    idle over load          8.55 %  (limit 15.0 %)
    idle power within the limit

Against run 06 (8.34 of 37.12 mW, 22.47%) the idle power fell by 4.6 mW and
the full-load power rose by 6.3 mW, mostly in the balance chains behind the
root gates. The ``idle_power`` row left ``signoff/pending``; the figure on the
final stage is still to be taken.

4 Not run in this session
=========================

The ECO stages, the merged GDS, the whole ``signoff run``, the hand-off views
and the project's checks did not run on attempt g in this session. The
flow's own report of the routed stage still lists 71 electrical misses at
the slow corner: the output pads' own pins (held to their tables by
sign-off), buffers of the test-mode trees at fanouts of 14 to 16, and the
ring reset's pad output at 33 loads.
