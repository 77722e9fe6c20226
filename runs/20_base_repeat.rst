=====================================================================
Runs 20 to 22: release 1.2's base made again from empty build folders
=====================================================================

Runs 20, 21 and 22 are clean builds, each a new clone of the repository
with an empty build folder and the locked limits beside it, started with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Release 1.3 (run 19)
needs one such build that makes release 1.2's base again, applies the
metal-only change and goes on through sign-off, the hand-off views and the
project checks. Runs 20 and 21 did not make release 1.2's base and were
stopped; run 22 holds every base stage to release 1.2 by sha256.

1 Run 20: the placement database is not release 1.2's
=====================================================

Run 20 started at commit f8e7ae5 at 03:30 UTC. Its synthesis netlist has
release 1.2's sha256 (``b461e29e...``), and its floorplan, scan and grid
databases release 1.2's md5. Its placement database did not:

=====================  ==================  ==================
File                   Release 1.2 (md5)   Run 20 (md5)
=====================  ==================  ==================
``place/aytos.odb``    ``d67fb0ddb9dc``    ``6ca97cb66395``
``cts/aytos.odb``      ``54435b2eee33``    ``574128108e6b``
``grt/aytos.odb``      ``4493eeacd018``    ``40578f3b97b1``
=====================  ==================  ==================

The two placement databases are the same size and differ in 222 bytes.
The DEF written from each is the same line for line, at the placement and
at the clock-tree stage, and the two stage logs are the same. A dump of
each database through OpenROAD's Python interface (every net with its
pins in order, every instance, with their object ids) differs only in the
ids of four buffers that the stage puts at key SRAM pins, and of their
nets:

=========================  ==========================  =======  =======
Instance                   Pin it drives               Release  Run 20
=========================  ==========================  =======  =======
``pin_buffer_313846``      ``u_hkey0`` A_BIST_DIN[31]  36998    36999
``pin_buffer_113844``      ``u_hkey0`` A_DIN[31]       36999    36998
``pin_buffer_213845``      ``u_hkey0`` A_BIST_DIN[32]  37000    37001
``pin_buffer_013843``      ``u_hkey0`` A_DIN[32]       37001    37000
=========================  ==========================  =======  =======

The four ids lie below the highest instance id, so the buffers took the
ids of objects deleted earlier in the stage (timing-driven global
placement inserts and removes buffers), and took them in another order. The clock-tree and global-routing stages
gave the same DEF and logs as release 1.2's. The detailed router, which
takes nets in id order, did not: its first pass ended with 25,218
violations against release 1.2's 25,217, its second with 6,828 against
6,862, and its routed DEF has 1,197,547 lines against 1,197,380. Both
routes ended with no violation, but the wires differ, so the layout after
them would not be release 1.2's. Run 20 was stopped at 05:29 in its
``eco`` stage.

2 Repeats of the placement stage
================================

