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
=========  ===========  ==========  ==========  ========  ===========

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

3 Not run in this session
=========================

The route stage of attempt g and everything after it (the ECO stages, the
merged GDS, the whole ``signoff run``, the hand-off views and the project's
checks) are recorded in section 4 as far as they ran.
