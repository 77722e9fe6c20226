=======================================================
Run 17: closing build with the ECO parasitics corrected
=======================================================

Run 17 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone
of the repository at commit 6e954f3, with the locked limits beside it. It
is the first build with sign-off's parasitics read again after each global
routing of the ECO sessions (commit 06c3720, review row R43) and with the
final hold stage ``eco_fix`` judging slew and capacitance before its hold
steps (commit 6e954f3). The clone's build folder was given run 16's
databases from synthesis to detailed routing, since the content stamp of
every one of those stages was the same as run 16's (no file that they read
had changed since f82a857), and make ran every stage from ``eco`` on, the
merged GDS included, at 6e954f3. Sign-off's own check of the ``eco_fix``
layout ran beside the GDS stage; once it had passed, the clone was brought
forward to commit 496ba56 (the slew row removed from ``signoff/pending``
and the spare table of this layout, neither read by a layout stage) before
make started the sign-off run.

A second clean clone ran the same make from an empty build folder, beside
run 17 on the same machine. It was started at commit ea5d4f0, stopped
during placement and started again at 6e954f3, whose change reaches only
the ECO stages, so make went on from its floorplan, scan and grid
databases; it was stopped once its GDS stage had ended, at the start of its
sign-off run. Every database that
both clones made is the same file (md5): the clock-tree, global-routing and
detailed-routing databases equal run 16's, and the ``eco``, ``eco_hold`` and
``eco_fix`` databases, DEF and netlist equal run 17's. Sign-off's SPEF of
the ``eco_hold`` database differs only in its ``*DATE`` line. The two
merged GDS files have the same size and the same 17,136,312 records; 533
records differ, all of them the dates of the library and its structures
(``BGNLIB`` and ``BGNSTR``). They were compared record by record with the
short script below, which stops with ``sizes differ`` on run 16's GDS
against run 17's::

    import sys
    a = open(sys.argv[1], 'rb').read(); b = open(sys.argv[2], 'rb').read()
    assert len(a) == len(b), "sizes differ"
    i = recs = date_diff = other = 0
    while i < len(a):
        n = int.from_bytes(a[i:i+2], 'big'); t = a[i+2:i+4]
        if n == 0:
            break
        if a[i:i+n] != b[i:i+n]:
            if t in (b'\x01\x02', b'\x05\x02'):
                date_diff += 1
            else:
                other += 1
        recs += 1; i += n
    print(f"records {recs}, differing date records {date_diff}, "
          f"other differing records {other}, tail equal {a[i:] == b[i:]}")

    records 17136312, differing date records 533, other differing records 0, tail equal True

1 Layout stages
===============

The ``eco`` stage made the same changes as in run 16 (one cell sized up,
six hold buffers, 64 nets routed again). The ECO steps did the following;
run 16's figures are given where they differ.

============  ============================================  ============================
Step          Change                                        Figure in the step
============  ============================================  ============================
clock         20 buffers on 11 leaf nets                    register clock pins over
                                                            145 ps at the slow corner
electrical    1 buffer, 10 drivers sized up                 slow corner
mbist         68 hold buffers                               66 endpoints under +0.05 ns
shift         none (run 16: 978 hold buffers)               +0.05 ns before the step
egress        23 delay cells (run 16: 18)                   -0.16 to +0.05 ns
route         514 nets routed again (run 16: 5,380)         0 violations
fix: elec.    1 buffer, 2 drivers sized up (new step)       slow corner
fix: func     21 hold buffers (run 16: 25)                  -0.02 to +0.05 ns
fix: mbist    none                                          +0.05 ns
fix: shift    none                                          +0.05 ns
fix: route    149 nets routed again (run 16: 157)           0 violations
============  ============================================  ============================

With the parasitics read again after global routing the ``shift`` step of
``eco_hold`` found nothing under its margin, where run 16 had put in 978
hold buffers on the router's estimates, and the route step after it routed
514 nets instead of 5,380. The new ``electrical`` step of ``eco_fix``
found two nets over their limits at the slow corner. One is ``u_fresh``'s
BIST address bit 0, the pin of run 16's slew miss, whose net the hold
stage's route step had routed again (five antenna diodes in this run); its
driver, the placement buffer ``place12029``, was sized from
``sg13g2_buf_4`` to ``sg13g2_buf_8``. The same step on run 16's hold-stage
database sized the same buffer and left no pin over its limit. The other is
a NOR gate (``sg13g2_nor4_1``) that drives one clock gate's enable over a
long wire; it got a buffer at its output, sized to ``sg13g2_buf_8`` in the
same step.

