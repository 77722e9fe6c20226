===============================================
Run 09: static IR drop fed from the supply pads
===============================================

The core grid is a TopMetal1 and TopMetal2 ring in the 60 um gap between
core and pads, 4 um straps on both layers at a 60 um pitch, Metal1 rails
and Metal5 straps over the SRAMs. Five VDD pads (``sg13g2_IOPadVdd``) and
five VSS pads (``sg13g2_IOPadVss``) on the 76-pad ring feed it. Run 06 fed
sign-off's IR check at the grid's own TopMetal2 pin shapes, so the drop it
reported left out the pads, the straps from the pads and the ring. This run
feeds the check at the ten pads, finds that pdngen joined eight of them to
nothing, adds the missing pad straps to the grid, and judges the result.

All sign-off figures are from ``signoff run signoff/aytos.toml --only
power,ir -j 2`` at the typical corner with the verify workload, as listed
below. The layout with the new straps is ``build/h_ir/padfix/aytos.odb``:
the hold-ECO database of ``build/aytos`` with the straps drawn by
``flow/pad_straps.py`` (commit 5d4172e), which ``flow/pdn.tcl`` now runs
after pdngen. No stage was built again.

=====  ======================  ========  ==================================  ==============
Run    Layout                  Commit    Feed points                         Result
=====  ======================  ========  ==================================  ==============
06     ``build/aytos`` (eco)   124e785   127 and 130 grid pin shapes         pass
ir1    ``build/aytos``         625e208   the pads' bond-edge pins            error
ir2    ``build/h_ir/padfix``   5d4172e   the pads' core-side pins            VSS error
ir3    ``build/h_ir/padfix``   ba471fa   the straps over the core-side pins  pass
=====  ======================  ========  ==================================  ==============

The three new runs are in ``build/signoff/h_ir-ir1`` to ``h_ir-ir3``.

1 Feed points
=============

The IO supplies were already fed at the middle of their pads' bond-edge
pins. The core supplies were given the same points first (run ir1), and
sign-off refused them, because a pad cell's pin is not a wire of the net::

    ERROR ir           0 of 2 items passed, 255 s
            error drop/VDD: power.sources: ['TopMetal2', 2437.5, 1262.0] lies on no wire of VDD
            error drop/VSS: power.sources: ['TopMetal2', 2437.5, 1098.0] lies on no wire of VSS

Via metal does not count as a wire either (run ir2, on the east VSS pad,
whose pin carries only the via of its strap)::

    error drop/VSS: power.sources: ['TopMetal1', 2270.0, 1104.655] lies on no wire of VSS

Each core supply pad is therefore fed on its strap, at the middle of the
largest overlap between the strap and the pad's core-side pin. Where only a
via of the strap stands on the pin, the point lies on the strap's wire above
that via. This is the point at which the pad's current enters the grid. The
path from the bond pad to that pin is the pad cell's own metal, which the
kit's abstract does not describe. The solver does carry current along the
pad ring's rail pins (Metal3 to TopMetal1) between neighbouring pads.

``scripts/pad_supplies.py`` finds the supply pads in the database, reports
their core-side pins and writes ``signoff/aytos.sources.toml``, which
``signoff/aytos.toml`` includes (``make pad-supplies`` writes it again from
the final layout). The feed points of run ir3 are listed in the table below.

=============  =====  ==========  =========  =========
Pad            Side   Layer       x (um)     y (um)
=============  =====  ==========  =========  =========
u_pad_vdd_e    east   TopMetal2   2290.000   1279.500
u_pad_vdd_n0   north  TopMetal2    545.500   2317.000
u_pad_vdd_n1   north  TopMetal2   1653.500   2317.000
u_pad_vdd_s    south  TopMetal2   1514.500    289.000
u_pad_vdd_w    west   TopMetal2    289.000   1279.500
u_pad_vss_e    east   TopMetal2   2270.000   1104.655
u_pad_vss_n0   north  TopMetal1   1095.160   2297.000
u_pad_vss_n1   north  TopMetal1   2060.160   2297.000
u_pad_vss_s    south  TopMetal1   1095.160    309.000
u_pad_vss_w    west   TopMetal2    309.000   1104.655
=============  =====  ==========  =========  =========

2 Pads on the ring
==================

