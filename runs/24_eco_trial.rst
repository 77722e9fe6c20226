======================================================================
Run 24: trial of release 1.4 (ECO form, port pins on Metal5) on run 23
======================================================================

Run 24 tries the metal-only change of release 1.4 on an existing build
before a clean build is made of it. Release 1.4 is release 1.2's layout
with two changes in metal: the layout revision field (status bits 19:16)
reads 1, as in release 1.3, and each signal port's pin lies on its pad
pin's Metal5 rectangle instead of its TopMetal2 rectangle. The change is
kept in the project's ECO form: ``rtl/``, ``tb/`` and ``flow/synth.tcl`` are
release 1.2's text again, the RTL and bench change is ``eco/rtl.patch`` and
``eco/bench.patch``, applied by ``make eco-src`` to a copy under the build
folder, and the change has its own sign-off configuration,
``signoff/aytos_eco.toml``. ``signoff/aytos.toml`` judges release 1.2's
layout.

The build folder is a copy of run 23's (release 1.3's clean build, whose
base stages are release 1.2's by sha256) without its sign-off, hand-off,
GDS and ``eco_metal`` folders, in a new folder with a copy of the
repository and the locked limits beside it. Commits: ca0ee30 for the
change's stage and the first sign-off runs, b6e06e4 and c7f7e3c for the
second part (section 5). This is a trial, not the clean build that release
1.4 needs: the base stages were not built again, apart from synthesis.

1 The base
==========

The synthesis stage ran again, since ``flow/synth.tcl`` is release 1.2's
text again and its content stamp changed. It gave release 1.2's netlist
(``BASE MATCH``, sha256 ``b461e29e...``), and every later base stage's
content stamp was unchanged, so make left them as run 23 built them.

Every base stage script (``flow/floorplan.tcl`` to ``flow/eco_hold.tcl``,
``flow/common.tcl``, ``flow/routing.tcl``, the constraints) is release 1.2's
text (commit f9dad2f). The differences that remain are in the Makefile
and change no database: each base stage checks its output against release
1.2's by sha256 (``flow/base_check.sh``, ``flow/release_base.sha256``),
the placement stage runs again up to ``PLACE_TRIES`` times until it
matches, since the tool does not give the same database in every run (runs
20 to 22 record), and the floorplan stage reads the synthesis netlist as an
order-only input whose content its stamp holds, so that a synthesis run
again with the same netlist leaves the layout stages as they are. The
base's ECO stages take sign-off's parasitics through
``signoff/aytos.toml``, whose corners and files now come from
``signoff/aytos.common.toml``; the extraction reads the same database,
corners and rules.

2 The change's stage
====================

``eco_metal`` ran from 15:45 to 16:10 UTC (1,469 s) at eight threads, in
two routing rounds as in run 19: the first routed the six changed nets and
left six router markers where ``_04028_``'s old wire crossed a new pin
(723 s), the second routed that net with them and left none (734 s). The
assembly then moved the 58 signal port pins (``changes.txt``)::

    port terminals moved to their pad pin's Metal5 rectangle: 58
      core_clk         TopMetal2  -> Metal5 1186.000 2463.000 1256.000 2466.000 (u_pad_core_clk/pad)
      ...
      tx_valid         TopMetal2  -> Metal5 2437.000 1964.000 2440.000 2034.000 (u_pad_tx_valid/pad)

