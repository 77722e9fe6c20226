==============================================
Run 13: closing build, ECO stages and sign-off
==============================================

Run 13 takes the closing build of run 12 on from its routed stage, in the
same clone and build folder: the ``eco`` stage again (the session before had
ended inside it), the ``eco_hold`` stage with two new steps, the merged GDS,
the whole ``signoff run --record``, the hand-off views and the project's
checks, at ``THREADS=8``. The stages through ``route`` are those of run 12
(commit f3b2c4c), since the content of their inputs did not change. The ECO
stages and the GDS ran from commit 9814148, and sign-off, hand-off and the
checks from commit bb40c6a, which adds only the generated tables of the
final database to ``doc/generated``. Sign-off's ``lock`` check was not
applicable in the clone, which has no locked copy beside it (run 14 has one).

1 ECO stages
============

The ``eco`` stage repaired setup and hold against sign-off's parasitics of
the routed stage with the functional constraints. It touched 25 nets and
routed them again with no violation and no antenna.

The ``eco_hold`` stage runs one session per step, each on sign-off's
parasitics of the ``eco`` database. Two steps were added ahead of the
test-mode steps (commit 169e001), for the clock-pin slew, slew and
capacitance misses that run 12 left at the route stage. Each miss was a net
that detours round the west macro column, which the estimates of the
earlier stages cross in a straight line.

==========  ========================================================  ==========================
Step        Change                                                    Figure in the step
==========  ========================================================  ==========================
clock       5 buffers beside the key read-data registers of 3 leaf     12 pins over 140 ps, worst
            nets, whose leaf buffers stand in the key channel north    391 ps (typical corner)
            of ``u_fresh`` while the registers lie south of it
electrical  9 drivers sized up (6 placement buffers from ``buf_1``,    11 pins over slew, 8 over
            3 from ``buf_2`` and ``buf_4``), 2 buffers behind hold     capacitance (slow corner)
            delay cells
mbist       2 cells resized on the ``scan_in[2]`` path, then 60 hold   setup -0.54 to +0.10 ns,
            buffers                                                    hold +0.03 to +0.05 ns
shift       1 hold buffer, on the same path                            hold -0.06 to +0.05 ns
egress      16 delay cells ahead of the egress pads                    hold -0.16 to +0.05 ns
route       446 nets touched, 362 wires removed and routed again       3,049 router violations to
                                                                       0; 15 antenna nets to 0
==========  ========================================================  ==========================

The figures of the table are the flow's own, on the kit's Liberty. The
first attempt of the stage stopped in its egress step (GRT-0116): a hold
buffer of the mbist step still lay on ``u_key0``'s pin edge, where the
macro leaves no routing capacity. Every step now legalizes its cells before
the next step routes (commit 9814148).

2 Sign-off
==========

The whole run (``build/signoff/aytos`` of the clone) ended::

    SIGNOFF FAIL aytos (not signed off): 24 passed; failed: drc, slack,
    clocks, electrical; open: routing; not applicable: lock, frozen,
    rebuilt, levels, record

``clocks`` and ``electrical`` failed only because their rows in
``signoff/pending`` had nothing left to cover, and were removed (commit
2a0328a)::

    slew/func/typ_1p20V_25C pass 141.29 ps (at most 150), u_core.u_key1.rdata[15]$_DFF_P_/CLK; 0 of 7627 pins over
    slew/func/slow_1p08V_125C pass 0 pins over
    capacitance/func/slow_1p08V_125C pass 0 pins over
    fanout/func/slow_1p08V_125C pass 0 pins over; worst u_pad_ring_rst_n/p2c 6 (at most 8), wire18648/X 8 (at most 8)

The classes against run 06 (the first full pass) and run 12 (route stage)
are given in the table.

===========  ==================================  ================================  ====================================
Class        Run 06                              Run 12, route stage               Run 13
===========  ==================================  ================================  ====================================
routing      open: 58 bond pins on TopMetal2     open: the same                    open: the same (``tool:`` row)
drc          fail: M2.j, fill windows, Pad.fR    not run                           fail: TM1.b 4, TV2.a 96, TV2.b 80
slack        fail: hold -0.365 ns                fail: mbist setup -0.541 ns,      fail: mbist setup -0.287 ns,
                                                 hold -0.147 ns                    egress hold -0.016 ns
