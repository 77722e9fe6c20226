=================================
Run 07: root clock gates for idle
=================================

The RTL of commit db9d58e was taken to the clock tree in build folder
``build/h_rtl`` with the flow of commit 5d4172e and ``THREADS=2``, with one
local change to ``flow/clock_balance.tcl`` that is described below and is
not committed. Power was measured at the clock tree with
``make check-idle-power`` on placement estimates (``POWER_SPEF`` empty), both
for this build and for the clock-tree database of run 06
(``build/aytos/cts``, RTL of commit 4e9493b), each with its own gate-level
activity from the same workload windows. The figures compare the two
designs and are estimates, not the final layout's power.

Cause
=====

On the final layout of run 06, ``make check-idle-power`` read idle
standard-cell power at 22.47% of full load (8.34 of 37.12 mW) against the
specification's 15%. Every clock gate sat at a leaf, so the whole
``core_clk`` tree down to 188 register gates kept toggling without frames or
ring commands, and so did about 670 registers without an enable, such as
state registers and the SRAM wrappers' enable registers. The breakdown below
shows the top of the ``core_clk`` tree alone at 2.46 mW and the registers at
2.62 mW.

Change
======

Seven root gates in ``aytos_core`` stop the parser, the context, the crypt
with the AES and GHASH, the verdict, the frame buffer's write side, the BIST
and the SRAM wrappers on ``core_clk``. They share one enable register, set
a cycle ahead from a word in the ingress FIFO, a ring request or open
command, a busy unit, running BIST or an asserted datapath reset, and held
for three cycles after the last of these. The context and the ring's core
side gained the idle and pending flags that the enable needs. The pointer
synchronizers of the frame buffer's write side moved to a clock input of
their own on the ungated ``core_clk``. Three assertions check that no word
or command reaches a unit, and no unit is busy, while the gates are closed.
The specification's clock gating section describes the scheme. The SDCs
are unchanged, because the existing case analysis on ``test_mode`` already
opens the root gates in ``shift`` and leaves their enables to the register in
``func`` and ``mbist``, where the timer takes the gating checks from the
gates' Liberty.

Results
=======

Idle and full-load standard-cell power by group, in mW, are given in the
table (``build/h_rtl/power_base`` before, ``build/h_rtl/power`` after).

=============  ===========  ===========  ===========  ===========
Group          Idle before  Idle after   Load before  Load after
=============  ===========  ===========  ===========  ===========
Clock network  5.468        2.397        10.214       15.589
Registers      2.617        0.884        12.103       12.043
Logic          0.095        0.094        14.715       14.704
Total          8.180        3.374        37.032       42.335
Idle / load    22.09%       7.97%
=============  ===========  ===========  ===========  ===========

The check's own lines for the new build::

    standard cells        42.335 mW at full load
    standard cells         3.374 mW idle
    idle over load          7.97 %  (limit 15.0 %)
    idle power within the limit

Idle power by unit, in mW, is given in the next table. Tree counts the
clock buffers and gates that lead only to the unit's registers and SRAM
clock pins, and the shared tree those that lead to several units. The
figures are summed per instance with ``sta::instance_power``, in sessions
with the check's database, constraints and activity. The script that sums
them is not yet in the repository.

=============================  ===========  ===========  ===========  ===========
Unit                           Tree before  Regs before  Tree after   Regs after
=============================  ===========  ===========  ===========  ===========
parser                         0.198        0.425        0.002        0.000
context                        0.146        0.449        0.002        0.000
crypt, AES, GHASH              0.133        0.375        0.001        0.002
verdict                        0.080        0.152        0.002        0.001
frame buffer write side        0.176        0.322        0.111        0.201
key, setup, freshness SRAMs    0.632        0.106        0.000        0.001
frame buffer SRAMs             0.593        0.087        0.414        0.052
BIST                           0.043        0.086        0.002        0.000
ingress                        0.415        0.201        0.372        0.199
egress                         0.188        0.117        0.173        0.116
ring                           0.175        0.245        0.194        0.245
reset synchronizers            0.008        0.052        0.000        0.052
shared ``core_clk`` tree       2.464        0.000        1.083        0.000
logic and spare flops          0.000        0.310        0.000        0.147
=============================  ===========  ===========  ===========  ===========

At full load the registers and logic of each unit stay within 0.12 mW of
run 06, and the clock trees behind the root gates grow. Their power, tree
and gates in mW, is given in the table for the units that changed.

=======================  ===========  ==========
Unit                     Load before  Load after
=======================  ===========  ==========
parser                   1.054        2.488
context                  0.160        1.544
crypt, AES, GHASH        2.551        3.272
verdict                  0.140        1.059
frame buffer write side  0.335        0.827
BIST                     0.043        0.509
=======================  ===========  ==========

The growth comes from the balance chains behind the root gates, and for the
BIST also from its subtree, which now runs whenever frames flow because all
root gates share one enable.

