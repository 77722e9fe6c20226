==================================================================
Run 26: the clean ``make signoff`` that declares release 1.4
==================================================================

Run 26 is the clean build that declares release 1.4: a new clone of the
repository at commit 0a162b9 with an empty build folder and the locked
limits beside it, started at 02:48 UTC on 2026-12-29 with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

Nothing else ran in the clone, and no stage was started by hand. The
commit holds the stamp fix of 4f9601c, made after run 25's ``make
signoff`` built the change's GDS again after sign-off had judged it
(run 25 record, section 5); apart from that fix and the run 25 record,
the clone's files are run 25's. The figures below are this run's, and the
comparisons with runs 19 and 25 were made on the files that the run left
in its build folder.

1 The base
==========

Every base stage checked its output against release 1.2's file by sha256
(``flow/base_check.sh``, ``flow/release_base.sha256``) and printed
``BASE MATCH``; the placement stage matched at its first try
(``place_tries.txt``):

=====================  =========  ==============
Stage                  Finished   Check
=====================  =========  ==============
synthesis              02:49      BASE MATCH
floorplan, scan, pdn   02:49      BASE MATCH
place                  02:51      BASE MATCH, 1st try
cts                    02:54      BASE MATCH
grt                    02:55      BASE MATCH
route                  03:56      BASE MATCH
eco                    04:25      BASE MATCH
eco_hold               04:57      BASE MATCH
eco_fix (odb and DEF)  05:30      BASE MATCH
=====================  =========  ==============

The base took 2 h 41 min, as in runs 23 and 25. The synthesis netlist
(``b461e29e...``), the ``eco_fix`` database (``202d6a63...``) and its DEF
(``0ca8faa9...``) are release 1.2's. The detailed router's passes ended
with 25,217, 6,862, 5,898, 284, 12, 7, 7 and 0 violations, as in runs 23
and 25. The antenna check then found 136 nets (144 pins) over their
ratio, 8 nets (9 pins) after the first repair round and none after the
second; the detailed route after each round ended with 0 violations.

2 The change
============

``make eco-src`` applied ``eco/rtl.patch`` and ``eco/bench.patch`` to the
copy under ``build/aytos/eco_src``, and ``resynth`` synthesised the patched
RTL. The stage ``eco_metal`` ran from 05:30 to 05:54 UTC at
eight threads, in two routing rounds as in runs 19, 24 and 25
(``rounds.txt``)::

    routing round 1: 6 nets, 6 router markers on them, 720 s
      _04028_ blocks a changed pin and is routed again
    routing round 2: 7 nets, 0 router markers on them, 739 s

Its assembly moved the 58 signal port pins to their pad pins' Metal5
rectangles (``changes.txt``: 58 lines ``TopMetal2 -> Metal5``); the
file equals run 25's apart from the three times in it (stage time 1,471 s
against 1,436 s). The database (``f661ccc5...``), DEF (``22118f70...``)
and netlist (``ce9d2853...``) equal run 25's by sha256; the netlist is
also release 1.3's (run 19).

3 The merged GDS
================

The GDS of ``eco_metal`` was made once, from 05:54 to 06:14
UTC, before both sign-off runs of the change, and not again: the hand-off
took the GDS that sign-off judged (section 5). Read against the GDS that
run 25's sign-off judged, by ``scripts/gds_compare.py`` record by record:
17,136,478 records, 533 date records differ, 0 other records differ
(``GDS COMPARE PASS``). The change's GDS is therefore run 25's apart from
its dates.

Against release 1.3's (run 19's) GDS, the shape comparison
(``scripts/gds_shapes_compare.py`` with the layer arguments of ``make
eco-gds-compare``, 532 cells in each file) gives::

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
to Metal5, and the merged drawing round every pin is the same on both
layers: no mask changes, and the bond openings are release 1.3's. These
two comparisons were run by hand, with the same scripts as the make
targets, on a copy of the run's GDS taken at 06:18 (sha256
``14be8ac8...``), beside the sign-off runs.

4 Sign-off
==========

The three sign-off runs took four threads each
(``build/aytos/signoff_status/times.txt``): release 1.2's run beside the
change's stage and GDS, the change's run from the end of its GDS, and the
change's release run after release 1.2's run had ended.

