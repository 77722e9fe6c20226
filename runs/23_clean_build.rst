============================================================
Run 23: one clean ``make signoff`` of release 1.3 from empty
============================================================

Run 23 is the clean build of release 1.3: a new clone of the repository at
commit 6562e27 with an empty build folder and the locked limits beside it,
started at 09:19 UTC with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

Nothing else ran in the clone, and no stage was started by hand. The
figures below are this run's; the comparison with run 19 (release 1.3) and
with release 1.2 was made on the files that the run left in its build
folder.

1 The base
==========

Every base stage checked its output against release 1.2's file by sha256
(``flow/base_check.sh``, ``flow/release_base.sha256``) and printed
``BASE MATCH``; the placement stage matched at its first try
(``place_tries.txt``):

=====================  =========  ==============
Stage                  Finished   Check
=====================  =========  ==============
synthesis              09:20      BASE MATCH
floorplan, scan, pdn   09:20      BASE MATCH
place                  09:22      BASE MATCH, 1st try
cts                    09:25      BASE MATCH
grt                    09:26      BASE MATCH
route                  10:26      BASE MATCH
eco                    10:55      BASE MATCH
eco_hold               11:26      BASE MATCH
eco_fix (odb and DEF)  12:00      BASE MATCH
=====================  =========  ==============

The base took 2 h 41 min.

The synthesis netlist (``b461e29e...``), the ``eco_fix`` database
(``202d6a63...``) and its DEF (``0ca8faa9...``) are also the reference
build's sums. The detailed router's first and second passes ended with
25,217 and 6,862 violations, as in release 1.2's route, and its last with
none.

2 The metal-only change
=======================

The stage ``eco_metal`` ran from 12:00 to 12:24. Its database (sha256
``2094e062...``), DEF (``63d20c45...``) and netlist (``ce9d2853...``) equal
run 19's, as listed in release 1.3's manifest (``runs/19_manifest.txt``).
The GDS stage ended at 12:43. ``scripts/gds_compare.py`` (the comparison
of ``make base-gds-compare``) read run 23's merged GDS against run 19's:
17,136,478 records, 533 date records differ, 0 other records differ
(``GDS COMPARE PASS``).

3 Sign-off
==========

Sign-off (``--record``) ended at 13:28 with::

    SIGNOFF OPEN aytos (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

The open row is the ``tool:`` row ``aytos:routing:top_layer`` of
``signoff/pending``, tried again here with signoff 1.6d, with the same 58
hits. ``frozen`` passed against release 1.2's ``eco_fix`` database with
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=8``; ``equiv`` and ``rtl`` passed against the RTL with the
layout revision field at 1. The report was compared key by key with run
19's: 9 of 1,800 keys differ, and each is a folder path in an item's text,
the sum of the merged GDS (whose header dates differ), the bench's
simulation time (7.88 s against 8.28 s) or a note of run 19's fault check
on copying a project over 3 GB. Every verdict, item and figure of every
check is run 19's, so the README table's figures are this run's too.
The release run (``--release``) was not run on this build; run 19's
(``SIGNOFF FAIL ... 31 passed; failed: routing``) stands for release 1.3.

4 Hand-off views and project checks
===================================

The hand-off views (``make handoff``, manifest written at 13:31) and every
project check of ``make signoff`` passed, each with its planted fault
caught, and make ended with status 0 at 14:07 UTC, 4 h 47 min after the
start. The hand-off manifest lists the stage ``eco_metal``, commit
6562e27 and its database by sha256. Against release 1.3's manifest
(``runs/19_manifest.txt``), every file and every stage database has the
same bytes and sha256 except five, and each of those differs only in a
date: the merged GDS (header dates, above), the three sign-off SPEF files
(the ``*DATE`` line; the rest of each file is byte for byte run 19's) and
``readback.log`` (its first line, the time of the read-back). The
abstract LEF has the reference build's sum (``292d3fe3...``); the hand-off
netlist is the metal-changed one (``ce9d2853...``, run 19's), not release
1.2's.

5 What this run shows
=====================

One ``make signoff`` from a clean checkout and an empty build folder made
release 1.2's base at every stage, applied the metal-only change, and
gave release 1.3's layout, GDS, sign-off verdict and hand-off package,
equal to run 19's apart from dates. Release 1.3 is unchanged; run 23 is
its clean build.
