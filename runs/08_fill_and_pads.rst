======================================================
Run 08: metal fill, bond-pad exit metal and antennas
======================================================

The hold-ECO layout of run 06 was streamed again with its database
unchanged. ``make -o build/h_drc/eco_hold/aytos.odb gds BUILD=build/h_drc`` at
commit cdf41a6 read the DEF of ``build/aytos/eco_hold`` and wrote a GDS of
194.2 MB in 1,344 s, and ``signoff run signoff/aytos.toml --only drc,lvs -D
build=build/h_drc -j 3 --out build/signoff/h_drc-drc1`` judged it.
The figures before are those of run 06 (``build/aytos/gds/aytos.gds``,
``build/signoff/aytos``). Densities come from the kit's density deck where
sign-off ran it, and from ``make gds-density``, which measures the die and
its 36 windows of 800 um as the deck does. On the run 06 GDS it gives the
deck's 30.3% on Metal2 and the same 9, 6, 4 and 2 low windows on Metal2 to
Metal5.

1 Metal fill
============

1.1 Cause
---------

The run 06 fill kept 1 um from drawn metal on Metal2 to Metal5 and placed
squares of 3.5, 1.5 and 1 um on one grid for the whole die. Between the
routes of the logic area the free gaps are 1 to 3 um wide, so few squares
fitted there. In the 200 um tile at (1300, 1000) um, Metal2 was 10.9% drawn
and 1.7% fill. The SRAMs are not the cause, because their own Metal1 to
Metal4 are 36 to 47% dense, and the ring between core and pads already had
fill.

1.2 Fix
-------

``flow/fill.py`` keeps 0.47 um from drawn metal (MFil.c is 0.42 um, plus the
0.05 um guard of every fill spacing), 0.6 um between fill shapes (MFil.b of
the kit's rule table, while its extra deck checks 0.42 um) and 1.05 um from
TRANS. The die is filled in tiles of 200 um. In each tile, 3.5 um squares
1.5 um apart go in first, which holds open areas near 50%, and then bars of
2.0 x 4.4, 1.0 x 4.4 and 1.0 x 2.0 um along the layer's routing direction
and 1 um squares, each pass at an origin chosen for each free polygon. Two
shapes of one pass closer than 0.6 um are both dropped (529 on Metal2), and a
shape off the 5 nm grid is moved onto it within the guard. A check of the
Metal2 fill on a trial GDS found no width under 1.0 um, none over 5 um, no
space under 0.6 um and nothing closer than 0.42 um to Metal2 or 1.0 um to
TRANS.

The table below gives the density over the die and the lowest 800 um window
of each layer before and after (``make gds-density``, and the gds log of
``build/h_drc``).

=========  ==============  ==============  ==================  ==================
Layer      Global, run 06  Global, run 08  Lowest window, 06   Lowest window, 08
=========  ==============  ==============  ==================  ==================
Activ      39.9%           39.7%           not judged          not judged
GatPoly    17.2%           17.0%           not judged          not judged
Metal1     44.3%           46.0%           40.3% (800, 800)    40.7% (800, 800)
Metal2     30.3%           38.0%           15.5% (1200, 800)   30.0% (800, 800)
Metal3     41.4%           48.4%           19.4% (800, 800)    29.1% (800, 800)
Metal4     43.1%           51.0%           20.5% (1200, 800)   36.3% (800, 800)
Metal5     45.2%           54.3%           22.2% (800, 800)    41.5% (800, 800)
TopMetal1  46.9%           47.1%           not judged          not judged
TopMetal2  46.7%           46.9%           not judged          not judged
=========  ==============  ==============  ==================  ==================

The highest window after the change is 63.6% (Metal5), under the 75% of
MFil.k, and the highest global figure is 54.3% (Metal5), under 60%. Metal
fill took 610 s in place of 1,250 s.

The kit's density deck agrees (``drc/density.log`` of each sign-off run),
and found no window under 25% or over 75% after the change::

    run 06   Metal2     Density % = 30.28%  [Min = 35.00%,  Max = 60.00%]
    run 08   Metal2     Density % = 37.98%  [Min = 35.00%,  Max = 60.00%]
    run 08   Metal3     Density % = 48.42%  [Min = 35.00%,  Max = 60.00%]
    run 08   Metal4     Density % = 50.98%  [Min = 35.00%,  Max = 60.00%]
    run 08   Metal5     Density % = 54.34%  [Min = 35.00%,  Max = 60.00%]

2 Bond pads
===========

2.1 Cause
---------

Each pad cell of the kit ends at its outer edge with a 70 x 3 um pad pin on
Metal3 to TopMetal2, and its IOVSS bus starts 4 um behind the pin. The run 06
bond pad abutted the pin, so the metal leaving the pad opening was the 3 um
pin alone, against the 7 um that Pad.fR recommends. That gave one marker per
pad on each of Metal3 to TopMetal2.

The 27 further TopMetal2 markers are at the nine supply pads with a
TopMetal2 plate (five ``sg13g2_IOPadVdd`` and four ``sg13g2_IOPadIOVdd``), two
on each of the east, west and south sides and three on the north side. Their
plate joins the pin in three fingers between x = 7.5 and 72.5 um, so the
deck finds four short pieces of exit (2.5, 5, 5 and 2.5 um wide) in place of
one, which makes 36 markers at nine pads. The pads listed first in the
report happened to be on the east side.

2.2 Fix
-------

``flow/gds.py`` places the bond pad 7 um further out, centred 42 um outside
the pad cell's edge, and draws a 70 x 7 um strip on each of Metal3 to
TopMetal2 between the pad and the pin, in the top cell. The exit metal is
then 10 um long on every layer and at every pad. The pad opening keeps
26.6 um from the seal ring (Pad.dR recommends 25 um).

Sign-off's ``drc`` on run 06 (``build/signoff/aytos/report.json``, lines cut
at 100 characters)::

    FAIL  drc  3 of 13 items passed, 3042 s
      fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1289.50, 1303.00)
      fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
      fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any
      fail rule/M4Fil.h: 4 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any
      fail rule/M5Fil.h: 2 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
      fail rule/Pad.fR_M3: 76 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um'
      fail rule/Pad.fR_M4: 76 of '6.9. Pad.fR_M4 : Min. recommended M4 exit length is 7.0 um'
      fail rule/Pad.fR_M5: 76 of '6.9. Pad.fR_M5 : Min. recommended M5 exit length is 7.0 um'
      fail rule/Pad.fR_TM1: 76 of '6.9. Pad.fR_TM1 : Min. recommended TM1 exit length is 7.0 um'
      fail rule/Pad.fR_TM2: 103 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um'

