=======================
Aytos-CSE release notes
=======================

Release 1.4, release 1.2's layout with the layout revision field at 1 and
the signal port pins on Metal5, made in the project's ECO form, is in
preparation: it has been tried on run 23's build (run 24 record) and is not
declared until a clean build of it is signed off.

1 Release 1.3
=============

Release 1.3 of Aytos-CSE is release 1.2's layout with one metal-only
change: the layout revision field of the ring status word (bits 19:16) reads
1, where release 1.2 parts read 0 (interface specification, section 7.3).
It is built by run 19, and built again from an empty build folder by one
``make signoff`` in run 23 (commit 6562e27), whose layout, GDS (apart from
dates), sign-off report and hand-off files equal run 19's. It is **not
signed off**, for the same single
``tool:`` row as release 1.2 (section 4)::

    SIGNOFF OPEN aytos (not signed off): 30 passed; open: routing
    SIGNOFF FAIL aytos (not signed off): 31 passed; failed: routing

The base is release 1.2's layout, made again by make from the current
commit: the base synthesis holds the field at 0 and gives release 1.2's
netlist byte for byte, and every layout database from synthesis to
``eco_fix`` equals release 1.2's by md5, in a build from an empty folder
and in run 18's build (run 19 record, section 1). The change is the stage
``eco_metal`` (``flow/eco_metal.tcl``). It takes a NOR gate and an inverter
of the spare group ``spare_7_6``, 103.3 um from the status register, and
moves the register's D input to them. It routes seven nets again, on
Metal1 to Metal4, and removes one net. No cell is added, removed, moved or
resized.

The layers that changed are Metal1 to Metal4 and Via1 to Via3, in the
wires of those eight nets, and the metal fill that the GDS stage draws on
those layers round them. Sign-off's ``frozen`` check compares the layout
with release 1.2's ``eco_fix`` database and reports ``cells_added=0
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8``, with no
change to the base layers (the cells and their places, fillers and decaps
included), placement, ports, pins, pin order, outline, clock tree or the
layers from TopVia1 up, which carry the supply grid and the bond pads. The
GDS stage draws the Activ and GatPoly fill from the cell outlines and base
layers alone, so that fill is release 1.2's by construction; no comparison
of the GDS by layer was made.

Every view of the hand-off package was made by ``make`` from committed
files on that build, and none is committed. The run record commits the
package's manifest, which also lists every stage database by sha256
(``runs/19_manifest.txt``).

Release 1.2 was run 17, with run 18 the same build from an empty folder,
release 1.1 was run 16 and release 1.0 was run 14 (section 5).

2 Contents
==========

``make handoff`` writes the package into the build's ``handoff`` folder.
The files of the release are listed below with their sizes. The package's
``manifest.txt`` also gives the stage (``eco_metal``), the commit and the
sha256 of each, and the sha256 of every stage database; the run record
commits it as ``runs/19_manifest.txt``. The abstract LEF, the SDC files and
the scan tables are release 1.2's byte for byte.

================================  ==============
File                              Bytes
================================  ==============
``aytos.gds``                     197,941,444
``aytos.lef``                     23,745
``aytos.v``                       11,739,838
``aytos_pg.v``                    16,639,200
``aytos_slow_1p08V_125C.lib``     44,746
``aytos_typ_1p20V_25C.lib``       44,693
``aytos_fast_1p32V_m40C.lib``     44,692
``aytos_slow_1p08V_125C.spef``    60,056,308
``aytos_typ_1p20V_25C.spef``      60,056,305
``aytos_fast_1p32V_m40C.spef``    60,056,308
``aytos_func.sdc``                18,659
``aytos_shift.sdc``               17,581
``aytos_mbist.sdc``               18,663
``aytos_scan_chains.txt``         300,995
``aytos_scan_vectors.txt``        107,035
``readback.log``                  7,875
``manifest.txt``                  4,438
================================  ==============

The views and their read-back are described in the Aytos-CSE integration
datasheet, section 7, and the scan and BIST procedures in the Aytos-CSE test
datasheet.

3 Figures
=========

The main figures of the release build are given below, each from run 19.
They equal release 1.2's (run 17) to the digits given.

======================================  ====================================
Figure                                  Run 19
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
Cells at synthesis                      30,974 (base), 30,749 (``resynth``)
Metal-only change (``frozen``)          0 cells added, removed, resized or
                                        moved; 8 nets routed again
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
``aytos:routing:top_layer``    Sign-off counts the 58 signal pads' TopMetal2 bond pins against
                               Metal5; no signal or clock wire or via lies above Metal5, and
                               ``make check-top-layer`` stood in and passed. The row was
                               listed as a ``tool:`` row, which it is not: sign-off counts
                               ports by its documented rule, and release 1.4 puts the pins
                               on Metal5.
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
* The inputs of the 25 ``sg13g2_IOPadOut30mA`` output pads are unchecked
  for antennas. Sign-off's ``antenna`` check notes that it did not check
  them, for want of ``ANTENNAGATEAREA`` in the pad LEF, and the strict
  antenna check on the merged GDS does not see them either: a Metal2 plate
  of 74,200 um\ :sup:`2` drawn onto ``c2p`` of a bare pad from the kit's
  GDS gives no marker, where a 600 um wire on an SRAM input is caught. The
  nets run from 61 to 1,776 um on Metal2 to Metal5 (the forwarded
  ``tx_clk`` is the longest). A diode on them would be a base-layer change.
* The base is made again by make, but the tool's placement database is not
  the same in every run: two later clean builds (runs 20 and 21) made one
  in which four buffers and their nets had other object ids, and their
  detailed routing would then have differed from release 1.2's. Make now
  holds every base stage to release 1.2's files by sha256 and runs the
  placement stage again until it matches (runs 20 to 22 record). Run 23, a
  clean ``make signoff`` through sign-off, hand-off and the project checks,
  matched at every base stage, placement at its first try.

5 Earlier releases
==================

Release 1.2 was run 17 (layout stages from ``eco`` on at commit 6e954f3,
sign-off at 496ba56), also not signed off, with the same ``tool:`` row as
its only open item; run 18 made the same build from an empty folder.
Release 1.3 keeps its layout apart from the metal-only change, and the
figures of section 3 are the same to the digits given, except where the
table says otherwise. The release 1.2 figures are in the run 17 record.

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
