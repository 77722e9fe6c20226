====================================================
Run 18: the closing build from an empty build folder
====================================================

Run 18 is the second clean clone of run 17, whose build folder make filled
from empty, carried on to its own sign-off run, hand-off views and project
checks. It repeats run 17 without any database taken from an earlier run.

1 How the build was made
========================

The clone started from an empty build folder at commit ea5d4f0 with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and the locked limits
beside it. It was stopped during placement and started again at 6e954f3,
so make went on from its own floorplan, scan and grid databases. It made
every layout stage to the merged GDS and was stopped at the start of its
sign-off run (run 17 record, section 1: these databases equal run 17's by
md5, and the GDS is the same record for record apart from its dates).

The clone was then brought forward to commit 407d331. The commits between
change only ``signoff/pending`` (the slew row removed, the ``tool:`` row's
text), the spare table, documents and run records, none of them read by a
layout stage. Before make ran again, the content stamp of each of the
twelve layout stages (``synth`` to ``gds``) was computed at 407d331 and
compared with the stamp that its database was made under: all twelve were
unchanged. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then started
the sign-off run at once, without rebuilding a stage, and went on to the
hand-off views and the project checks.

2 Sign-off
==========

The whole run (``build/signoff/aytos`` of the clone) ended::

    OPEN  routing      5 of 6 items passed, 1128 s
    PASS  lvs          25 of 25 items passed, 1937 s
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN aytos (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, record

Sign-off's ``report.json`` of this run was compared with run 17's, key by
key, with elapsed times left out. Three entries differ: the bench's
simulation time (14.5 s against 10.7 s), the text of the pending ``tool:``
row, and the hash of the merged GDS, whose header dates differ. Every
check, item, figure and input hash is otherwise the same, so every slack,
slew, IR, DRC and LVS figure of run 17's record stands for this run.
``--record`` wrote ``runs/signoff.csv`` with the same bytes as the
committed file.

The only open row is ``aytos:routing:top_layer``: ``58 nets above Metal5:
core_clk on TopMetal2 at 1221.000 2464.500 um, ...``, the 58 signal pads'
TopMetal2 bond pins. Before this run the row was tried again with signoff
1.6d on run 17's build (``--only routing`` with its own output folder),
with the same 58 hits. ``make check-top-layer`` stands in (section 3).

Sign-off's worst slack by mode and corner is given below (ns, setup and
hold), the same as run 17's.

=====  ================  ================  ================
Mode   Slow              Typical           Fast
=====  ================  ================  ================
func   +0.287 / +0.166   +3.280 / +0.106   +3.614 / +0.068
shift  +3.775 / +0.166   +5.772 / +0.106   +6.793 / +0.068
mbist  +0.267 / +0.168   +3.280 / +0.120   +3.614 / +0.068
=====  ================  ================  ================

The egress outputs meet hold by +0.137 ns at the fast corner and setup by
+1.937 ns at the slow corner. Clock-pin slew is 111.9 ps at worst at the
typical corner. Static drop is 3.00 mV on VDD (0.250%) and 2.04 mV on VSS
(0.170%), fed at the ten core supply pads. The layout and IR pictures drawn
from this clone's database (``flow/picture.tcl``, ``flow/gds_picture.py``
and ``scripts/ir_map.py``) are the same files as run 17's
(``17_units.png``, ``17_ir_drop.png``, ``aytos_gds.png``).

3 Hand-off and project checks
=============================

``make handoff`` wrote and read back every view (``READBACK PASS``,
``TABLES PASS: 5 tables match the final layout``) and wrote a manifest of
16 files naming commit 407d331 with no uncommitted change. Against run 17's
manifest, every file has the same size and hash except the GDS, the three
SPEF files and ``readback.log``, which differ only in their date lines.

Every project check of ``make signoff`` then passed, each with its
planted fault caught, and make ended with status 0. With make's command
echoes and elapsed times left out, the 444 lines that the hand-off and the
project checks printed equal run 17's line for line, except the manifest's
commit. Their figures are listed below.

============================  =====================================================
Check                         Result
============================  =====================================================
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
``check-top-layer``           pass, no signal or clock shape above Metal5
``check-pad-supplies``        pass
``pad-current``               pass, 37.282 mA of sources against sinks on each net
``check-antenna-strict``      pass, no marker of the deck
``check-handoff-fault``       pass, ``HANDOFF FAULTS PASS: 3 of 3 caught``
``check-scan-vectors``        pass, every chain with 0 errors
============================  =====================================================

4 Release run and what was not run
==================================

``signoff run signoff/aytos.toml --release -j 4`` ran on the same build
beside the sign-off run, with its own output folder, and ended::

    FAIL  routing      5 of 6 items passed, 2214 s
    SIGNOFF FAIL aytos (not signed off): 30 passed; failed: routing;
    not applicable: frozen, rebuilt, levels

A release run allows no pending row, so the ``tool:`` row fails there.
The build was made by three make invocations in one clone and one build
folder, not by a single one, because the first two were stopped. No
database came from another folder. The release package of release 1.2 stays
run 17's, whose files equal this run's apart from the dates named in
section 3.
