=============================================================
Run 25: one clean ``make signoff`` of release 1.4 from empty
=============================================================

Run 25 is the clean build of release 1.4: a new clone of the repository at
commit 7ccf03e with an empty build folder and the locked limits beside it,
started at 20:55 UTC on 2026-12-28 with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

Nothing else ran in the clone, and no stage was started by hand. Release
1.4 is release 1.2's layout with one metal-only change in the project's ECO
form: the layout revision field (status bits 19:16) reads 1, as in release
1.3, and each of the 58 signal port pins lies on its pad pin's Metal5
rectangle instead of its TopMetal2 rectangle. ``rtl/``, ``tb/``, the
constraints and ``flow/synth.tcl`` are release 1.2's text; the RTL and
bench change is ``eco/rtl.patch`` and ``eco/bench.patch``, which make
applies to a copy under the build folder (``make eco-src``); the change has
its own sign-off configuration, ``signoff/aytos_eco.toml``. Run 24 tried
the same change on a copy of run 23's build; the figures below are this
run's, and the comparisons with runs 19 and 24 were made on the files that
the run left in its build folder.

1 The base
==========

Every base stage checked its output against release 1.2's file by sha256
(``flow/base_check.sh``, ``flow/release_base.sha256``) and printed
``BASE MATCH``; the placement stage matched at its first try
(``place_tries.txt``):

=====================  =========  ==============
Stage                  Finished   Check
=====================  =========  ==============
synthesis              20:56      BASE MATCH
floorplan, scan, pdn   20:56      BASE MATCH
place                  20:58      BASE MATCH, 1st try
cts                    21:01      BASE MATCH
grt                    21:02      BASE MATCH
route                  22:04      BASE MATCH
eco                    22:32      BASE MATCH
eco_hold               23:03      BASE MATCH
eco_fix (odb and DEF)  23:36      BASE MATCH
=====================  =========  ==============

The base took 2 h 41 min, as in run 23.

The synthesis netlist (``b461e29e...``), the ``eco_fix`` database
(``202d6a63...``) and its DEF (``0ca8faa9...``) are release 1.2's. The
detailed router's passes ended with 25,217, 6,862, 5,898, 284, 12, 7, 7 and
0 violations, as in run 23's route, and its two antenna rounds with
none.

2 The change
============

``make eco-src`` applied ``eco/rtl.patch`` and ``eco/bench.patch`` to the
copy under ``build/aytos/eco_src``, and ``resynth`` synthesised the patched
RTL. The stage ``eco_metal`` ran from 23:36 to 00:00 UTC at eight threads,
in two routing rounds as in runs 19 and 24 (``rounds.txt``)::

    routing round 1: 6 nets, 6 router markers on them, 712 s
      _04028_ blocks a changed pin and is routed again
    routing round 2: 7 nets, 0 router markers on them, 712 s

Its assembly moved the 58 signal port pins to their pad pins' Metal5
rectangles (``changes.txt``: 58 lines ``TopMetal2 -> Metal5``). The
database (``f661ccc5...``), DEF (``22118f70...``) and netlist
(``ce9d2853...``) equal run 24's by sha256; the netlist is also run 19's.

3 The merged GDS
================

The GDS stage of ``eco_metal`` ended at 00:19 UTC (19 min). Read against
run 24's GDS by ``scripts/gds_compare.py``, record by record: 17,136,478
records, 533 date records differ, 0 other records differ (``GDS COMPARE
PASS``). Against release 1.3's (run 19's) GDS, the record comparison finds
the same 1,472,528 other records as in run 24, since the writer's order
changes once the pins leave TopMetal2, and the shape comparison of ``make
eco-gds-compare`` (``scripts/gds_shapes_compare.py``, 532 cells in each
file) gives::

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

The only shapes that differ from release 1.3's are the ports' own drawn,
pin and label shapes in the top cell, each moved unchanged from TopMetal2
to Metal5, and the merged drawing of both layers round every pin is the
same: no mask changes, and the bond openings are release 1.3's. These two
comparisons were run by hand on the run's GDS (the same scripts as the make
targets), beside the sign-off runs.

4 Sign-off
==========

