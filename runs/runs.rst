=========
Run table
=========

Each row is one run of the layout flow; its record names the commit. Timing
is ``func`` at the slow corner unless stated.

===  =============  ===========  ========  ========  ==========  ========  ===  =============
Run  Stage reached  Commit       WNS (ns)  TNS (ns)  Hold (ns)   Overflow  DRC  Cell area um2
===  =============  ===========  ========  ========  ==========  ========  ===  =============
01   synthesis      8da0c77      n/a       n/a       n/a         n/a       n/a  616,457
02   place (trial)  uncommitted  -0.04     -0.38     not fixed   not run   n/a  757,450
03   cts            8da0c77      +0.02     0.00      -3.77 [a]   not run   n/a  930,012
04   global route   8da0c77      -1.31     -33.62    not judged  0         n/a  930,012
05   route          eeb753d [b]  +1.86     0.00      not judged  0         0    not kept
06   eco, sign-off  124e785      +0.177    0.00      -0.365 [c]  0         [d]  991,923
07   cts            db9d58e      +0.06     n/a       -0.01       not run   n/a  1,022,826 [e]
08   gds, sign-off  cdf41a6      n/a       n/a       n/a         n/a       [f]  as run 06
09   sign-off ir    ba471fa      n/a       n/a       n/a         n/a       n/a  as run 06
10   re-timing      74f7052      -0.808    n/a       -0.208      n/a       n/a  as run 06
11   global route   9ef162c      +0.07     0.00      +0.02       0         n/a  not kept
12   route [g]      f3b2c4c      -0.541    n/a       -0.147      0         0    1,006,903
13   gds, sign-off  bb40c6a [h]  -0.287    -0.287    -0.016      0         180  1,008,545
14   gds, sign-off  14a32d9 [i]  -0.287    -0.287    +0.066      0         180  1,008,627
15   gds, sign-off  a04da11 [j]  +0.210    0.00      -0.054      0         0    1,008,133
16   gds, sign-off  73c4daa [k]  +0.253    0.00      +0.017      0         0    1,025,430
17   gds, sign-off  496ba56 [l]  +0.267    0.00      +0.068      0         0    1,008,923
18   gds, sign-off  407d331 [m]  +0.267    0.00      +0.068      0         0    1,008,923
19   gds, sign-off  a34f7cc [n]  +0.267    0.00      +0.068      0         0    1,008,923
20   route          f8e7ae5 [o]  n/a       n/a       not judged  0         0    not kept
21   place          efde127 [o]  n/a       n/a       n/a         n/a       n/a  not kept
22   eco_metal      e830fca [o]  n/a       n/a       not judged  0         0    as run 19
23   gds, sign-off  6562e27 [p]  +0.267    0.00      +0.068      0         0    1,008,923
24   gds, sign-off  ca0ee30 [q]  +0.267    0.00      +0.068      0         0    1,008,923
25   gds, sign-off  7ccf03e [r]  +0.267    0.00      +0.068      0         0    1,008,923
26   gds, sign-off  0a162b9 [s]  +0.267    0.00      +0.068      0         0    1,008,923
27   gds, sign-off  45af03a [t]  +0.277    0.00      +0.066      0         0    1,021,594
28   gds, sign-off  900c288 [u]  +0.277    0.00      +0.064      0         0    1,021,611
29   gds, sign-off  599234d [v]  +0.264    0.00      +0.064      0         0    1,005,319
30   gds            cdc269a [w]  not run   not run   not judged  0         [w]  1,004,541
===  =============  ===========  ========  ========  ==========  ========  ===  =============

Note a. Egress outputs against the forwarded clock with both corners in one
session; see the run 03 record.

Note b. RTL of commit eeb753d; see the run 05 record: the stage scripts were not yet
committed, the build was lost, and its figures are the flow's own OpenRCX
extraction.

Note c. Sign-off's worst hold over every mode and corner; setup is sign-off's
worst too. The hold misses are in the test modes and on the egress outputs,
see the run 06 record.

Note d. Sign-off's ``drc`` on the merged GDS; see the run 06 record.

Note e. Root clock gates, in a build of their own through the clock trees
(``build/h_rtl``); the area is the design area less the macros.

Note f. The run 06 layout streamed again with the new fill and bond-pad exit
metal; see the run 08 record.

Runs 09 and 10 built nothing. Run 09 judged the run 06 layout with the pad
straps added to a copy, fed at the ten core supply pads; run 10 timed the
databases of run 06 again with the corrected extraction and estimates, and
its figures are the flow's extraction, equal to sign-off's. Run 11 used the
RTL of run 06 and the estimates before run 10.

Note g. The closing build's seventh attempt, judged at its route stage by
sign-off (``--only``, before the ECO stages): worst setup is in ``mbist``
and worst hold on the egress outputs; ``func`` setup at the slow corner is
+0.315 ns. DRC is the router's count; see the run 12 record.

Note h. The closing build of run 12 taken on through its ECO stages, the
merged GDS and a whole sign-off run; the ECO stages ran at commit 9814148.
WNS, TNS and hold are sign-off's worst over every mode and corner (setup in
``mbist``, hold on the egress outputs); ``func`` setup at the slow corner is
+0.322 ns. DRC is the kit's decks on the merged GDS; see the run 13 record.

Note i. Release 1.0: run 13's stages through ``eco`` with the ``eco_hold``
stage made again; sign-off's worst over every mode and corner, and the kit's
decks on the merged GDS. See the run 14 record.

Note j. The closing build from an empty build folder; sign-off's worst over
every mode and corner (setup in ``mbist``, hold on four register paths at
the fast corner), and the kit's decks on the merged GDS. See the run 15
record.