clocks       fail: fanout 32, slew 157.6 ps      fail: slew 389.6 ps at 8 pins     pass: 141.3 ps
electrical   fail: up to 1,382 slew pins         fail: 11 slew, 8 capacitance      pass
lvs          pass                                not run                           pass, 25 of 25
ir           pass (fed at the grid's pins)       not run                           pass, 0.198% VDD, 0.169% VSS
===========  ==================================  ================================  ====================================

Sign-off's worst slack by mode and corner is given in the next table (ns,
setup and hold; hold includes the egress outputs).

=====  ================  ================  ================
Mode   Slow              Typical           Fast
=====  ================  ================  ================
func   +0.322 / +0.107   +3.487 / +0.100   +3.752 / -0.016
shift  +3.614 / +0.107   +5.712 / +0.100   +6.796 / +0.066
mbist  -0.287 / +0.107   +1.380 / +0.100   +2.302 / -0.016
=====  ================  ================  ================

3 Misses
========

3.1 Merged GDS
--------------

The kit's decks found 180 markers, all where VSS pad straps meet the north
and south core rings: TopVia2 at eight landings (x about 370, 1000, 1420 and
1840 um on each ring) and TopMetal1 at four strap ends::

    rule/TM1.b fail 4 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (458.11, 366.12) in aytos, ...
    rule/TV2.a fail 96 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (1419.55, 2232.20) in aytos, ...
    rule/TV2.b fail 80 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (370.18, 374.18) in aytos, ...

The pad straps of ``flow/pad_straps.py`` were first drawn into a layout in
this build, since run 08's clean DRC was run 06's grid streamed again and
run 09 added them to a copy. Where a VSS strap lands on the ring over a core
TopMetal1 stripe, its TopVia2 array and pdngen's lie on one spot with their
cuts offset, and the merged cuts are 1.13 to 1.58 um wide. At x 457.6 and
517.1 um a strap ends 1.07 um short of a VSS stripe. The strap now places
its vias only beside the ring's own and is carried onto a stripe that it
would otherwise leave a notch against (commit 9f047c2). On the same scan
database the grid stage then draws no overlapping or close cut pair (176
before) and no TopMetal1 notch under 1.64 um (4 before), counted from the
special wires. The fix changes the grid stage, so it enters the layout at
the next full build and has not yet been through the kit's decks.

3.2 BIST-mode setup
-------------------

The path from ``scan_in[2]`` to the scan-data pin of
``u_core.u_fbuf0.b_addr_q[7]`` missed by 0.287 ns (0.541 ns at the route
stage)::

     4.5000    4.5000 v input external delay
     0.9207    5.6670 v g_scan_in_n[2].u_pad/p2c (sg13g2_IOPadIn)
     0.7816    6.4486 v hold21571/X (sg13g2_dlygate4sd3_1)
     0.6723    7.1209 v hold21417/X (sg13g2_dlygate4sd3_1)
     0.7140    7.8348 v hold21249/X (sg13g2_dlygate4sd3_1)
     0.4288    8.2637 v hold20837/X (sg13g2_buf_2)
     8.5000    8.5000   max_delay
    -0.2868   slack (VIOLATED)

In ``mbist`` the register runs on ``core_clk`` through the frame buffer's
clock multiplexer, so the pin's functional budget against ``rx_clk`` made
the path a crossing bounded at 8.5 ns with no clock latency counted. In
``shift`` the same path needs about 2.2 ns of delay for hold at the slow
corner (``rx_clk`` latency 3.57 ns). The mbist step brought it to +0.10 ns
by resizing ``hold20837``, and the shift step put ``hold21571`` back. The
budget of ``scan_in[2]`` in ``mbist`` is now set against ``core_clk``
(commit 9aee506). Timed on this database with sign-off's parasitics it
gives +3.60 ns of setup and -0.11 ns of hold at the slow corner, which the
layout flow's mbist sessions repair. Every stage reads the SDC files, so the
change enters the layout at the next full build.