Each pin is the pad master's Metal5 pin rectangle placed by the pad's
origin and orientation, and the stage checked that the old pin was the same
rectangle on TopMetal2. The netlist (sha256 ``ce9d2853...``) equals run 19's.
The DEF differs from run 19's in 58 lines only, each ``+ LAYER TopMetal2``
of a signal port's pin, now ``+ LAYER Metal5``; the database differs
accordingly (``f661ccc5...`` against run 19's ``2094e062...``).

3 The merged GDS
================

The GDS stage ended at 16:35 UTC (1,174 s). Read against run 19's GDS:

- ``scripts/gds_compare.py`` (record by record): 17,136,478 records, 533
  date records and 1,472,528 other records differ. The file has the same
  size; the writer emits shapes layer by layer, so once the pins leave
  TopMetal2 every later record is paired with another shape, and this
  comparison cannot tell moved shapes from changed ones.
- ``scripts/gds_shapes_compare.py`` (shape by shape, ``make
  eco-gds-compare``), 532 cells in each file::

      aytos 134/0: 58 shapes only in the first (merged drawing judged below)
      aytos 134/2: 58 shapes only in the first (allowed)
      aytos 134/25: 58 shapes only in the first (allowed)
      aytos 67/0: 58 shapes only in the second (merged drawing judged below)
      aytos 67/2: 58 shapes only in the second (allowed)
      aytos 67/25: 58 shapes only in the second (allowed)
      MERGED 134/0: 58 areas round the differing shapes, drawn area 16240.0 um2 in the first and 16240.0 um2 in the second, 0.000 um2 differs
      MERGED 67/0: 58 areas round the differing shapes, drawn area 16240.0 um2 in the first and 16240.0 um2 in the second, 0.000 um2 differs
      MOVED 134/0 to 67/0 in aytos: 58 shapes, each the same on both layers
      MOVED 134/2 to 67/2 in aytos: 58 shapes, each the same on both layers
      MOVED 134/25 to 67/25 in aytos: 58 shapes, each the same on both layers
      348 shapes differ, 0 of them on layers not allowed; 0 cell, instance or layer differences
      GDS SHAPES COMPARE PASS

The only shapes that differ are the ports' own shapes in the top cell:
each pin's drawn box, its pin box and its label, moved unchanged from
TopMetal2 to Metal5. The DEF reader draws a pin on the drawing layer too
(the kit's map gives PIN to both purposes), but the pad cell draws the same
rectangle on both layers, so the merged drawing of TopMetal2 and Metal5 is
the same round every pin: no mask changes. The comparison's fault case
(``make check-gds-shapes-fault``) fails a label that names another port,
a Metal1 box moved by 1 nm and a port box drawn 1 um off its pad.

4 Sign-off, first runs
======================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ca0ee30 ran release
1.2's run from 16:16 UTC beside the change's stage and GDS, then the
change's run and its release run from 16:35, four threads each.

Release 1.2 (``signoff/aytos.toml``, ``eco_fix`` with its own GDS), ended
17:08::

    SIGNOFF OPEN aytos (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The open row is the listed one: ``top_layer``, 58 nets above Metal5, each a
signal port on TopMetal2. Its figures are release 1.2's: ``func`` setup
+0.287 ns and ``mbist`` +0.267 ns at the slow corner, hold +0.068 ns at the
fast corner, clock slew 111.9 ps, DRC 0, IR drop 0.250%, utilization
54.6%, mutants 86.7% and 80%.

The change (``signoff/aytos_eco.toml``), ended 17:29::

    SIGNOFF FAIL aytos_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, record

Every other check passed: ``routing`` 6 of 6 (``top_layer`` among them),
``drc`` 3 of 3, ``lvs`` 25 of 25, ``antenna``, ``equiv`` 6 of 6 and
``rtl`` 6 of 6 against the patched copy, ``gatesim`` 18 of 18, ``bench``,
``coverage``, ``mutants``, ``goals`` 7 of 7 and ``faults`` 2 of 2.
``frozen`` failed one item, as the configuration then had no exception for
the pins::

    fail pins: 58 changes: core_clk (was TopMetal2 1186.0 2463.0 1256.0 2466.0, is Metal5 1186.0 2463.0 1256.0 2466.0), ... and 53 more

Each change is a port's pin, named by the port, with the same rectangle
on another layer. The configuration's ``except`` now names the 58 signal
ports (22 entries, buses by pattern), with the reason. ``signoff run
signoff/aytos_eco.toml --only frozen,goals`` on the same build then gave
``PASS frozen 12 of 12 items`` (``note: pins: frozen.except allows 58
changes``) and the five goals of the change passed (``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted``
8). The ports, pin order, placement, base layers, outline, clock tree and
the layers from TopVia1 up did not change.

The release run was killed by the kernel at 16:46 (status 137, out of
memory, a sign-off process at 8.7 GB): three sign-off runs at once do not
fit in the machine's 47 GB. ``make signoff`` now runs the release run only
after release 1.2's, so that no more than two runs share the memory.

The change's fault cases both caught their fault. ``unpatched_rtl`` (the
copy made with ``eco/bench.patch`` alone) failed the bench::

    caught by bench:run/test=workload: BENCH FAIL after 25 errors, after: ERROR at 11788.100 ns:
    ring status word a5c300000000000000000000000020000000 reads layout revision 0, expected 1

Two project checks missed. The hand-off stopped in ``scripts/pad_table.tcl``,
whose new port pin column ran a layer name as a command, and
``check-idle-power`` ran the final netlist with release 1.2's bench, which
fails on the status word of the change (``lacks its marker or has stray
bits``). Both are fixed (b6e06e4): the idle-power runs read the change's
copy of the RTL and bench.

5 Second part
=============

At b6e06e4 the change's two runs ran again side by side, four threads
each, on the same build (``make eco-src`` found the copy up to date).

The change, with ``--record``, 18:28 to 19:20 UTC::

    SIGNOFF PASS aytos_eco: 31 passed; not applicable: rebuilt, levels, record

``frozen`` 12 of 12 (``note: pins: frozen.except allows 58 changes``) with
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=8``; ``goals`` 7 of 7; ``routing`` 6 of 6 with ``top_layer``
(TopMetal1 and TopMetal2 carry 0 um of signal wire); ``drc`` 3 of 3 with 0
markers; ``lvs`` 25 of 25; ``antenna``; ``equiv`` 6 of 6 and ``rtl`` 6 of 6
against the patched copy; ``gatesim`` 18 of 18; ``faults`` 2 of 2. The
figures are release 1.3's: ``func`` setup +0.287 ns and ``mbist`` +0.267 ns
(slow), ``shift`` +3.775 ns, hold +0.068 ns (fast), clock slew 111.9 ps, IR
drop 0.250% (3.00 mV), utilization 54.6%, lines 99.895% and branches
99.642%, mutants 86.7% (26 of 30) and 80% (16 of 20), the same eight
survivors as before, 30,749 cells in the patched RTL's synthesis (30,688
logic cells), wire 4,125,047 um. The run wrote the 18 rows of
``aytos_eco`` in ``runs/signoff.csv``.

The release run beside it ended at 19:00 with ``SIGNOFF FAIL aytos_eco (not
signed off): 31 passed; failed: record`` (``runs/signoff.csv has no row for
aytos_eco``): every other check passed, with nothing open, but the record
had no row of the new configuration when it started. Run again alone after
the rows were written, from 19:20 UTC::

    SIGNOFF PASS aytos_eco: 32 passed; not applicable: rebuilt, levels

Every check passed with nothing open, the release bars and the record (the
main figures within 2% of the ``aytos_eco`` rows) among them.

``scripts/record_check.py`` then failed on release 1.2's rows: the copy of
the repository had been brought to b6e06e4 after release 1.2's run of
16:16 had renewed its rows, and that took back the committed rows, which
are release 1.3's (run 23: 30,749 cells, wire 4,125,047 um, setup
+0.267347 ns, where release 1.2's run gave 30,974, 4,124,790 um and
+0.267346 ns). Release 1.2's run was therefore made again alone at 66cf124
(20:01 to 20:44 UTC, eight threads, ``--record``): ``SIGNOFF OPEN aytos (not
signed off): 29 passed; open: routing``, the same verdict and figures, and
its rows in ``runs/signoff.csv`` are now release 1.2's. ``record_check.py``
then passed on both configurations (18 rows each).