``make signoff`` then ran the three sign-off runs with four threads each
(``build/aytos/signoff_status/times.txt``): release 1.2's run beside the
change's stage and GDS, the change's run from the end of its GDS, and the
change's release run after release 1.2's run had ended, so that no more
than two runs shared the memory.

Release 1.2's layout (``signoff/aytos.toml``, ``eco_fix`` with its own GDS,
``--record``), 23:55 to 00:45 UTC::

    SIGNOFF OPEN aytos (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The one open item is the listed row ``aytos:routing:top_layer``::

    fail top_layer: 58 nets above Metal5: core_clk on TopMetal2 at 1221.000 2464.500 um, core_rst_n on TopMetal2 at 1359.000 2464.500 um, ... and 53 more

The change (``signoff/aytos_eco.toml``, ``eco_metal`` and its GDS,
``--record``), 00:19 to 01:09 UTC::

    SIGNOFF PASS aytos_eco: 31 passed; not applicable: rebuilt, levels, record

``frozen`` passed 12 of 12 items against release 1.2's ``eco_fix``
database (``note: pins: frozen.except allows 58 changes``; the except list
matched no other change) with::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

and ``goals`` passed 7 of 7: ``frame_cycles`` 55 (at most 60), die area
6,723,480 um2 (at most 6,830,000), ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 (at most 0) and ``nets_rerouted``
8 (at most 8). ``routing`` passed 6 of 6 with ``top_layer``; ``drc`` 3 of
3 with no marker; ``lvs`` 25 of 25; ``antenna``; ``equiv`` 6 of 6 and
``rtl`` 6 of 6 against the patched copy; ``gatesim`` 18 of 18; ``faults``
2 of 2, ``unpatched_rtl`` caught by the bench (``ring status word ...
reads layout revision 0, expected 1``) and ``stalled_s`` by the RTL
assertion in ``aytos_verdict``.

Both reports were compared key by key with run 24's. Of the change's 1,817
keys, 39 differ, and of release 1.2's 1,746, 38: each is a check's time, a
folder path in an item's text, the bench's simulation time (7.97 s against
8.49 s; 8.03 s against 7.94 s), the sum of a merged GDS (whose header dates
differ) or a note of run 24's fault check on copying a project over 3 GB.
Every verdict, item and figure is run 24's, so the figures of the run 24
record hold for this run: ``func`` setup +0.287 ns and ``mbist`` +0.267 ns
at the slow corner, ``shift`` +3.775 ns, hold +0.068 ns at the fast corner,
clock slew 111.9 ps, IR drop 0.250% (3.00 mV), utilization 54.6%, lines
99.895% and branches 99.642%, mutants 86.7% (26 of 30) and 80% (16 of 20)
with the same eight survivors, 30,749 cells in the patched RTL's synthesis
and 30,974 in release 1.2's, wire 4,125,047 um.

5 The GDS made again, the hand-off and the project checks
=========================================================

After the three runs ``scripts/record_check.py`` passed on both
configurations (18 rows each; ``--record`` wrote ``runs/signoff.csv`` with
the committed content, byte for byte). Make then built the change's GDS
again (01:17 to 01:36 UTC) before the hand-off. Under ``make -j 3
signoff-runs`` the GDS stage's content stamp had been taken at 23:36,
beside the ``eco_metal`` stage and before that stage had written its DEF,
so the stamp held no DEF; the next make read the DEF into the stamp, found
it changed and made the GDS again. The new GDS equals the judged one apart
from its 533 date records (``scripts/gds_compare.py``: 0 other records
differ), but its sha256 is not the one that sign-off judged, and the
hand-off's own check said so::

    MISS aytos.gds is not the GDS that build/signoff/aytos_eco/report.json judged
    HANDOFF FAIL

``check-handoff-fault`` then failed as well, since it needs the hand-off's
manifest. Every other project check passed and caught its planted faults:
floorplan, clock gating, utilization, spares, TopMetal2 spacing,
current density, scan shift, idle power, X after reset, root gates, pad
supplies, pad current, the strict antenna deck (0 markers; it read the GDS
made again), scan vectors, the GDS shape comparison's fault case (3 of 3)
and the ECO paths. Make ended at 02:14 UTC with status 2 and the two misses
``MISS handoff`` and ``MISS check-handoff-fault``; the run took 5 h 19 min.

The cause is fixed at commit 4f9601c: every stage stamp now waits, as an
order-only prerequisite, for the database whose files it reads, and
``flow/stamp.sh`` fails on an input that it cannot read (seen to fail on a
missing file). The GDS that sign-off judged had been copied out of the
build folder at 01:20, while the second GDS was being made (sha256
``14473661...``, the report's input). It was put back, the clone brought to
4f9601c (which changes the Makefile, ``flow/gds.mk`` and
``flow/stamp.sh`` only), and a second make invocation ran ``make handoff
check-handoff-fault check-tm2 check-antenna-strict`` from 02:17 UTC. Make
found every stage and the GDS up to date and ran only those targets:
``READBACK PASS`` (the abstract LEF's signal pins: ``Metal5 58``),
``HANDOFF PASS``, ``HANDOFF FAULTS PASS: 5 of 5 caught`` (the new case, a
signal pin raised above Metal5, among them), ``TM2 SPACING CHECK PASS``
and ``ANTENNA CHECK PASS`` (0 markers on the judged GDS; its fault case ran in the first
invocation); make ended with status 0 at 02:33 UTC.

The manifest (``runs/25_manifest.txt``) names stage ``eco_metal``, commit
4f9601c, the database ``f661ccc5...`` and the sign-off run
``build/signoff/aytos_eco`` (verdict PASS), whose GDS it holds. Against
run 24's hand-off, every file has the same bytes and sha256 except the
GDS (dates), the three SPEF files (the ``*DATE`` line; the rest of each
file is run 24's) and ``readback.log`` (its time). Against release 1.3's
manifest (``runs/19_manifest.txt``), the abstract LEF differs (23,571
bytes against 23,745, its pins on Metal5), as do the ``eco_metal``
database and DEF (the 58 pin layers).

6 Time
======

=====================================  ==============  ==========
Step                                   UTC             Time
=====================================  ==============  ==========
base, synthesis to ``eco_fix``         20:55 to 23:36  2 h 41 min
GDS of ``eco_fix``                     23:36 to 23:55  19 min
``eco_metal`` (with ``resynth``)       23:36 to 00:00  24 min
GDS of ``eco_metal``                   00:00 to 00:19  19 min
sign-off, release 1.2                  23:55 to 00:45  50 min
sign-off, the change                   00:19 to 01:09  50 min
sign-off, the change, ``--release``    00:45 to 01:17  32 min
record check, GDS made again           01:17 to 01:36  19 min
hand-off (missed), project checks      01:36 to 02:14  38 min
second invocation: hand-off, checks    02:16 to 02:33  17 min
=====================================  ==============  ==========

The sign-off runs took four threads each, the layout stages eight.

7 Picture
=========

``runs/aytos_gds.png`` is redrawn from run 25's judged GDS
(``flow/gds_picture.py``, 800 pixels). It differs from run 19's picture
in two pixels, on the south side where port pins moved from TopMetal2 to
Metal5.

8 What this run shows
=====================

One ``make signoff`` from a clean checkout and an empty build folder made
release 1.2's base at every stage (sha256), applied the change in the
project's ECO form, and gave ``SIGNOFF PASS aytos_eco`` on a whole run and
on ``--release``, with ``SIGNOFF OPEN aytos`` on the one listed row of
release 1.2's layout. Its databases, GDS (apart from dates) and sign-off
report equal run 24's, and its GDS differs from release 1.3's only in the
ports' pin shapes and labels, moved unchanged to Metal5. The command did
not pass from end to end: it missed the hand-off and its fault check on
the GDS that make built again after sign-off. The hand-off passed in a
second invocation at 4f9601c on the judged GDS. Release 1.4 is therefore
not declared by this run; a clean ``make signoff`` at 4f9601c or later
that passes from end to end declares it.

Differences from the plan of the change: the record comparison of the GDS
against release 1.3's cannot tell moved shapes from changed ones, so a
shape-by-shape comparison (``scripts/gds_shapes_compare.py``) judges it;
``[frozen]`` keeps ``pins`` with the 58 ports under ``except`` (22
entries, buses by pattern); the release run starts only after release
1.2's run, for memory; and CI runs the fault cases of both configurations
as well as the checks asked for.