What remains idle is the top of the ``core_clk`` tree and its balance chain
ahead of the free registers, the ``rx_clk`` side (ingress capture and FIFO
write side, egress, the frame buffer SRAMs' port B), and ``ring_clk``.
Neither ``rx_clk`` nor ``ring_clk`` has root gates.

The function checks passed on the RTL of commit db9d58e (``signoff run
--only lock,design,bench,coverage,mutants,faults -D build=build/h_rtl``,
``build/signoff/h_rtl-bench4``): 14 of 14 bench items, ``FIGURE
frame_cycles 55``, coverage 99.895% of lines and 99.642% of branches,
mutants 86.7% (26 of 30) and 80% (16 of 20), and the planted fault caught by
``a_verdict_in_time``, the tag-to-freshness-write assertion, which held in
every other run. Two of the three new assertions failed on planted copies
of the RTL, with the ring request left out of the enable
(``a_command_clocked`` in ``+test=commands``) and with the busy units left
out (``a_word_clocked`` in ``+test=workload``). The third,
``a_units_clocked``, failed in ``+test=resets`` and ``+test=xcheck`` until it
was told that a port reset clears the frame buffer's idle flag without a
clock.

On the clock-tree netlist, the power flow's gate-level workload run passed
(384 frames sent and checked, ``FIGURE frame_cycles 55``), ``make
check-scan-shift`` shifted all four chains (3,052 / 3,051 / 1,198 / 326
flops, 0 errors), so the root gates' test enable opens them in shift, and
``make check-xreset`` found no control output unknown after reset on the RTL
and on that netlist. ``gatesim`` passed 18 of 18 items on the synthesized and
the clock-tree netlists (``-D stage=cts``).

The layout figures are given in the table.

===================================  ==========================  ==========================
Figure                               Run 06 (``build/aytos``)    Run 07 (``build/h_rtl``)
===================================  ==========================  ==========================
Synthesized cells (Yosys ``stat``)   30,963                      31,130
Clock gates                          188                         195
Flops behind clock gates             91.2% (run 06, final)       95.7% (7,301 of 7,627)
Balance buffers at the clock tree    1,025                       2,778
Hold buffers at the clock tree       1,423                       2,552
Design area at the clock tree        1,780,415 um2 (54%)         1,821,242 um2 (55%)
Setup and hold at the clock tree     +0.23 ns, -0.04 ns          +0.06 ns, -0.01 ns
===================================  ==========================  ==========================

``scripts/check_clock_gating.tcl`` counts a register once through nested
gates. On a copy of the placed database with the root gates' loads moved to
their input clock it read 91.1%, and with every gate's loads moved it read
0.0% and failed.

The root gates' enable paths meet the clock gating check in every mode.
Their worst setup and hold slack is +7.44 ns and +0.20 ns at placement in
``func`` and ``mbist`` (ideal clocks), +38.93 ns and +0.20 ns in ``shift``,
and +3.75 ns and +1.45 ns at the clock tree with propagated clocks in
``func`` and ``mbist`` (+35.24 ns and +1.45 ns in ``shift``). ``signoff run
--early`` on the placed database passed ``sdc`` (34 of 34), ``constrained``
(26 of 26) and ``exceptions`` (3 of 3), and ``equiv`` and ``rtl`` passed 6 of
6 each on the clock-tree database (``-D stage=cts``). On that database
``structure`` passed 6 of 6 and ``crossings`` failed 1 of 14 items. Yosys now
keeps the merged top bit of the descriptor FIFO's write pointer as
``wr_gray_q[2]`` instead of ``wr_bin_q[2]``, so the configuration's entry
for ``u_core.u_fbuf.u_desc_fifo.wr_bin_q[2]`` matches no crossing. The
crossing itself is found and listed under ``wr_gray_q``.

Clock balancing
===============

With the flow of commit 5d4172e unchanged, ``flow/clock_balance.tcl`` chased
its own latest subtree on ``core_clk`` (4.41, 5.06 and 5.96 ns in its three
rounds, 1,973 chain buffers, 5.33 ns of skew), because a chain behind a root
gate or ahead of the free tree also delays the register gates nested below
it. The run therefore used a local change. A subtree whose head lies above
another subtree's head takes its chains on its own sinks' nets behind the
gate, or none where the head is on the ungated tree. The rounds then settled
at 4.41 and 4.38 ns. The change belongs in the flow, and the extra balance
and hold buffers cost 5.4 mW of clock power at full load. Against the
37.03 mW full load of run 06's clock tree the idle ratio would be 9.1%. A
second trial that left those subtrees without chains at all
(``build/h_rtl/expB``) placed 1,746 balance buffers but closed neither setup
nor hold at the clock tree (-0.09 ns and -0.99 ns).

Not run
=======

Routing, the ECO stages, the final layout's power with extracted parasitics,
and the sign-off checks that need them (``slack``, ``clocks``,
``electrical``, ``power``, ``ir``, and ``sdc``, ``constrained`` and
``exceptions`` on the routed database, which stopped with no routed net at
the clock tree) were not run. The idle ratio
at the clock tree leaves the routed tree's extra clock power unmeasured. No
bench test yet fails when the enable is stuck at 1, which changes power
alone, and no mutant fell in the new enable logic.