The hand-off then passed (``READBACK PASS``, ``HANDOFF PASS``): the abstract
LEF's signal pins read ``Metal5 58``, and the read-back's new item failed,
as it must, on a copy with ``core_clk`` raised to TopMetal2
(``check-handoff-fault``, 5 of 5 caught). ``check-idle-power`` failed again,
since the power runs, built by date, were not built again from the
change's copy: make found their old build newer than the copy's files.
The power runs now take a content stamp of their sources (``scripts/power.mk``),
and with it ``check-idle-power`` passed on the change (idle 3.885 mW, 8.84%
of full load against 15%) and ``check-idle-power-fault`` caught its two
faults. ``check-gds-shapes-fault`` caught its three faults.

6 Time
======

=============================  ==============  ========
Step                           UTC             Time
=============================  ==============  ========
synthesis (again), eco_metal   15:45 to 16:10  25 min
GDS of eco_fix (by hand)       15:52 to 16:13  20 min
GDS of eco_metal               16:16 to 16:35  20 min
sign-off, release 1.2          16:16 to 17:08  52 min
sign-off, the change           16:35 to 17:29  54 min
hand-off and project checks    17:29 to 18:06  37 min
the change's runs again        18:28 to 19:20  52 min
hand-off and three checks      19:20 to 19:24  4 min
power checks again             19:31 to 19:35  4 min
release run again, alone       19:20 to 19:54  34 min
release 1.2's run again        20:01 to 20:44  43 min
=============================  ==============  ========
