=================================================
Run 10: parasitics against sign-off's extraction
=================================================

The routed database of run 06 (``build/aytos/route``) read +1.86 ns of setup
slack in the route stage's own report, where sign-off's parasitics of the
same database read -0.81 ns at the slow corner. This run finds where the
2.67 ns went, makes the flow's extraction equal to sign-off's and fits the
placement and global-route estimates to that extraction.

Every figure below comes from a scratch OpenROAD session in ``build/h_rc``
with one thread, the slow corner alone, ``constraints/layout.sdc`` and
propagated clocks from the clock tree onwards. The "before" sessions used
``flow/common.tcl`` as committed in 3896a01 (unchanged up to dd42a02), the
"after" sessions commit 74f7052. Sign-off's SPEF files are those of
``build/signoff/route_parasitics``, which sign-off extracted from the same
routed database. No stage of the flow was run again.

1 Cause
=======

The table below splits the 2.67 ns between sign-off and the route stage's
report into the four candidates.

==============================  ===============  ======================================
Candidate                       Setup slack      Finding
==============================  ===============  ======================================
Route stage as committed        +1.857 ns        no SPEF read, 52,274 drivers without
                                                 parasitics (``r_none``)
Flow's SPEF read back           -0.289 ns        2.146 ns of the gap (``r_flowrcx``)
Extraction rules                0                the flow platform's file and the
                                                 kit's are the same bytes
Via resistance                  0                see below
Capacitance scale by corner     -0.808 ns        0.519 ns of the gap (``r_signoff``)
==============================  ===============  ======================================

The route stage extracted and wrote its SPEF but never read it, so its
report timed every net without wire. This was the largest part.

The flow platform's estimate settings set every cut layer to 2 ohm (Via1 to
Via4) and the top vias to 0.4 and 0.22 ohm, and those values are stored in
every database that the flow writes. OpenRCX takes a via's resistance from its
via definition before its cut layer, and every via on a signal net is one of
the technology LEF's vias, each with its own 20 ohm. The flow's SPEF, with 2
ohm cut layers, is therefore identical to sign-off's typical SPEF after the
header, and setting the cut layers to the kit's values changes no byte. The
2 ohm did reach the estimates, which placed every via at a tenth of its
resistance.

Sign-off extracts once and writes the same values for every corner, with
``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast one.
Resistance is not scaled. Its summed wire capacitance is 689.006 pF slow
and 615.184 pF typical, which is the same factor of 1.1200. The comparison
of the flow's SPEF before this run with sign-off's slow SPEF, net for net
(``flow/rc_calibrate.py compare``)::

    total     sum       615183.7       689005.7  ratio 0.8929  median 0.8929  worst net   10.71%  MISS
    coupling  sum       243836.9       273097.3  ratio 0.8929  median 0.8929  worst net   10.71%  MISS
    res       sum      9140024.7      9140024.7  ratio 1.0000  median 1.0000  worst net    0.00%  ok

Sign-off's own report for ``func`` at the slow corner reads -0.599 ns, not
-0.808 ns. With the same SPEF and ``constraints/func.sdc`` the flow's
session also reads -0.808 ns, and it reads -0.599 ns once it loads
sign-off's Liberty set (``l_orfs`` against ``l_kit``). Sign-off times the
standard cells with the layout flow platform's Liberty (revision 0.1.3),
while the flow reads the kit's own (revision 0.1.4). The flow's figure is
therefore 0.21 ns pessimistic against sign-off's verdict. This is left as
it is, because the flow uses the kit's views.

2 Fix
=====

``extract_corners`` in ``flow/common.tcl`` extracts once with the kit's
rules and the kit's cut resistances set in the session, as sign-off does,
then writes one SPEF per loaded corner after ``adjust_rc`` has scaled
ground and coupling capacitance by 1.12 (slow), 1.00 (typical) or 0.88
(fast). Each file is read back for its own corner. Note that ``adjust_rc``
scales the extracted values, not the last adjusted ones. In a session with
the slow and fast corners, and in one with all three, every file equals
sign-off's net for net::

    total     sum       689005.7       689005.7  ratio 1.0000  median 1.0000  worst net    0.00%  ok
    res       sum      9140024.7      9140024.7  ratio 1.0000  median 1.0000  worst net    0.00%  ok

``set_estimates`` now sets each routing layer, each via and the placement
figures from ``nominal_rc``, with the same capacitance scale by corner and
``-corner`` when more than one corner is loaded. The values were fitted by
``flow/rc_calibrate.py fit`` to the nominal extraction of the routed
database. ``flow/extract.tcl`` writes its inputs::

    BUILD_DIR=build/aytos RC_DIR=build/h_rc/rc THREADS=1 openroad -exit flow/extract.tcl
    python3 flow/rc_calibrate.py fit build/aytos/route/aytos.def build/h_rc/rc/aytos_typ.spef \
        --steiner build/h_rc/rc/steiner.spef --classes build/h_rc/rc/classes.spef

