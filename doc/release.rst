=======================
Aytos-CSE release notes
=======================

1 Release 1.4
=============

Release 1.4 of Aytos-CSE is release 1.3's silicon with its port pins on
Metal5, with the change kept in the project's ECO form. It is **signed off
and declared**: one ``make signoff`` from an empty build folder in run 26
(commit 0a162b9) built it, judged it and made its hand-off package, and
passed from end to end::

    SIGNOFF PASS aytos_eco: 31 passed
    SIGNOFF PASS aytos_eco: 32 passed   (--release)

Run 25 (commit 7ccf03e) gave the same verdicts and the same databases, but
make built the GDS again after sign-off had judged it, and the hand-off
failed its own check; commit 4f9601c fixed the stage stamps that let it,
and run 26 is the clean build at the fixed commit.

It is release 1.2's layout with one metal-only change, as release 1.3 was.
The layout revision field of the ring status word (bits 19:16) reads 1, as
on release 1.3 parts, where release 1.2 parts read 0 (interface
specification, section 7.3). No drawn shape differs from release 1.3's, so
the field keeps release 1.3's value. What is new is the form of the change
and the layer of the port pins:

- The frozen design is release 1.2's: ``rtl/``, ``tb/``, the constraints
  and ``flow/synth.tcl`` are release 1.2's text, and make rebuilds release
  1.2's layout from them, held at every stage to release 1.2's files by
  sha256. The RTL change (``eco/rtl.patch``) and the bench's expectation of
  it (``eco/bench.patch``) are applied by make to a copy under the build
  folder, which the change's synthesis, bench, coverage, mutants and
  sign-off read.
- The change is the stage ``eco_metal`` (``flow/eco_metal.tcl``) on release
  1.2's ``eco_fix`` database. It takes a NOR gate and an inverter of the
  spare group ``spare_7_6``, 103.3 um from the status register, moves the
  register's D input to them, routes seven nets again on Metal1 to Metal4
  and removes one. It then puts each of the 58 signal ports' pins on its
  pad pin's Metal5 rectangle, at the same place as the TopMetal2 rectangle
  that the pin had. No cell is added, removed, moved or resized.
- The change has its own sign-off configuration, ``signoff/aytos_eco.toml``,
  with the same limits, a ``[frozen]`` table against release 1.2's
  ``eco_fix`` database and its own goals. ``frozen`` reports
  ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
  nets_rerouted=8``, with the base layers, placement, ports, pin order,
  outline, clock tree and the layers from TopVia1 up unchanged, and the 58
  port pins excepted by port name, each the same rectangle on Metal5.

The merged GDS differs from release 1.3's only in the ports' own shapes in
the top cell: each pin's drawn box, pin box and label, moved unchanged from
TopMetal2 to Metal5 (348 shapes). The pad cells draw the same rectangle on
both layers, so the merged drawing round every pin is the same (16,240.0
um\ :sup:`2` on each layer in both files): no mask changes, and the package
team's bond openings and pad positions are release 1.3's
(``make eco-gds-compare``, runs 25 and 26 records).

Release 1.2's layout, judged by ``signoff/aytos.toml`` in the same run,
stays ``SIGNOFF OPEN`` on its one listed row, its port pins on TopMetal2
(section 4).

Every view of the hand-off package was made by ``make`` from committed
files on that build, and none is committed. The run record commits the
package's manifest, which also lists every stage database by sha256
(``runs/26_manifest.txt``).

Release 1.3 was runs 19 and 23, release 1.2 was run 17, with run 18 the
same build from an empty folder, release 1.1 was run 16 and release 1.0 was
run 14 (section 5).

2 Contents
==========

``make handoff`` writes the package into the build's ``handoff`` folder.
The files of the release are listed below with their sizes. The package's
``manifest.txt`` also gives the stage (``eco_metal``), the commit and the
sha256 of each, and the sha256 of every stage database; the run record
commits it as ``runs/26_manifest.txt``. The SDC files and the scan tables
are release 1.2's byte for byte. The abstract LEF differs from release
1.3's only in the layer of the 58 signal pins (Metal5), and its read-back
fails on a signal pin above Metal5.

