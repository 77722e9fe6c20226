=======================
Aytos-CSE release notes
=======================

1 Release 1.5
=============

Release 1.5 of Aytos-CSE is a new layout of the mended RTL. It is **not
signed off**: one ``make signoff`` from a clean checkout at commit 45af03a
and an empty build folder (run 27) built the layout from synthesis to the
merged GDS and judged it, and a second ``make signoff`` in the same clone
at commit 900c288, which commits the layout's generated tables and
recorded figures and built no stage again, judged it once more and made
its hand-off package::

    SIGNOFF PASS aytos: 30 passed
    SIGNOFF PASS aytos: 30 passed   (--release)

The hand-off read back (``HANDOFF PASS``, ``TABLES PASS``) and every
project check passed and caught its planted faults except
``check-utilization``: the layout is at 55.03% against the project's band
of 51 to 55% round the specification's 53% (section 4), so ``make
signoff`` ends with status 1, and ``signoff/pending`` lists the miss under
``check-utilization``.

What is new against release 1.4:

- Two mends in ``rtl/`` (commit eeccf9f). A protect frame rejected before
  it reserved a freshness value (DISABLED, NOKEY, SERVICE or FRESH) shows
  its received W4 and W5 on egress, and one rejected after its reservation
  (LENGTH or FORMAT) shows the reserved value (interface specification,
  section 3.4). A port reset no longer touches memory BIST: the BIST side
  of the frame buffer wrappers and the ``core_clk`` branch of their port-B
  clock multiplexer are on the core reset (section 10.1), so BIST passes on
  good memories with ``port_rst_n`` pulsed while it runs. The reference
  model carries the same rules, and the bench checks both.
- ``rtl/`` and ``tb/`` hold release 1.4's layout revision field and bench
  expectation folded in, and the flow builds the layout from ``rtl/`` as it
  stands and judges it with ``signoff/aytos.toml`` alone. The layout
  revision field still reads 1 (section 4).
- A new layout: every stage from synthesis on was run again, with each
  signal port's pin on its pad pin's Metal5 rectangle from the floorplan
  on. Die, pad ring, pad places and core outline are release 1.4's; the
  placement, clock trees, routing and spare-cell places are new, so the
  spare and scan-chain tables of the integration and test datasheets are
  this layout's.
- The crossing check judges the ``rx_clk`` datapath reset in ``mbist``:
  the mode's static entries list only the egress read request and address
  and the port-B read data, and ``crossings`` passes 15 of 15.

Every view of the hand-off package was made by ``make`` from committed
files on that build, and none is committed. The run record commits the
package's manifest, which also lists every stage database by sha256
(``runs/27_manifest.txt``).

2 Contents
==========

``make handoff`` writes the package into the build's ``handoff`` folder.
The files of the release are listed below with their sizes, from run 27's
second invocation. The package's ``manifest.txt`` also gives the stage
(``eco_fix``), the commit (900c288) and the sha256 of each, and the sha256
of every stage database. The abstract LEF's signal pins are on Metal5, and
its read-back fails on a signal pin above Metal5.

================================  ==============
File                              Bytes
================================  ==============
``aytos.gds``                     198,364,162
``aytos.lef``                     23,571
``aytos.v``                       11,789,041
``aytos_pg.v``                    16,692,333
``aytos_slow_1p08V_125C.lib``     44,724
``aytos_typ_1p20V_25C.lib``       44,687
``aytos_fast_1p32V_m40C.lib``     44,690
``aytos_slow_1p08V_125C.spef``    60,569,188
``aytos_typ_1p20V_25C.spef``      60,569,185
``aytos_fast_1p32V_m40C.spef``    60,569,188
``aytos_func.sdc``                18,586
``aytos_shift.sdc``               17,581
``aytos_mbist.sdc``               18,590
``aytos_scan_chains.txt``         300,931
``aytos_scan_vectors.txt``        107,003
``readback.log``                  7,922
``manifest.txt``                  4,058
================================  ==============

The views and their read-back are described in the Aytos-CSE integration
datasheet, section 7, and the scan and BIST procedures in the Aytos-CSE test
datasheet.

3 Figures
=========

The main figures of the release build are given below, each from run 27
(``signoff/aytos.toml``; the two invocations gave the same figures).

