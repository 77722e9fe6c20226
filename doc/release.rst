=======================
Aytos-CSE release notes
=======================

1 Release 1.2
=============

Release 1.2 of Aytos-CSE is the chip built by run 17, with its layout
stages from the first ECO stage to the merged GDS at commit 6e954f3 and its
sign-off, hand-off views and project checks at commit 496ba56. It is **not
signed off**. The whole sign-off run on that build gives ``SIGNOFF OPEN``
with one check open under the ``tool:`` row of section 4, and ``signoff run
--release`` on the same build gives ``SIGNOFF FAIL``, since a release run
allows no open row::

    SIGNOFF OPEN aytos (not signed off): 29 passed; open: routing
    SIGNOFF FAIL aytos (not signed off): 30 passed; failed: routing

Every view of the hand-off package was made by ``make`` from committed files
on that build, and none is committed.

The build is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of the repository, started at commit 6e954f3. Its build folder held
run 16's databases from synthesis to detailed routing, whose inputs had not
changed; make ran every stage from ``eco`` on. A second clone ran the same
make from an empty build folder (restarted at 6e954f3 during placement) up
to the merged GDS
and made the same databases and the same GDS, record for record apart from
the dates in its header records. Before
the sign-off run the first clone was brought forward to commit 496ba56,
which changes only files that no layout stage reads (the pending list and
the spare table), and make went on from the stages it had made. The run 17
record gives the details. The release run ran on the same build beside the
sign-off run, with its own output folder. The manifest names commit 496ba56
"with uncommitted changes", since ``--record`` had rewritten
``runs/signoff.csv`` in the clone by then; the rewritten file is committed
after the run.

Run 18 carried the second clone on at commit 407d331, with every layout
stage's content stamp unchanged, through its own sign-off run, hand-off
views and project checks. Its sign-off report equals run 17's in every
check, item and figure, its release run gives the same verdict, and its
hand-off files equal this release's apart from the dates in the GDS, the
SPEF files and the read-back log. Its manifest names commit 407d331 with no
uncommitted change. The run 18 record gives the comparison.

Release 1.1 was run 16 and release 1.0 was run 14 (section 5).

2 Contents
==========

``make handoff`` writes the package into the build's ``handoff`` folder.
The files of the release are listed below with their sizes. The package's
``manifest.txt`` also gives the stage, the commit and the sha256 of each.

================================  ==============
File                              Bytes
================================  ==============
``aytos.gds``                     197,939,610
``aytos.lef``                     23,745
``aytos.v``                       11,739,728
``aytos_pg.v``                    16,639,090
``aytos_slow_1p08V_125C.lib``     44,746
``aytos_typ_1p20V_25C.lib``       44,693
``aytos_fast_1p32V_m40C.lib``     44,692
``aytos_slow_1p08V_125C.spef``    60,054,241
``aytos_typ_1p20V_25C.spef``      60,054,238
``aytos_fast_1p32V_m40C.spef``    60,054,241
``aytos_func.sdc``                18,659
``aytos_shift.sdc``               17,581
``aytos_mbist.sdc``               18,663
``aytos_scan_chains.txt``         300,995
``aytos_scan_vectors.txt``        107,035
``readback.log``                  7,875
``manifest.txt``                  2,621
================================  ==============

The views and their read-back are described in the Aytos-CSE integration
datasheet, section 7, and the scan and BIST procedures in the Aytos-CSE test
datasheet.

3 Figures
=========

The main figures of the release build are given below, each from run 17.

======================================  ====================================
Figure                                  Run 17
======================================  ====================================
Worst setup slack, ``func``, slow       +0.287 ns
Worst setup slack, ``shift``, slow      +3.775 ns
Worst setup slack, ``mbist``, slow      +0.267 ns
Worst hold slack, every mode            +0.068 ns (fast corner)
Worst output hold, egress               +0.137 ns (fast corner)
Clock-pin slew, typical corner          111.92 ps
Die                                     2,580 x 2,606 um, 6,723,480 um\ :sup:`2`
Core                                    1,819.20 x 1,818.18 um
Utilization                             54.6%
Cells at synthesis                      30,974
Power, workload, typical corner         103.2 mW, of which pads 59.0 mW
Idle over full load, standard cells     8.84% (3.885 of 43.973 mW)
Static IR drop, VDD and VSS             0.250% and 0.170%
Supply current density, worst           29.7% of the DC limit
Spare groups, worst distance            121 groups, 150.1 um
Scan chains                             3,052, 3,051, 1,198 and 326 flops
Memory BIST                             passes on all eight SRAMs on the
                                        final netlist
DRC markers, kit's decks                0
LVS                                     25 of 25 items
======================================  ====================================

4 Open items and known limitations
==================================

Sign-off's open row on the release build is the following.

=============================  ==============================================================
Row                            Figure and cause
=============================  ==============================================================
``aytos:routing:top_layer``    ``tool:`` row. Sign-off counts the 58 signal pads' TopMetal2
                               bond pins against Metal5; no signal or clock wire or via lies
                               above Metal5, and ``make check-top-layer`` stands in and
                               passes.
=============================  ==============================================================

Every project check of the release build passes, each catching its
planted fault (``check-utilization`` at 54.6% against 51 to 55%).

The items below were not checked or are known limitations.

* No ATPG pattern set exists. The scan chains are shown intact by a shift
  simulation and by the chain-integrity vectors on the final netlist.
* The SRAM macros are black boxes to LVS and to the IR analysis, which sees
  them through their Liberty power tables and LEF abstracts, so their share
  of the drop is an estimate.
* The IOVDD and IOVSS pads carry no current in the IR analysis, since the
  pad Liberty does not divide the pads' power between the supplies.
* The Liberty views of the package model the ``func`` mode only, and are
  written from the kit's standard-cell Liberty, which reads timing worse
  than the older copy that sign-off reads: the read-back of the views gives
  ``func`` setup +0.067 ns at the slow corner and hold +0.050 ns at the fast
  corner where sign-off reads +0.287 ns and +0.068 ns.
* The root-gate check judges the RTL only. On the final layout the
  idle-power check is what would show a root gate kept open.

5 Earlier releases
==================

Release 1.1 was run 16 (layout stages at commit f82a857, sign-off at
73c4daa), also not signed off: its sign-off run gave ``SIGNOFF OPEN`` with
the same ``tool:`` row and one slew miss, 0.623 ns against 0.5952 ns at
``u_fresh``'s BIST address bit 0, and ``check-utilization`` read 55.1%
against 55%. Both came from ECO steps that judged on the router's estimates
(978 hold buffers that sign-off's parasitics did not ask for, and a reroute
after the last step that judged slew); run 17 reads sign-off's parasitics
again after each global routing and judges slew again in ``eco_fix``. The
figures of release 1.1 are in the run 16 record.

Release 1.0 was run 14 at commit 14a32d9, also not signed off: its sign-off
run gave ``SIGNOFF OPEN`` with 180 DRC markers where VSS pad straps met the
core rings, BIST-mode setup at -0.287 ns from ``scan_in[2]`` and the same
``tool:`` row. The pad-strap vias (commit 9f047c2) and the BIST-mode budget
of ``scan_in[2]`` (commit 9aee506) closed the first two in run 15, whose
ECO clock step left four hold misses of up to 0.054 ns; the final hold
stage ``eco_fix`` closed those in run 16. Run 15 was not a release. The
figures of release 1.0 are in the run 14 record.