Release 1.2's layout (``signoff/aytos.toml``, ``eco_fix`` with its own GDS,
``--record``), 05:50 to 06:42 UTC::

    SIGNOFF OPEN aytos (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The one open item is the listed row ``aytos:routing:top_layer`` (58 port
pins on TopMetal2), which release 1.4 moves to Metal5.

The change (``signoff/aytos_eco.toml``, ``eco_metal`` and its GDS,
``--record``), 06:14 to 07:06 UTC::

    SIGNOFF PASS aytos_eco: 31 passed; not applicable: rebuilt, levels, record

and with ``--release`` (``build/signoff/aytos_eco_release``),
06:42 to 07:13 UTC::

    SIGNOFF PASS aytos_eco: 32 passed; not applicable: rebuilt, levels

``frozen`` passed 12 of 12 items against release 1.2's ``eco_fix``
database (``note: pins: frozen.except allows 58 changes``; its ``listed``
item: 0 except names that match no change), with the report's figures::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

and ``goals`` passed 7 of 7: ``frame_cycles`` 55 (at most 60), die area
6,723,480 um2 (at most 6,830,000), ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 (at most 0) and ``nets_rerouted``
8 (at most 8). ``routing`` passed 6 of 6 with ``top_layer``; ``drc`` 3 of
3; ``lvs`` 25 of 25; ``antenna``; ``equiv`` 6 of 6 and ``rtl`` 6 of 6
against the patched copy; ``gatesim`` 18 of 18; ``faults`` 2 of 2,
``unpatched_rtl`` caught by the bench (``ring status word ... reads layout
revision 0, expected 1``) and ``stalled_s`` by the RTL assertion in
``aytos_verdict``. ``mutants`` named the same eight survivors at the same
lines as runs 17, 18, 24 and 25. The input sum of the judged GDS in the
report is ``14be8ac8...``, the GDS that the hand-off took.

The three reports were compared key by key with run 25's (a small script
run by hand, not kept). Of release 1.2's 1,746 keys, 36 differ; of the
change's 1,817, 39; of the release run's 1,877, 39. Each is a check's
time, the bench's simulation time (release 1.2 8.03 s against 7.83 s, the
change 7.97 s against 8.06 s, the release run 8.12 s against 8.50 s), a
build folder's path in an item's text, or the sum of a merged GDS (whose
header dates differ). Every verdict, item and figure is run 25's, so its
figures hold for this run: ``func`` setup +0.287 ns and ``mbist`` +0.267
ns at the slow corner, ``shift`` +3.775 ns, hold +0.068 ns at the fast
corner, clock slew 111.9 ps, IR drop 0.250% (3.00 mV), utilization 54.6%,
lines 99.895% and branches 99.642%, mutants 86.7% (26 of 30) and 80% (16
of 20), 30,749 cells in the patched RTL's synthesis and 30,974 in release
1.2's.

5 Hand-off and project checks
=============================

After the three runs ``scripts/record_check.py`` passed on both
configurations (18 rows each), and ``--record`` wrote ``runs/signoff.csv``
with the committed content, byte for byte. Make did not build the GDS
again: it still has the time and sha256 (``14be8ac8...``) of 06:14, the
input that both sign-off runs of the change judged. The hand-off (07:13 to
07:17 UTC) gave ``READBACK PASS`` (the abstract LEF's signal pins:
``Metal5 58``; 76 bond-pad openings, each at its centre in the pad list),
``TABLES PASS: 5 tables match the final layout`` and ``HANDOFF PASS``.

Every project check then passed and caught its planted faults, 07:17 to
07:54 UTC: floorplan, clock gating (7,301 of 7,627 flops behind clock
gates, 95.7%), utilization (0.546 within 0.51 to 0.55), spares (150.1 um
worst), TopMetal2 spacing, current density (29.7% of the DC limit, Metal1,
VSS), scan shift and scan vectors (four chains, 0 errors), idle power
(8.84%, 3.885 of 43.973 mW), X after reset, root gates (7 gated clocks
stopped for 587 ``core_clk`` edges), pad supplies, pad current, the strict
antenna deck (0 markers), the hand-off's fault check (``HANDOFF FAULTS
PASS: 5 of 5 caught``), the GDS shape comparison's fault case (3 of 3) and
the ECO paths report. Make ended at 07:54 UTC with status 0; the run took
5 h 6 min.

The manifest (``runs/26_manifest.txt``) names stage ``eco_metal``, commit
0a162b9, the database ``f661ccc5...`` and the sign-off run
``build/signoff/aytos_eco`` (verdict PASS), whose GDS it holds. Against
run 25's (``runs/25_manifest.txt``) every file has the same bytes and
sha256 except the GDS (dates), the three SPEF files (the ``*DATE`` line
only) and ``readback.log`` (its time line only); every stage database is
run 25's by sha256.

6 Time
======

=====================================  ==============  ==========
Step                                   UTC             Time
=====================================  ==============  ==========
base, synthesis to ``eco_fix``         02:48 to 05:30  2 h 41 min
GDS of ``eco_fix``                     05:30 to 05:50  20 min
``eco_metal`` (with ``resynth``)       05:30 to 05:54  24 min
GDS of ``eco_metal``                   05:54 to 06:14  20 min
sign-off, release 1.2                  05:50 to 06:42  52 min
sign-off, the change                   06:14 to 07:06  52 min
sign-off, the change, ``--release``    06:42 to 07:13  31 min
record check, hand-off                 07:13 to 07:17  4 min
project checks                         07:17 to 07:54  37 min
whole run                              02:48 to 07:54  5 h 6 min
=====================================  ==============  ==========

The sign-off runs took four threads each, the layout stages eight.

7 What this run shows
=====================

One ``make signoff`` from a clean checkout and an empty build folder made
release 1.2's base at every stage (sha256), applied the change in the
project's ECO form, gave ``SIGNOFF PASS aytos_eco`` on a whole run and on
``--release``, ``SIGNOFF OPEN aytos`` on the one listed row of release
1.2's layout, built the hand-off from the GDS that sign-off judged and
passed every project check, ending with status 0. Its databases equal run
25's, its GDS equals run 25's apart from dates and differs from release
1.3's only in the ports' pin shapes and labels, moved unchanged to Metal5.
This run declares release 1.4.

``runs/aytos_gds.png``, drawn again from this run's GDS
(``flow/gds_picture.py``, 800 pixels), has the same bytes as run 25's
picture, so it was left as committed.