The placement stage was run again from release 1.2's grid database
(identical in every build), two minutes a run, and its database compared
by md5 (``d67fb0dd`` is release 1.2's, ``6ca97cb6`` the other):

==============================================================  ==========================
How it ran                                                      Results
==============================================================  ==========================
``THREADS=8``, stage as committed, started from a shell         6ca97cb6, d67fb0dd, 6ca97cb6
``make place THREADS=8`` in three clones at once                d67fb0dd, 6ca97cb6, d67fb0dd
``THREADS=1``, from a shell                                     d67fb0dd three times
``set_thread_count 1`` in the stage after common.tcl set 8      6ca97cb6 three times
``THREADS`` set to 1 in the stage before common.tcl, shell      d67fb0dd three times
the same, by make in a clean clone (run 21, section 3)          6ca97cb6
the same, under ``env -i`` with a fixed environment, 3 folders  6ca97cb6 three times
==============================================================  ==========================

At eight threads the database changes from run to run. In one thread it
is the same from run to run for one process environment, but which of the
two it is follows that environment, not the thread count alone. This
points to an order taken from memory addresses inside the tool; the cause
inside the tool was not found. Runs 17 and 18, the clone of run 19 built
from empty and the reference build on another machine all gave release
1.2's database. Nothing here shows any other stage changing from run to
run: given release 1.2's placement database, the clock-tree stage gave
release 1.2's database again at eight threads (md5 ``54435b2e``); runs 17
and 18 and the clone of run 19 gave release 1.2's database at every later
stage, and the reference build its ``eco_fix`` database and DEF.

3 Run 21: the placement stage in one thread
===========================================

Commit efde127 set the placement stage's thread count to one before
common.tcl sets any other, after the first three one-thread repeats of
section 2. Run 21 started from an empty build folder at that commit at
05:29. Its placement database was ``6ca97cb6``, not release 1.2's, and
the run was stopped at 05:34, in its clock-tree stage. Commit e830fca
takes the one-thread setting back.

4 The base held to release 1.2
==============================

Commit e830fca holds every base stage to release 1.2:

* ``flow/release_base.sha256`` lists the sha256 of release 1.2's twelve
  base files (the synthesis netlist, each stage database from floorplan to
  ``eco_fix``, and the ``eco_fix`` DEF). ``make release-base-sums``
  generates it from the stage database list of release 1.3's manifest
  (``runs/19_manifest.txt``), which ``make handoff`` wrote from a build
  whose base was release 1.2's.
* ``flow/base_check.sh FILE`` prints ``BASE MATCH`` or ``BASE DIFFERS``
  with both sums, exits 0 or 1, and exits 2 for a file that is missing or
  has no release sum. ``BASE_CHECK=0`` turns it off for a layout that is
  not release 1.2's base, and it says so.
* Each base stage's recipe runs the check on its output and deletes the
  output when it differs, so that make stops there and makes the stage
  again next time.
* The placement stage runs again, up to ``PLACE_TRIES`` (8) times, until
  its database is release 1.2's, and fails if none is. Each try's log is
  kept (``place_try1.log`` and on) and the check lines are collected in
  ``place_tries.txt``.

The check was run once on each of two placement databases made from the
same grid database: ``BASE MATCH ... 0ade8653...`` on release 1.2's and
``BASE DIFFERS ... sha256 63a02c32..., release 1.2 0ade8653...`` on the
other, with exit status 1. A missing file and a file without a release
sum each gave ``BASE CHECK ERROR`` with status 2. The loop of the
placement recipe was tried in a copy of the recipe with a stand-in check
that matched at the second try, at the third try, at no try (failed after
three tries, output deleted) and that could not run (failed at once), and
once as committed with ``make place THREADS=8`` in a clone, where the
first try matched.

5 Run 22
========

Run 22 started from an empty build folder at commit e830fca at 05:43 UTC
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.

Every base stage gave release 1.2's file by sha256, as the stage's own
check printed (``BASE MATCH``), the placement stage at its first try
(``place_tries.txt``). The twelve files equal the stage database list of
release 1.3's manifest (``runs/19_manifest.txt``) and the reference sums
of the synthesis netlist (``b461e29e...``), the ``eco_fix`` database
(``202d6a63...``) and its DEF (``0ca8faa9...``):

=====================  =========  ==============
Stage                  Finished   Check
=====================  =========  ==============
synthesis              05:43      BASE MATCH
floorplan, scan, pdn   05:44      BASE MATCH
place                  05:47      BASE MATCH, 1st try
cts, grt               05:53      BASE MATCH
route                  06:52      BASE MATCH
eco                    07:20      BASE MATCH
eco_hold               07:51      BASE MATCH
eco_fix (odb and DEF)  08:24      BASE MATCH
=====================  =========  ==============

The base took 2 h 41 min. Beside it, two more repeats of the clock-tree
stage and one of the global-routing stage from release 1.2's input
databases at eight threads gave release 1.2's databases (md5 ``54435b2e``
and ``4493eeac``). CI at e830fca (``.ci/run`` in a clean clone with an
empty HOME, 653 s) took two tries of the placement stage: the first
printed ``BASE DIFFERS`` with sha256 ``63a02c32...`` and the second
``BASE MATCH``.

The metal-only stage then ran (08:30 to 08:54, 1,436 s, two routing
rounds as in run 19). Its database (sha256 ``2094e062...``), DEF
(``63d20c45...``) and netlist (``ce9d2853...``) equal run 19's, as listed
in release 1.3's manifest, and its list of changed nets and their lengths
(``changes.txt``) equals run 19's apart from the rounds' times.
The session ended before the run's sign-off, hand-off views and project
checks, so no single ``make signoff`` has yet gone from an empty build
folder through all of them, and release 1.3 rests on run 19. Run 23
did so at commit 6562e27 (run 23 record).