3.3 Egress hold
---------------

``tx_data[6]`` missed output hold by 0.016 ns at the fast corner. The
egress step had read it above its 0.05 ns margin on the kit's newer Liberty
and added no delay cell. The margin is now 0.15 ns (commit f943354), and
run 14 rebuilds the ``eco_hold`` stage with it.

4 Power and IR drop
===================

Sign-off's ``power`` check gives 102.7 mW in all on the workload run at the
typical corner: 15.96 mW in the clock network, 59.04 mW in the pads and
0.80 mW in the SRAMs. Fed at the ten core supply pads, the static drop is
2.381 mV on VDD (0.198%) and 2.023 mV on VSS (0.169%), against 1.6%::

    drop/VDD pass 0.19842 % (at most 1.6), 2.38 mV at fanout14918 (1419.33, 1508.39)
    drop/VSS pass 0.16858 % (at most 1.6), 2.02 mV at clkbuf_5_5__f__22288_ (1264.56, 1361.19)

The worst drop lies in the centre of the core, at (1419, 1508) um, as the
map shows (VDD left, VSS right, blue 0 to red
2.381 mV; drawn by ``scripts/ir_map.py build/signoff/aytos/ir --volts 1.2
--size 240``).

.. image:: 13_ir_drop.png

5 Layout
========

The final database with its units coloured (``flow/picture.tcl`` and
``flow/picture.py`` on the ``eco_hold`` database) is shown below. Utilization
is 54.6% (cells 1,008,545 um\ :sup:`2` and macros 798,416 um\ :sup:`2`
over the 3,307,633 um\ :sup:`2` core).

.. image:: 13_units.png

6 Hand-off and project checks
=============================

``make handoff`` built every view, and each read back cleanly, but the
read-back failed on the pad list::

    MISS gds: 76 bond-pad openings do not lie at the 76 centres of the pad list
    READBACK FAIL

``scripts/pad_table.tcl`` still put each bond-pad centre 35 um outside its
pad cell, while the GDS stage has put it 42 um out since the 7 um exit metal
of run 08. With the offset corrected and the tables made again (commit
14a32d9), the read-back of this build's views passes, with 76 openings each
at its centre. The project's checks gave the lines below, and each caught
its planted fault.

============================  =====================================================
Check                         Result
============================  =====================================================
``check-floorplan``           pass, pins per side 24/24/14/14, 7,869 scan flops
``check-final-clock-gating``  pass, 7,301 of 7,627 flops behind gates (95.7%)
``check-utilization``         pass, 54.6% (limits 51 to 55%)
``check-spares``              pass, 121 groups, worst 150.1 um against 200 um
``check-tm2``                 pass, closest run 5.000 um against 5 um
``check-current``             pass, worst 28.2% of the DC limit (Metal1, VSS)
``check-scan-shift``          pass, chains of 3,052, 3,051, 1,198 and 326 flops
``check-idle-power``          pass, 8.54% (3.712 of 43.459 mW)
``check-xreset``              pass on the RTL and the final netlist
``check-top-layer``           pass
``check-pad-supplies``        pass
``check-antenna-strict``      pass, 24 markers of the deck and none over 220
``check-scan-vectors``        pass, every chain with 0 errors
``check-handoff-fault``       miss: the committed pad list differed from the
                              final layout's (76 lines), as above
============================  =====================================================

The utilization by kind on the final database is listed below, in percent
of the core.

==============  ======  =====
Kind            Cells   %
==============  ======  =====
logic           32,226  22.70
clock tree       4,772   3.15
repair buffers   6,134   1.59
hold buffers     2,891   1.43
spares           1,694   0.88
ties             1,391   0.31
diodes           2,663   0.44
macros               8  24.14
==============  ======  =====

7 Not run
=========

The lock was not compared in the clone, which has no locked copy beside
it. The hand-off read-back was repeated by hand on this build's views with
the corrected pad list; the make targets of the hand-off ran again only in
run 14.