Each net's extracted capacitance and resistance is fitted against its routed
length on each layer (from the DEF), with every via at the LEF's 20 ohm.
With the via resistance left free the fit returns 20.1 ohm for each cut,
and the resistance fit has r2 = 1.0000. The capacitance fit (r2 = 0.972) is
scaled by 1.029 so that it keeps the summed capacitance, since pin access
and via pads add a little to every net. The fitted figures at nominal are
listed in the following table.

=========  ============  ==========  ==========
Layer      Wire (um)     ohm/um      fF/um
=========  ============  ==========  ==========
Metal2     919,517       0.4449      0.1302
Metal3     1,293,719     0.4489      0.1713
Metal4     970,014       0.4378      0.1630
Metal5     653,473       0.4407      0.1771
=========  ============  ==========  ==========

Placement estimates measure a Steiner tree and add one average via at each
pin, so their figures are the extracted R and C of a class of nets divided
by the Steiner length of the same nets, less the pin vias. The estimator
times non-leaf clock nets with the clock figures and all others, leaf clock
nets among them, with the signal figures. ``flow/extract.tcl`` tells the two
apart by a second estimate with a doubled clock capacitance. Signal nets
are routed 1.113 times their Steiner length (3,667,427 against 3,295,972
um), which gives 1.6858 ohm and 0.1794 fF per Steiner um at nominal. Clock
nets give 1.5249 ohm and 0.1451 fF.

3 Results
=========

The next table gives the worst setup and hold slack at the slow corner on
each stage's database of run 06, before and after, against sign-off's
-0.808 ns and -0.208 ns on the routed database. The placement row has no
clock tree and times ideal clocks, as the placement stage does.

=========  ==========================  =================  =================  =============
Stage      Parasitics                  Before (ns)        After (ns)         Off sign-off
                                       setup / hold       setup / hold       after (ns)
=========  ==========================  =================  =================  =============
place      placement estimate          +0.153 / -0.571    -0.443 / -0.547    0.365
cts        placement estimate          +0.230 / -0.045    -0.346 / -0.022    0.462
grt        global-route estimate       -0.383 / -0.279    -0.656 / -0.122    0.152
route      flow's extraction           +1.857 / -0.753    -0.808 / -0.208    0.000
route      sign-off's SPEF             -0.808 / -0.208    -0.808 / -0.208
=========  ==========================  =================  =================  =============

The sessions were ``b_place_ideal``, ``b_cts``, ``b_grt``, ``r_none`` and
``r_signoff`` before, and ``t_place``, ``t_cts``, ``t_grt`` and ``t_route``
after, each with its log in ``build/h_rc``. The aim was 0.43 ns (5% of the
8.51 ns period). The route and global-route rows meet it, the placement row
meets it with ideal clocks, and the clock-tree row misses it by 0.03 ns.

The clock-tree miss is the placement estimate's view of long nets, not its
figures per um. On the routed database itself, the placement estimate now
gives exactly the extraction's summed capacitance and resistance (ratio
1.0000, ``t_route_place``), yet it reads -0.348 ns. It gives nets below
5 fF 1.165 times their extracted capacitance and nets above 100 fF only
0.735 times, because the router takes nets of 100 to 200 fF over 1.33
times their Steiner length and larger ones over 1.67 times, against 1.00
to 1.04 times for smaller nets. The worst path runs through such nets. Net
``_06010_`` (``_27575_/Y``, an ``sg13g2_a21oi_1``) is routed over 766 um
against a 534 um Steiner tree. The global-route estimate follows the
detours (0.995 on nets above 100 fF) and reads -0.699 ns on the routed
database (``t_route_grt``).

4 Not run
=========

- No stage was run with the new figures, so their effect on placement, the
  clock trees and repair is not known. The figures above re-time run 06's
  databases only.
- The ECO stages, the typical corner and hold at the fast corner were not
  tabulated. One session with both corners checked the per-corner reading
  and found the fast SPEF equal to sign-off's.
- The fit comes from one routed database. It should be repeated after a
  large change of the floorplan or the routing layers.
- The 0.21 ns between the kit's Liberty and the one sign-off reads is not
  resolved.
- The comparison fails on the flow's SPEF from before this run (ratio
  0.8929) and on a copy of the new slow SPEF with one ground capacitance
  raised by 1 fF (``fault_one_net``, worst net 8.36%, exit 1).