On the hold-ECO layout of ``build/aytos`` no special wire touches the
core-side pins of the five VDD pads, and the straps on the three north and
south VSS pads reach no ring (``scripts/pad_supplies.py``, a strap counts
as joined when TopMetal1 and TopMetal2 wires and vias lead from it to a
ring shape). The report on that layout was::

    u_pad_vdd_e      VDD    east   TopMetal2  (2282.50, 1229.50, 2297.50, 1294.50)     0      no
    u_pad_vdd_n0     VDD    north  TopMetal2  (495.50, 2309.50, 560.50, 2324.50)       0      no
    u_pad_vdd_n1     VDD    north  TopMetal2  (1603.50, 2309.50, 1668.50, 2324.50)     0      no
    u_pad_vdd_s      VDD    south  TopMetal2  (1464.50, 281.50, 1529.50, 296.50)       0      no
    u_pad_vdd_w      VDD    west   TopMetal2  (281.50, 1229.50, 296.50, 1294.50)       0      no
    u_pad_vss_e      VSS    east   TopMetal1  (2261.00, 1058.00, 2279.00, 1138.00)     1     yes
    u_pad_vss_n0     VSS    north  TopMetal1  (1042.00, 2288.00, 1122.00, 2306.00)     1      no
    u_pad_vss_n1     VSS    north  TopMetal1  (2011.00, 2288.00, 2091.00, 2306.00)     1      no
    u_pad_vss_s      VSS    south  TopMetal1  (1042.00, 300.00, 1122.00, 318.00)       1      no
    u_pad_vss_w      VSS    west   TopMetal1  (300.00, 1058.00, 318.00, 1138.00)       1     yes
    not joined to the ring: u_pad_vdd_e, u_pad_vdd_n0, u_pad_vdd_n1, u_pad_vdd_s, u_pad_vdd_w,
    u_pad_vss_n0, u_pad_vss_n1, u_pad_vss_s

There are two causes, both in ``add_pdn_ring -connect_to_pads``. The VDD pad
has a TopMetal2 obstruction over its TopMetal1 rail, so pdngen places no
strap on it at all. On the north and south sides the rings run on
TopMetal2, and pdngen draws the pad straps on TopMetal2 too. Its VDD straps
stop 5 um short of the outer (VDD) ring, and its VSS straps cannot cross
that ring to the inner (VSS) one. Of the pad straps that pdngen drew, 53 on
VDD and 54 on VSS touch no ring. On silicon the eight pads reach the core
only along the pad ring's rails to the east and west straps.

``flow/pad_straps.py`` adds the missing metal after pdngen. Each VDD pad gets
a 20 um TopMetal2 strap from its TopMetal2 pin to the VDD ring, with a
TopVia2 array where the ring is TopMetal1 (east and west). The 53 short VDD
straps are extended to the ring. Each of the 54 north and south VSS straps
is joined on its pad's TopMetal1 rail to a new TopMetal1 strap that passes
under the VDD ring and meets the VSS ring through a TopVia2 array. A strap
is placed in the widest span of the pin that keeps 5 um from the other net
between pad and ring. Measured on the result, the new metal lies 6.0 um
from the other net on TopMetal1 and TopMetal2 and 7.4 um on TopVia2; the
only closer edge (2.0 um on TopMetal1) is a VSS rail pin's own edge next to
the pad's VDD rail. All of it is outside the core and above Metal5, where no
signal is routed, so drawing it into the hold-ECO database gives the same
layout as drawing it at the grid stage. ``flow/pdn.tcl`` run on the scan
database of ``build/aytos`` (``build/h_ir/pdnrun``) added the same 53, 5 and
54 straps. After the fix every supply pad is joined, and
``check-pad-supplies`` passes on ``build/h_ir/padfix``.

3 Drop and current density
==========================

The tool's own report for run ir3 (``build/signoff/h_ir-ir3/ir``)::

    Net              : VDD                  Net              : VSS
    Total power      : 3.72e-02 W           Total power      : 3.72e-02 W
    Worstcase IR drop: 2.15e-03 V           Worstcase IR drop: 1.75e-03 V
    Percentage drop  : 0.18 %               Percentage drop  : 0.15 %

    PASS  ir           2 of 2 items passed, 450 s
            note: static, with ideal supplies: VDD at the 5 points of power.sources;
            VSS at the 5 points of power.sources

The static drop at the workload's power (37.2 mW of cells and SRAMs; 96.36 mW
with the pads) is compared with the specification's 1.6% in the table
below. The current density is ``scripts/check_current_density.py`` on each
run's ``ir`` folder, against 70% of the technology LEF's DC limits. Run 06's
worst figure is its own ``check-current`` on the ECO database. Its per-layer
figures are the same script on run 06's currents with the hold-ECO
database, whose grid is the same.

===================  ==========================  ================================
Figure               Run 06, grid pin shapes     Run ir3, supply pads
===================  ==========================  ================================
VDD drop             0.075% (0.905 mV)           0.179% (2.15 mV)
VSS drop             0.043% (0.518 mV)           0.146% (1.75 mV)
Limit                1.6%                        1.6%
Worst density        20.8% (Metal1, VSS)         21.9% (Metal1, VSS)
TopMetal1 density    0.2%                        6.1% (VDD, west pad strap)
TopMetal2 density    0.0%                        1.8% (VDD, west pad strap)
Metal3               0.2%                        15.5% (VDD, west pad rail)
===================  ==========================  ================================

The drop more than doubles once the ring and the pad straps carry the
current, and stays a ninth of the limit on VDD. The Metal1 rails between
straps set the worst node in both runs, at the same clock buffer. The pad
straps and rails now carry each pad's current, up to 15.5% of the limit on
the west pad rail, which is still far under 70%. The worst node of each
third of the cell rows is given in the table below (``scripts/ir_map.py``).