2 Sign-off
==========

The whole run (``build/signoff/aytos`` of the clone) ended::

    OPEN  routing      5 of 6 items passed, 1501 s
    PASS  ir           2 of 2 items passed, 1727 s
    PASS  lvs          25 of 25 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 4844 s
    SIGNOFF OPEN aytos (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, record

Every other check passed: lock, design, size, structure, placement,
antenna, equiv, crossings, bench, parasitics, electrical, slack, corners,
grid, coverage, constrained, exceptions, clocks, sdc, gatesim, macros,
power, rtl, mutants, goals and faults. ``routing`` is open only on its
``tool:`` row, the 58 signal pads' TopMetal2 bond pins (``58 nets above
Metal5: core_clk on TopMetal2 at 1221.000 2464.500 um, ...``), with no
signal or clock wire on TopMetal1 or TopMetal2. Before the sign-off run,
sign-off's own check of the ``eco_fix`` layout (``--only
parasitics,slack,clocks,electrical`` with its own output folder) passed
``slack``, ``clocks`` and ``parasitics`` and failed ``electrical`` on the
line ``nothing fails under the pending row aytos:electrical:slew/*: remove
the row``, so the row was removed.

Sign-off's worst slack by mode and corner is given below (ns, setup and
hold; the egress outputs are listed apart).

=====  ================  ================  ================
Mode   Slow              Typical           Fast
=====  ================  ================  ================
func   +0.287 / +0.166   +3.280 / +0.106   +3.614 / +0.068
shift  +3.775 / +0.166   +5.772 / +0.106   +6.793 / +0.068
mbist  +0.267 / +0.168   +3.280 / +0.120   +3.614 / +0.068
=====  ================  ================  ================

The worst ``func`` setup path is an AES round,
``u_aes.state_q[80]`` to ``u_aes.state_q[116]``; in ``mbist`` it is the
read data of ``u_fbuf1`` on port B (+0.267 ns). The worst hold at the fast
corner is ``u_fbuf0``'s BIST enable register into the macro's
``B_BIST_MEN``. The egress outputs meet hold by +0.137 ns at the fast
corner (``tx_data[14]``; run 16: +0.017 ns at ``rx_ready``) and setup by
+1.937 ns at the slow corner (``tx_data[0]``). No pin is over its slew,
capacitance or fanout limit in any mode or corner; the worst slew at the
fast corner is 0.303 ns at ``u_fbuf1``'s ``B_DIN[31]`` against 0.38 ns.
Clock-pin slew at the typical corner is 111.9 ps at worst
(``u_key1.din_q[48]``).

The classes that failed in the first full pass are given below with runs
15, 16 and this run.

===========  ====================================  ===========================  ===========================  ===========================
Class        Run 06                                Run 15                       Run 16                       Run 17
===========  ====================================  ===========================  ===========================  ===========================
routing      open: 58 bond pins on TopMetal2       open: the same (``tool:``)   open: the same (``tool:``)   open: the same (``tool:``)
drc          fail: M2.j, fill windows, Pad.fR      clean (stale rows only)      clean                        clean
slack        fail: hold -0.365 ns                  fail: hold -0.054 ns         pass: hold +0.017 ns         pass: hold +0.068 ns,
                                                                                                             setup +0.267 ns
clocks       fail: fanout 32, slew 157.6 ps        pass: 107.3 ps               pass: 113.1 ps               pass: 111.9 ps
electrical   fail: up to 1,382 slew pins           pass                         open: 1 pin, 28 ps over      pass
idle power   22.47% of full load (missing check)   8.51%                        8.83%                        8.84%
utilization  (no check)                            54.6%                        55.1% (miss)                 54.6%
===========  ====================================  ===========================  ===========================  ===========================

The other figures of the run: power 103.2 mW on the workload at the typical
corner (pads 59.0 mW, SRAMs 0.80 mW), static drop 3.00 mV on VDD (0.250%,
at a local peak near (1410, 1508) um; under 2 mV in every other region) and
2.04 mV on VSS (0.170%) fed at the ten core supply pads, LVS 25 of 25 with
190,772 instances compared, no antenna violation, coverage 99.895% of lines
and 99.642% of branches, mutants 26 of 30 and 16 of 20. Cell area is
1,008,923 um2 (run 16: 1,025,428 um2, run 15: 1,008,133 um2).

3 Project checks
================

``make signoff`` ran the hand-off views and the project's own checks on the
final database, each with its planted fault. Their lines are given below.

============================  =====================================================
Check                         Result
============================  =====================================================
``handoff``                   pass: every view written and read back cleanly
                              (``READBACK PASS``), ``TABLES PASS: 5 tables match
                              the final layout``, manifest of 16 files written
``check-floorplan``           pass, pads per side 24/24/14/14, 7,869 scan flops
``check-final-clock-gating``  pass, 7,301 of 7,627 flops behind gates (95.7%)
``check-utilization``         pass, 54.6% against limits of 51 to 55%
``check-spares``              pass, 121 groups, worst 150.1 um against 200 um
``check-tm2``                 pass, closest run 5.000 um against 5 um
``check-current``             pass, worst 29.7% of the DC limit (Metal1, VSS)
``check-scan-shift``          pass, chains of 3,052, 3,051, 1,198 and 326 flops
``check-idle-power``          pass, 8.84% (3.885 of 43.973 mW)
``check-xreset``              pass on the RTL and the final netlist
``check-root-gates``          pass, 0 edges of the seven gated clocks against 587
                              of ``core_clk`` in the idle window
``check-top-layer``           pass
``check-pad-supplies``        pass
``pad-current``               pass, sources 37.282 mA against sinks 37.282 mA on
                              each net, every pad carrying current (5.74 to
                              9.74 mA)
``check-antenna-strict``      pass, no marker of the deck (0 over 220)
``check-handoff-fault``       pass, ``HANDOFF FAULTS PASS: 3 of 3 caught``
``check-scan-vectors``        pass, every chain with 0 errors
============================  =====================================================

The utilization check reads the following, by kind of cell::

    kind                cells          um2   % core
    logic               32317       752366    22.75
    clock_tree           4772       104241     3.15
    repair_buffers       6135        52536     1.59
    hold_buffers         2824        46115     1.39
    spares               1694        29199     0.88
    ties                 1391        10095     0.31
    diodes               2640        14370     0.43
    macros                  8       798416    24.14
    utilization 0.546, target 0.53, limits 0.51 to 0.55
    UTILIZATION CHECK PASS

Against run 16 the hold buffers fell from 3,801 cells (1.88% of the core)
to 2,824 (1.39%), which is the 978 buffers of run 16's ``shift`` step, and
utilization from 55.1% to 54.6%. Every planted fault was caught.
``make signoff`` ended with status 0, since the sign-off verdict was open
only on the pending ``tool:`` row and every project check passed.

4 Release run and what was not run
==================================

``signoff run signoff/aytos.toml --release -j 4`` ran on the same build
beside the sign-off run, with its own output folder, and ended::

    FAIL  routing      5 of 6 items passed, 3154 s
    SIGNOFF FAIL aytos (not signed off): 30 passed; failed: routing;
    not applicable: frozen, rebuilt, levels

A release run allows no pending row, so the ``tool:`` row fails there.
``--record`` rewrote ``runs/signoff.csv`` in the clone during the make, and
the file is committed after the run; the hand-off manifest therefore names
commit 496ba56 "with uncommitted changes". The hand-off read-back of the
views, which reads the kit's newer standard-cell Liberty, gives ``func``
setup +0.067 ns at the slow corner and hold +0.050 ns at the fast corner
(run 16: -0.003 ns), where sign-off reads +0.287 ns and +0.068 ns. The
second clone's sign-off run, hand-off and project checks were not run; it
was stopped after its GDS stage.

The final database with its units coloured, and the static drop of VDD
(left) and VSS (right) from blue (0) to red (the worst drop), are shown
below (``flow/picture.tcl``; ``scripts/ir_map.py build/signoff/aytos/ir
--volts 1.2 --size 240``). The merged GDS is the README's picture
(``flow/gds_picture.py`` at 800 pixels).

.. image:: 17_units.png

.. image:: 17_ir_drop.png