================================  ==============
File                              Bytes
================================  ==============
``aytos.gds``                     197,941,444
``aytos.lef``                     23,571
``aytos.v``                       11,739,838
``aytos_pg.v``                    16,639,200
``aytos_slow_1p08V_125C.lib``     44,746
``aytos_typ_1p20V_25C.lib``       44,693
``aytos_fast_1p32V_m40C.lib``     44,692
``aytos_slow_1p08V_125C.spef``    60,056,309
``aytos_typ_1p20V_25C.spef``      60,056,306
``aytos_fast_1p32V_m40C.spef``    60,056,309
``aytos_func.sdc``                18,659
``aytos_shift.sdc``               17,581
``aytos_mbist.sdc``               18,663
``aytos_scan_chains.txt``         300,995
``aytos_scan_vectors.txt``        107,035
``readback.log``                  7,922
``manifest.txt``                  4,429
================================  ==============

The views and their read-back are described in the Aytos-CSE integration
datasheet, section 7, and the scan and BIST procedures in the Aytos-CSE test
datasheet.

3 Figures
=========

The main figures of the release build are given below, each from run 26
(the change's sign-off, ``signoff/aytos_eco.toml``). They equal release
1.3's (runs 19 and 23) and release 1.2's (run 17) to the digits given,
except where the table says otherwise.

======================================  ====================================
Figure                                  Run 26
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

Release 1.4's sign-off has no open row, and ``signoff/pending`` has no
row for ``aytos_eco``. The one row of ``signoff/pending`` is release 1.2's
layout's, which ``signoff/aytos.toml`` judges in the same run:

=============================  ==============================================================
Row                            Figure and cause
=============================  ==============================================================
``aytos:routing:top_layer``    Release 1.2's layout (``eco_fix``) has its 58 signal port pins
                               on TopMetal2, the top layer of each pad's pad pin, against the
                               specification's signal routing on Metal1 to Metal5. No signal
                               or clock wire or via lies above Metal5. Release 1.3 has the
                               same pins. Release 1.4 puts them on Metal5 and meets the limit.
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
  the same in every run: two clean builds (runs 20 and 21) made one in
  which four buffers and their nets had other object ids, and their
  detailed routing would then have differed from release 1.2's. Make holds
  every base stage to release 1.2's files by sha256 and runs the placement
  stage again until it matches (runs 20 to 22 record). Runs 23, 25 and 26, each
  a clean ``make signoff`` through sign-off, hand-off and the project
  checks, matched at every base stage, placement at its first try in runs 25
  and 26.
* The placement stage means to keep the 860 buffers that it puts at key
  SRAM pins from later repair by ``set_dont_touch``, which finds no cell,
  since ``insert_buffer`` appends a number to each name. All 860 are still
  ``sg13g2_buf_4`` at their places in the final layout, whose base is
  release 1.2's by sha256. A fix changes the placement stage and so the
  base.
* Eight mutants survive the bench (sign-off ``mutants``: 26 of 30 and 16 of
  20, above the limits of 85% and 70%); the README lists them.

5 Earlier releases
==================

Release 1.3 was run 19 (commit a34f7cc), built again from an empty build
folder by run 23 (commit 6562e27), whose layout, GDS (apart from dates),
sign-off report and hand-off files equal run 19's. It had release 1.4's
silicon, with its port pins on TopMetal2, the RTL change in ``rtl/`` and
the change judged by release 1.2's configuration. It was not signed off:
``SIGNOFF OPEN aytos (not signed off): 30 passed; open: routing`` and, with
``--release``, ``SIGNOFF FAIL aytos (not signed off): 31 passed; failed:
routing``, on the port pins that release 1.4 moves. The figures of release
1.3 are in the run 19 record.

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