===========  ========  ============================================  ========  ============================================
Region       VDD mV    VDD node (um)                                 VSS mV    VSS node (um)
===========  ========  ============================================  ========  ============================================
north-west   1.554     FILLER_321_1260 (985.2, 1606.5)               1.457     FILLER_325_1241 (976.8, 1625.0)
north        1.727     FILLER_337_2143 (1409.8, 1667.6)              1.661     FILLER_337_1501 (1101.1, 1670.8)
north-east   1.447     FILLER_320_2530 (1595.0, 1606.5)              1.290     FILLER_323_2527 (1593.6, 1617.8)
west         2.146     FILLER_312_1221 (967.2, 1575.7)               1.460     FILLER_305_702 (718.1, 1549.4)
centre       2.137     FILLER_312_1292 (1002.0, 1575.7)              1.754     clkbuf_leaf_7_core_clk_core (1353.5, 1307.5)
east         1.582     FILLER_244_2528 (1595.3, 1318.6)              1.467     _44062_ (1592.7, 1315.8)
south-west   1.238     clkbuf_leaf_2_core_clk_core (849.6, 978.5)    1.152     FILLER_154_1254 (983.8, 975.7)
south        1.440     FILLER_113_2198 (1436.2, 820.9)               1.347     FILLER_113_2238 (1456.1, 823.6)
south-east   1.306     FILLER_112_2527 (1594.1, 819.7)               1.193     FILLER_113_2530 (1595.5, 823.7)
===========  ========  ============================================  ========  ============================================

The worst drop lies in the upper middle of the core, where the SRAM block
leaves the longest rail runs between straps, and not near a pad. The map
below shows each node's drop, VDD on the left and VSS on the right, on one
scale from blue (0) to red (2.146 mV). The blank areas are the SRAMs, whose
supply nodes are their pins. It was drawn by ``scripts/ir_map.py
build/signoff/h_ir-ir3/ir --volts 1.2 --size 240 --png runs/09_ir_drop.png``.

.. image:: 09_ir_drop.png

4 Signal routing top layer
==========================

Sign-off counts ports toward ``routing.top_layer``, and its ``routing``
check failed on 58 nets above Metal5 both in run 06 and on the hold-ECO
layout (``build/signoff/eco_hold_layout``)::

    top_layer fail 58 nets above Metal5: core_clk on TopMetal2 at 1220.000 2464.500 um, ...

The database has exactly 58 signal ports, each a 70 x 3 um TopMetal2 pin
at the outer edge of its pad cell, where ``place_io_terminals`` copies the
pad's bond pin. The signal nets in sign-off's ``routing/nets.def`` hold no
TopMetal or TopVia shape, and sign-off's wire length is 0 um on TopMetal1
and TopMetal2. The pad pins are therefore the whole cause.

``check-top-layer`` (``scripts/check_top_layer.py``, ``scripts/layers.mk``)
stands in for it. It decodes every signal and clock net's wires and vias
and its special wiring, and counts port pins, on each layer above Metal5. A
port pin is excepted only when it lies inside a pin shape of a pad cell's
terminal on the same net and layer. Cell pins are the cell's own and are
not counted. On the hold-ECO layout it reported::

    50865 signal and clock nets, 438919 wire segments and 373939 vias, top layer Metal5
    layer        wires    vias    pins  pad pins
    TopVia1          0       0       0         0
    TopMetal1        0       0       0         0
    TopVia2          0       0       0         0
    TopMetal2        0       0       0        58
    TOP LAYER CHECK PASS

``check-top-layer-fault`` adds one 20 um TopMetal1 segment to the routing of
net ``_00000_`` (``tests/cases/top_layer_wire.py``), and the check failed
on it as required::

    TopMetal1        1       0       0         0
      _00000_ wire on TopMetal1 at (1692.00, 1393.82)
    TOP LAYER CHECK FAIL: 1 shapes above Metal5

``check-pad-supplies`` fails on a copy of ``build/h_ir/padfix`` without the
VDD pads' straps (``tests/cases/drop_pad_straps.py``) with "5 supply pads
not joined to the ring".

5 Not run
=========

- The flow was not rebuilt from the grid stage with the new straps, so
  ``build/aytos`` still lacks them and ``check-pad-supplies`` fails on it
  (8 of 10 pads). The next full pass carries them.
- No GDS was merged with the straps, so DRC and LVS have not seen them.
  Sign-off's ``grid`` (11 of 11) and ``routing`` checks on
  ``build/h_ir/padfix`` passed (``build/signoff/h_ir-layout``, commit
  bfb47eb): 0 router violations with the fixed wires included, 0 shorts,
  0 opens, and only the listed ``top_layer`` item open.
- The drop was judged at the typical corner only, which is sign-off's
  default for ``ir``. The pad cells' own resistance from bond pad to
  core-side pin is not modelled.
- The working tree held uncommitted RTL edits of other work during these
  runs. The power figure comes from the netlist in the database, and it
  equals run 06's within 0.01 mW.
