===========================
Run 14: release 1.0 build
===========================

Run 14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a second
clean clone of the repository, with ``signoff run signoff/aytos.toml
--release -j 6`` on the same build and its own output folder, started once
the merged GDS was written. It is the build of release 1.0 (Aytos-CSE
release notes). Make was started at commit 894ff89, and the clone was
brought to commit 14a32d9 while the ``eco_hold`` stage ran. The two commits
between them change only ``runs/signoff.csv``, ``scripts/pad_table.tcl`` and
the generated tables, none of which a layout stage reads, so the sign-off
run, the release run, the hand-off and the checks are those of 14a32d9 and
every stage is built from its content. ``make signoff`` ended with status 0:
the sign-off command's verdict was OPEN and every project check passed.

1 Build
=======

The build folder was seeded with run 13's stages from synthesis through
``eco`` and their content stamps, and with sign-off's parasitics of the
``route`` and ``eco`` stages. Their inputs are byte for byte those of run
13, so make ran none of them again. The ``eco_hold`` stage ran again because
its script had changed (the egress margin of 0.15 ns, commit f943354), and
the merged GDS, the sign-off run, the hand-off views and the project's
checks followed. The clone had the locked limits beside it, so sign-off's
``lock`` check compared them.

The ``eco_hold`` steps did the same as in run 13 up to the egress step,
whose wider margin put 22 delay cells ahead of the egress pads in place of
16, two of them on each of ``tx_data[13]``, ``tx_data[12]`` and
``tx_data[11]``. The route step touched 458 nets, removed 368 wires and
ended with no router violation and no antenna net (3,072 violations at its
first pass, 13 antenna nets after routing and 0 after one round).

==========  ==============================================  ==========================
Step        Change                                          Figure in the step
==========  ==============================================  ==========================
clock       5 buffers on 3 leaf nets                         12 pins over 140 ps
electrical  9 drivers sized up, 2 buffers                    11 slew, 8 capacitance
mbist       2 cells resized, 60 hold buffers                 setup -0.54 to +0.10 ns
shift       1 hold buffer                                    hold -0.06 to +0.05 ns
egress      22 delay cells                                   hold -0.16 to +0.05 ns,
                                                             margin 0.15 ns per pad
route       458 nets routed again                            0 violations, 0 antennas
==========  ==============================================  ==========================

2 Sign-off
==========

The whole run (``build/signoff/aytos`` of the clone) ended::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  slack        56 of 57 items passed, 180 s
    OPEN  routing      5 of 6 items passed, 1164 s
    OPEN  drc          3 of 6 items passed, 3704 s
    SIGNOFF OPEN aytos (not signed off): 27 passed; open: routing, drc, slack;
    not applicable: frozen, rebuilt, levels, record

Every other check passed. The three open checks are the rows of
``signoff/pending`` described in the run 13 record: the mbist path from
``scan_in[2]`` (-0.287 ns), the 180 DRC markers at the pad straps (TM1.b 4,
TV2.a 96, TV2.b 80, the same as run 13) and the ``tool:`` row of the top
routing layer. The egress outputs now meet hold, worst +0.139 ns on
``tx_data[10]`` (run 13: -0.016 ns on ``tx_data[6]``), and the ``clocks``
and ``electrical`` checks pass with no pending row::

    output_hold/func/fast_1p32V_m40C 0.13877 ns (at least 0), u_core.u_egress.tx_data_q[10]$_DFF_PN0_/Q to tx_data[10]
    slew/func/typ_1p20V_25C 141.97 ps (at most 150), u_core.u_key1.rdata[15]$_DFF_P_/CLK; 0 of 7627 pins over

The 27 passed checks are ``lock``, ``design``, ``size``, ``structure``,
``placement``, ``antenna``, ``equiv``, ``bench``, ``crossings``,
``parasitics``, ``electrical``, ``grid``, ``corners``, ``coverage``,
``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``gatesim``,
``macros``, ``power``, ``ir``, ``rtl``, ``mutants``, ``lvs``, ``goals`` and
``faults``. The classes that failed in the first full pass are given below
with run 13 and this run.

===========  ====================================  ===============================  ===============================
Class        Run 06                                Run 13                           Run 14
===========  ====================================  ===============================  ===============================
routing      open: 58 bond pins on TopMetal2       open: the same                   open: the same (``tool:`` row)
drc          fail: M2.j, fill windows, Pad.fR      fail: TM1.b, TV2.a, TV2.b (180)  open: the same 180 markers
slack        fail: hold -0.365 ns                  fail: mbist -0.287 ns, egress    open: mbist -0.287 ns, hold
                                                   hold -0.016 ns                   met (+0.066 ns)