Note k. The closing build from an empty build folder with the final hold
stage ``eco_fix``, its layout stages at f82a857 and its sign-off at 73c4daa;
sign-off's worst over every mode and corner (setup in ``mbist``, hold on the
egress output ``rx_ready`` at the fast corner), and the kit's decks on the
merged GDS. See the run 16 record.

Note l. The closing build with sign-off's parasitics read again after each
global routing of the ECO sessions and slew judged again in ``eco_fix``:
its layout stages from ``eco`` on at 6e954f3 (the stages before it were run
16's databases, whose inputs had not changed; a second clone made them all
again from an empty build folder up to the same GDS), its sign-off at
496ba56;
sign-off's worst over every mode and corner (setup in ``mbist``, hold at
the fast corner), and the kit's decks on the merged GDS. See the run 17
record.

Note m. Run 17's second clone, whose build folder make filled from empty at
commits ea5d4f0 and 6e954f3 up to the merged GDS, carried on at 407d331
(every layout stage's content stamp unchanged) through its own sign-off
run, hand-off views and project checks. Sign-off's report equals run 17's
in every check, item and figure. See the run 18 record.

Note n. Release 1.3: release 1.2's base, every layout database from
synthesis to ``eco_fix`` equal to release 1.2's by md5 (in run 18's build
folder, whose stages make found up to date, and in a second clone built
from empty at 6f84f28), with the metal-only stage ``eco_metal`` on top, on
the same cells. See the run 19 record.

Note o. Clean builds from empty build folders (runs 20 to 22 record). Run
20's placement database was not release 1.2's (four buffers and their nets
with other object ids), and its detailed routing then differed from
release 1.2's; it was stopped in its ``eco`` stage. Run 21, with the
placement stage in one thread, made the same other database and was
stopped in its clock-tree stage. Run 22 holds every base stage to release
1.2's files by sha256 and runs the placement stage again until it matches;
its base is release 1.2's at every stage and its metal-only stage gives
run 19's database by sha256. It ended at the session's end, before its
sign-off.

Note p. The clean build of release 1.3: one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty build folder at 6562e27, every base
stage release 1.2's by sha256 (placement at its first try), the metal-only
stage, sign-off, hand-off views and project checks; its databases, report
and hand-off files equal run 19's apart from dates. See the run 23 record.

Note q. Trial of release 1.4 on a copy of run 23's build: release 1.2's
base as run 23 built it (synthesis run again, release 1.2's netlist), the
change in the project's ECO form (``eco/``, ``signoff/aytos_eco.toml``),
with the 58 signal port pins moved to Metal5. ``SIGNOFF PASS aytos_eco``
(31 passed) at b6e06e4, ``SIGNOFF OPEN aytos`` (29 passed, open: routing,
the listed row) for release 1.2's layout. Not a clean build. See the run
24 record.

Note r. Clean build of release 1.4: one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty build folder at 7ccf03e, every base
stage release 1.2's by sha256, the change in the project's ECO form with
the port pins on Metal5. ``SIGNOFF PASS aytos_eco`` (plain and
``--release``); ``SIGNOFF OPEN aytos`` on the listed row of release 1.2's
layout. The command missed its hand-off (and the hand-off's fault check),
since make built the GDS again after sign-off; fixed at 4f9601c, where a
second invocation made the hand-off on the judged GDS and passed. Release
1.4 is not declared by this run. See the run 25 record.

Note s. The clean build that declares release 1.4: one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder at 0a162b9,
with the stamp fix of 4f9601c. Every base stage release 1.2's by sha256,
the change's database run 25's, ``SIGNOFF PASS aytos_eco`` (plain and
``--release``), ``SIGNOFF OPEN aytos`` on the listed row of release 1.2's
layout, and the hand-off and every project check passed; make ended with
status 0. See the run 26 record.

Note t. Release 1.5, the layout of the mended RTL (commit eeccf9f): one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout at
45af03a and an empty build folder, synthesis to merged GDS, then a second
``make signoff`` in the same clone at 900c288 (the layout's tables and
record committed; no stage built again). ``SIGNOFF PASS aytos`` (30
passed, plain and ``--release``), hand-off passed, every project check
passed but utilization (0.5503 against 51 to 55%). WNS is the worst of
all modes (``mbist``; ``func`` +0.334 ns). See the run 27 record.

Note u. A second clean build of release 1.5's commit (900c288, ``make
signoff THREADS=8``), beside run 27's second invocation. Placement and
global route equal run 27's apart from the order of two pin buffers in
the database; the detailed route and everything after it differ.
``SIGNOFF PASS aytos`` (30 passed, plain and ``--release``), hand-off
passed; the record check failed on another layout than the recorded one,
and utilization read 0.550 as in run 27. See the run 28 record.

Note v. Trial, not a release: a clone at 599234d with uncommitted changes
(``CELL_AREA_GROWTH`` 1.63, a core of 1,844.64 um square; the pad strap
script of 61b84d3; the supply feed points written again). Utilization
0.530 on the final layout; every sign-off check but ``record`` passed (the
record is run 27's). See the run 29 record.

Note w. The layout on the 1,844.64 um core of commit cdc269a (growth 1.63),
with the feed points of 29d33d0: ``make views THREADS=14`` from a clean
checkout and an empty build folder, synthesis to merged GDS. Utilization
0.530 by the check's script on the final database; the detailed router
and the ECO routes ended with 0 violations, and sign-off (DRC, LVS,
timing) has not run on it. See the run 30 record.