The same check on run 08 (``build/h_drc/signoff_drc1.log``)::

    PASS  lvs          25 of 25 items passed, 1360 s
    FAIL  drc          3 of 6 items passed, 3712 s
            fail pending/rule/M2.j: nothing fails under the pending row aytos:drc:rule/M2.j: remove the row
            fail pending/rule/M*Fil.h: nothing fails under the pending row aytos:drc:rule/M*Fil.h: remove the row
            fail pending/rule/Pad.fR_*: nothing fails under the pending row aytos:drc:rule/Pad.fR_*: remove the row

Every deck of run 08 (main, extra rules, density) wrote an empty marker
database, and ``drc_violations`` is 0. The check fails only on the three rows
of ``signoff/pending`` that nothing fails under any more, which must be
removed.

3 Antennas at the SRAM inputs
=============================

3.1 Macro views
---------------

Every input of the four SRAM types in use carries ANTENNAGATEAREA in its LEF
(90, 282, 308 and 312 inputs, mostly 0.20085 um2), and every output carries
ANTENNADIFFAREA, so the flow's ``check_antennas`` judges the nets into the
macros.

3.2 Strict deck
---------------

``make check-antenna-strict`` (``scripts/antenna.mk``) runs a copy of the
kit's antenna deck in which a diode protects a net only from the layer that
joins it, and fails on a ratio above 220 (the kit's limit is 200) or on any
marker of its other rules. ``make check-antenna-strict-fault`` shows that it
passes one bare ``RM_IHPSG13_1P_256x16_c2_bm_bist`` and fails once a 600 um
Metal2 wire (156 um2) with no diode is added on its A_ADDR[0] pin (ratio
822.3). Each
bare SRAM type in use passes too.

The check gave the same result on the run 06 GDS and on the run 08 GDS
(``build/h_drc/antenna_base`` and ``build/h_drc/antenna``), because the deck
does not read fill::

    Ant.b_Metal2               14
    Ant.b_Metal3               16
    Ant.b_Metal4               22
    Ant.b_Metal5               22
    Ant.b_TopMetal1            22
    Ant.b_TopMetal2            22
    markers: 118, over 220: 24, ratio unread: 0
      Ant.b_Metal2 ratio 262.9: polygon: (1828.01,558.78;1828.01,559.34;1828.14,559.34;1828.14,558.78)
    ANTENNA CHECK FAIL: 24 markers over 220 or not judged

Two nets stand above 220, ``net20616`` into A_ADDR[8] and ``net20474`` into
B_ADDR[8] of ``u_core.u_fbuf1``, both at a ratio of 262.9. Each runs 190 um
straight up on Metal2 from its pin (y = 612.8 to 803.0 um) and meets its
driver (``wire20617``, ``wire20475``) only on Metal3, so while Metal2 is
etched the input gate of 0.2009 um2 carries 52.6 um2 of metal and no diode. Nine more gates, seven of them inside
SRAMs and two in logic cells, stand between 200.3 and 217.5.

4 Checks not passed or not run
==============================

``lvs`` passed on the run 08 GDS (25 of 25 items, 1,360 s, 175,714
instances, 52,597 nets and 60 ports compared, 0 opens and 0 shorts). No other
sign-off check was run, because the database is the one that run 06 judged.

The following are open or were not run:

- ``check-antenna-strict`` fails on both GDS files (two nets above 220). The
  repair is a layout-stage change, a diode beside every SRAM input before
  global routing (2,128 diodes, which legalized on the clock-tree database of
  run 06 with 2.0 um of mean displacement), and has not been routed or
  judged.
- The two antenna targets were run through a wrapper makefile, before the
  ``Makefile`` included ``scripts/antenna.mk``.
- The project's own fill check (width, space, MFil.c, MFil.d, grid) was run
  on the Metal2 fill of a trial GDS alone. On the run 08 GDS the decks
  checked MxFil.a1, a2, b, c and d on Metal1 to Metal5 and found no error.