clocks       fail: fanout 32, slew 157.6 ps        pass: 141.3 ps (stale row)       pass: 142.0 ps
electrical   fail: up to 1,382 slew pins           pass (stale rows)                pass
idle power   22.47% of full load (missing check)   8.54%                            8.54%
===========  ====================================  ===============================  ===============================

Sign-off's worst slack by mode and corner is given below (ns, setup and
hold; hold includes the egress outputs).

=====  ================  ================  ================
Mode   Slow              Typical           Fast
=====  ================  ================  ================
func   +0.288 / +0.107   +3.388 / +0.100   +3.752 / +0.066
shift  +3.614 / +0.107   +5.712 / +0.100   +6.796 / +0.066
mbist  -0.287 / +0.107   +1.380 / +0.100   +2.302 / +0.066
=====  ================  ================  ================

The worst ``func`` path at the slow corner is one AES round, from
``u_aes.state_q[82]`` to ``u_aes.state_q[116]`` (+0.288 ns); the next is the
enable of a clock gate from the verdict unit (+0.322 ns). The other
figures of the run: power 102.7 mW on the workload at the typical corner
(pads 59.0 mW, clock network 16.0 mW, SRAMs 0.80 mW), static drop 2.38 mV
on VDD (0.198%) and 2.02 mV on VSS (0.169%) fed at the ten core supply
pads, utilization 54.6%, 51,774 placed cells. ``--record`` wrote these
figures to ``runs/signoff.csv``.

3 Project checks
================

``make signoff`` ran the project's own checks on the final database, each
with its planted fault. Their lines are given below.

============================  =====================================================
Check                         Result
============================  =====================================================
``handoff``                   pass: every view read back cleanly, 76 bond-pad
                              openings at the pad list's centres, 5 tables
                              match, manifest of 16 files
``check-floorplan``           pass, pads per side 24/24/14/14, 7,869 scan flops
``check-final-clock-gating``  pass, 7,301 of 7,627 flops behind gates (95.7%)
``check-utilization``         pass, 54.6% (limits 51 to 55%)
``check-spares``              pass, 121 groups, worst 150.1 um against 200 um
``check-tm2``                 pass, closest run 5.000 um against 5 um
``check-current``             pass, worst 28.2% of the DC limit (Metal1, VSS)
``check-scan-shift``          pass, chains of 3,052, 3,051, 1,198 and 326 flops
``check-idle-power``          pass, 8.54% (3.712 of 43.466 mW)
``check-xreset``              pass on the RTL and the final netlist
``check-top-layer``           pass
``check-pad-supplies``        pass
``check-antenna-strict``      pass, 24 markers of the deck and none over 220
``check-handoff-fault``       pass, 3 of 3 planted faults caught
``check-scan-vectors``        pass, every chain with 0 errors
============================  =====================================================

The utilization by kind is that of run 13 but for the egress delay cells:
2,897 hold buffers (1.43% of the core) and 2,660 diodes (0.44%).

4 Release run
=============

``signoff run signoff/aytos.toml --release -j 6`` on the same build
(``build/signoff/release`` of the clone, commit 14a32d9) ended::

    SIGNOFF FAIL aytos (not signed off): 28 passed; failed: routing, drc,
    slack; not applicable: frozen, rebuilt, levels

With ``--release`` no row may be open, so the three open checks of the
whole run fail here. Its figures equal the whole run's, and its ``record``
check passed against ``runs/signoff.csv`` of run 13, within 2%. Release 1.0
is therefore declared as not signed off.

5 Not run
=========

``--record`` rewrote ``runs/signoff.csv`` in the clone while the make was
still running, so the hand-off manifest names commit 14a32d9 "with
uncommitted changes"; that file was the only change, and it is committed
after the run. The per-pad supply current of the integration datasheet was
not made again: ``scripts/pad_current.py`` finds 34.74 of the 36.33 mA of
VSS through the VSS pads on this run's IR data and fails (VDD: 36.30 mA),
and the cause is not yet known. The commits after the release (9f047c2,
9aee506) change the grid stage and the constraints and have not been
built.

The final database with its units coloured, and the static drop of VDD
(left) and VSS (right) from blue (0) to red (2.381 mV), are shown below
(``flow/picture.tcl``; ``scripts/ir_map.py build/signoff/aytos/ir --volts
1.2 --size 240``).

.. image:: 14_units.png

.. image:: 14_ir_drop.png
