==================================================================
Run 29: trial of a core sized for the measured cell growth
==================================================================

Run 29 is a trial, not a release. It asks whether a larger core brings
release 1.5's layout to the specification's 53% utilization within the
die goal, where run 27 read 55.03%. It is not a clean build of a commit:
a clone at commit 599234d carried three changes, uncommitted:

* ``CELL_AREA_GROWTH = 1.63`` in the Makefile, in place of 1.55. Run 27's
  layout grew 1.657 times from the synthesised cell area; 1.63 gives a
  square core of 1,844.64 um, whose die, 2,605 x 2,606 um (6,788,630
  um2), stays inside the 6,830,000 um2 goal.
* ``flow/pad_straps.py`` as committed later at 61b84d3. With the first
  floorplan of this core the grid stage stopped::

      VSS: 54 joined on the rail
        VSS strap at (2275.80, 360.99) has no rail pin to join
        VSS strap at (300.00, 360.99) has no rail pin to join
      PAD STRAPS FAIL: 2 straps not made

  The two straps are pdngen's, from the VSS pins of ``u_pad_iovdd_w`` and
  ``u_pad_iovdd_e``, which lie on TopMetal1 only. The core ring's south
  corner is 11 um lower than on the release core, so pdngen now runs a TopMetal2
  strap from those pins towards the south ring segment, stopping short of
  it. The script carries such a strap in line to that segment on its own
  layer when no other net's metal comes within the clearance (``VSS: 2
  bridged in line``). On run 27's scan database the changed script gives
  a grid database with the same sha256 as run 27's.
* ``signoff/aytos.sources.toml`` written again by ``scripts/pad_supplies.py
  --sources`` from this layout's placement, since the east, north and
  south supply pads move with the wider die.

The run was ``make place``, ``make grt`` and then ``make signoff
THREADS=8`` from 20:53 UTC on 2026-12-30, beside run 28's sign-off and
project checks.

1 Stages against run 27
=======================

=============================  ===================  ===================
Figure                         Run 29 (trial)       Run 27
=============================  ===================  ===================
core                           1,844.64 um square   1,819.20 x 1,818.18
utilization at placement       0.478                0.493
setup at global route          +0.11 ns             +0.11 ns
global-route overflow          0                    0
global-route wire length       5,110,120 um         5,239,238 um
hold buffers, tree stage       1,741+62+220+33      2,162+112+265+73
hold buffers, route stage      233+37+13            4+77+54
first routing passes           26,064 ... 0         26,028 ... 0
``eco_hold`` clock buffers     3 on 2 nets          7 on 4 nets
``eco_hold`` drivers sized     13                   21
``eco_hold`` ``mbist`` hold    150                  106
egress delay cells             14                   17
=============================  ===================  ===================

Every detailed route ended with 0 violations, and the antenna repair with
no net over its ratio. The final layout, by ``scripts/check_utilization.tcl``
run by hand on the ``eco_fix`` database at 00:45 UTC::

    standard cells 51391, 1005319 um2
    macros         8, 798416 um2
    core           3402697 um2
    kind                cells          um2   % core
    logic               32004       750942    22.07
    clock_tree           4915       106474     3.13
    repair_buffers       6102        51861     1.52
    hold_buffers         2570        41967     1.23
    spares               1694        29199     0.86
    ties                 1392        10103     0.30
    diodes               2714        14773     0.43
    macros                  8       798416    23.46
    utilization 0.530, target 0.53, limits 0.51 to 0.55
    UTILIZATION CHECK PASS

The larger core also took 16,275 um2 of cells off: 350 fewer clock-tree
cells and 748 fewer hold delay cells than run 27.

2 Sign-off
==========

Both sign-off runs started at 00:51:45 UTC, four threads each. The
release run ended at 01:31:24 with status 1::

    SIGNOFF FAIL aytos (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels
        fail core_area_um2: 3.4027e+06, recorded as 3.3076e+06 (within 6.62e+04)
        fail excepted_endpoints: 2764, recorded as 2674 (within 0.02)
        fail power_mw: 106.44, recorded as 104.26 (within 2.09)
        fail wire_length_um: 4.0193e+06, recorded as 4.1604e+06 (within 8.32e+04)

Every check but ``record`` passed, among them ``slack`` 57 of 57,
``drc`` 3 of 3 (0 markers), ``lvs`` 25 of 25, ``routing`` 6 of 6,
``antenna``, ``ir``, ``electrical``, ``clocks``, ``crossings`` 15 of 15
and ``gatesim`` 18 of 18. ``record`` fails as it must: the committed
record is run 27's, and this layout's core, wire length and power differ.
Its figures (``build/signoff/aytos_release/report.json``):

===============================  ==================  ==================
Figure                           Run 29 (trial)      Run 27
===============================  ==================  ==================
setup, worst                     +0.264 ns (func)    +0.277 ns (mbist)
setup, ``shift``, slow           +4.019 ns           +3.364 ns
hold, fast                       +0.064 ns           +0.066 ns
clock slew, typical              92.1 ps             91.3 ps
power, workload                  106.44 mW           104.26 mW
of which pads                    62.27 mW            59.02 mW
wire length                      4,019,302 um        4,160,401 um
cell area                        1,005,319 um2       1,021,594 um2
die                              6,788,630 um2       6,723,480 um2
IR drop, VDD                     0.195%              0.200%
===============================  ==================  ==================

The pads' share of the power rose by 3.25 mW, which was not analysed.
The plain run ended at 02:10 UTC with the same verdict, ``SIGNOFF FAIL
aytos (not signed off): 29 passed; failed: record``, on the same four
rows, since the trial ran without ``--record``. The hand-off and the
project checks (utilization aside, run by hand above) had not run when
the run was stopped for the session's end; the hand-off's table check
would have failed, since the committed spare, pad and outline tables are
run 27's.

3 What this run shows
=====================

The 53% target is reached by sizing the core for the growth that the
flow really gives, inside the die goal, once the pad straps handle the
new ring corner; down-sizing (0.17 points, run 27 record) could not. The
change is not in release 1.5: a release from it needs the Makefile
setting and the supply feed points committed, a clean ``make signoff``,
and the generated tables, pad-current table and record of that layout
committed before its second sign-off, as for run 27.