======================================  ====================================
Figure                                  Run 27
======================================  ====================================
Worst setup slack, ``func``, slow       +0.334 ns
Worst setup slack, ``shift``, slow      +3.364 ns
Worst setup slack, ``mbist``, slow      +0.277 ns
Worst hold slack, every mode            +0.066 ns (fast corner)
Worst output hold, egress               +0.083 ns (fast corner)
Clock-pin slew, typical corner          91.28 ps
Die                                     2,580 x 2,606 um, 6,723,480 um\ :sup:`2`
Core                                    1,819.20 x 1,818.18 um
Utilization                             55.03% (limit 55%, missed)
Cells at synthesis                      30,750 (sign-off ``synth_cells``
                                        30,724)
Power, workload, typical corner         104.3 mW, of which pads 59.0 mW
Idle over full load, standard cells     8.90% (4.010 of 45.081 mW)
Static IR drop, VDD and VSS             0.200% and 0.185%
Supply current density, worst           23.5% of the DC limit
Spare groups, worst distance            121 groups, 148.9 um
Scan chains                             3,051, 3,051, 1,198 and 326 flops
Memory BIST                             passes on all eight SRAMs on the
                                        final netlist, also through a port
                                        reset
DRC markers, kit's decks                0
LVS                                     25 of 25 items
======================================  ====================================

4 Open items and known limitations
==================================

``signoff/pending`` has one row, ``check-utilization``, for the first item
below; sign-off itself has no open item.

* **Utilization is 55.03%**, 0.03 points over the project's upper limit
  and 2.0 points over the specification's 53%. The floorplan sized a
  square core from the synthesised cell area with a growth of 1.55; this
  layout grew 1.657 times (1,021,594 um\ :sup:`2` of standard cells), with
  more clock-tree and hold cells than release 1.4's layout on the same
  core. The floorplan of a later commit (cdc269a) takes a growth of 1.63,
  a core of 1,844.64 um square within the die goal; a layout of it (run
  30) reads 53.0% and is not yet judged by sign-off. The layout is not
  padded or cut to meet the figure.
* The layout revision field of the status word reads 1, as on releases
  1.3 and 1.4, so software cannot tell a release 1.5 part from those by it.
* A rebuild from the same commit gives the same placement and global route
  but another detailed route (run 28), since the order of two buffers in
  the placement database differs from run to run. The manifest of run 27
  holds every stage database of the release by sha256.
* No ATPG pattern set exists. The scan chains are shown intact by a shift
  simulation and by the chain-integrity vectors on the final netlist.
* The SRAM macros are black boxes to LVS and to the IR analysis, which sees
  them through their Liberty power tables and LEF abstracts, so their share
  of the drop is an estimate.
* The IOVDD and IOVSS pads carry no current in the IR analysis, since the
  pad Liberty does not divide the pads' power between the supplies.
* The Liberty views of the package model the ``func`` mode only, and are
  written from the kit's standard-cell Liberty, which reads timing worse
  than the older copy that sign-off reads: the hand-off's read-back of the
  netlist, SPEF and SDC gives ``func`` setup +0.114 ns at the slow corner
  and hold +0.050 ns at the fast corner where sign-off reads +0.334 ns and
  +0.066 ns (run 27).
* The root-gate check judges the RTL only. On the final layout the
  idle-power check is what would show a root gate kept open.
* The inputs of the 25 ``sg13g2_IOPadOut30mA`` output pads are unchecked
  for antennas. Sign-off's ``antenna`` check notes that it did not check
  them, for want of ``ANTENNAGATEAREA`` in the pad LEF, and the strict
  antenna check on the merged GDS does not see them either. Their lengths
  on this layout were not measured, and no diode was added for them.
* The placement stage means to keep the 860 buffers that it puts at key
  SRAM pins from later repair by ``set_dont_touch``, which finds no cell,
  since ``insert_buffer`` appends a number to each name. All 860 are still
  ``sg13g2_buf_4`` in run 27's final layout.
* Eight mutants survive the bench (sign-off ``mutants``: 26 of 30 and 16 of
  20, above the limits of 85% and 70%); the README lists them.

5 Earlier releases
==================

Release 1.4 was run 26 (commit 0a162b9): release 1.2's layout with one
metal-only change in the project's ECO form (``eco/``,
``signoff/aytos_eco.toml``), which set the layout revision field to 1 and
moved the 58 signal port pins from TopMetal2 to Metal5 with no mask
change. It was signed off (``SIGNOFF PASS aytos_eco``, 31 passed, and 32
with ``--release``), with utilization 54.6%, ``func`` setup +0.287 ns and
hold +0.068 ns. Its RTL had the two faults that release 1.5 mends. The
ECO scripts and patches run with the Makefile of commit 51c68ca. The
figures of release 1.4 are in the run 26 record.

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
