==========================================================
Run 19: release 1.2's base and the metal-only change (1.3)
==========================================================

Run 19 rebuilds release 1.2's layout from the current commit, adds the
layout revision field of the status word to it as a metal-only change on
spare gates, and takes the result through sign-off, the hand-off views and
the project checks. It is release 1.3.

1 The base
==========

The RTL now carries the field as the parameter ``LAYOUT_REVISION`` of
``aytos`` (commit 6f84f28). The base synthesis sets it to release 1.2's
value 0, and the netlist it gives is release 1.2's byte for byte, so every
layout stage after it has the inputs it had for release 1.2. The floorplan
stage now judges the netlist by its content alone, so that a synthesis run
again with the same result leaves the layout stages as they are.

The base stands in two build folders, both made with ``THREADS=8``:

* In a new clone with an empty build folder, one ``make eco_fix`` at commit
  6f84f28 ran every stage from synthesis to ``eco_fix`` (2 h 44 min, status
  0).
* Run 18's clone holds the stages that make built there from an empty
  folder for release 1.2 (run 18 record). Brought forward to commit 139cd6b
  and later, make ran the synthesis again, which gave the same netlist, and
  found the content stamp of every layout stage from ``floorplan`` to
  ``eco_fix`` equal to the one that its database was made under, so it made
  none of them again. Run 19's change, sign-off, hand-off and checks ran in
  this clone.

The first clone's files equal run 18's by md5 at every stage, and run 18's
equal run 17's, which is release 1.2 (run 17 and run 18 records):

=======================  ================================
File                     md5 (both builds)
=======================  ================================
``synth/aytos.v``        7d24f16f233806d8cee09803cac07c75
``floorplan/aytos.odb``  ef1266cc2bc2f34966211b47d095da9e
``scan/aytos.odb``       301ef42f25aca141892c191520dee4ce
``pdn/aytos.odb``        78c199911205f8ac218ca4f57bff78d6
``place/aytos.odb``      d67fb0ddb9dcc879aa4afe8dad3ecebf
``cts/aytos.odb``        54435b2eee332baecdcd8b48d572062f
``grt/aytos.odb``        4493eeacd018375eef83133a849dd3b7
``route/aytos.odb``      265a7f7db6ba5fafa7d84ca71ca24d05
``eco/aytos.odb``        6725e7ab0aba768560e5bfba2718468c
``eco_hold/aytos.odb``   741de840f60d5eac2cbca6fbf42cc707
``eco_fix/aytos.odb``    9f204a5173da8f3d7407786892ec5f76
``eco_fix/aytos.def``    e8e2bc827f2c7fa866e84af0fab6209b
``eco_fix/aytos.v``      d78098979e2b686a70d95c12200010ae
=======================  ================================

A clean build of commit f9dad2f on another machine gave these sha256
figures, and both builds here match all three:

=======================  ================================================================
File                     sha256
=======================  ================================================================
``synth/aytos.v``        b461e29eb272f6e4c7656a33b0f299a4cd490ab85595fee7eff41c1f92169f1b
``eco_fix/aytos.odb``    202d6a6323ebba2274df090959bcaf004dbb7ca22be28816f85eb2a370b3bbfb
``eco_fix/aytos.def``    0ca8faa9892bb8bfe67847f6e5f211c2425f5e32eacba9142bd71215b3b490b0
=======================  ================================================================

Run 18's hand-off manifest, made from its build of release 1.2's commit
407d331, also gives the three hand-off sha256 figures of that clean build
(``aytos.v`` d27e6f1f..., ``aytos_pg.v`` 9be03a85..., ``aytos.lef``
292d3fe3...), and its hand-off files have the sizes of release 1.2's notes.

The second clone, brought forward to commit 83554b6, then wrote the base's
GDS from its ``eco_fix`` database with ``make base-gds`` and compared it with
release 1.2's (run 17's) GDS by ``make base-gds-compare``, record by record
(``scripts/gds_compare.py``)::

    17136312 records, 533 date records differ, 0 other records differ
    GDS COMPARE PASS

The same script fails on the changed chip's GDS against release 1.2's
(section 4), as it must.

2 The change
============

``flow/eco_metal.tcl`` found the objects by query and wrote its record
(``build/aytos/eco_metal/changes.txt``)::

    layout revision 0 to 1, status bits 16
    bit 16: register u_core.u_ring.shift_q\[16\]$_DFF_PN0_ at (1677.4, 1430.7) um
      old logic sg13g2_nor2b_1 _38750_, output cut with its net _01293_
      update net net13823 < net13824 < net18778 < net16326 < net18781 < net18777 < net18780 < ring_upd_core, 6 loads before, a pin 52.2 um from the group
      spare group spare_7_6 at (1616.0, 1472.7) um, 103.3 um from the register
      sg13g2_nor2_2 spare_7_6_4: A net13823, B u_core.u_ring.shift_q\[15\], Y eco_metal_shift_q16_n
      sg13g2_inv_2 spare_7_6_6: A eco_metal_shift_q16_n, Y eco_metal_shift_q16_d to u_core.u_ring.shift_q\[16\]$_DFF_PN0_/D
      cut from tie nets spare_7_6_11_low, spare_7_6_12_low
    routing round 1: 6 nets, 6 router markers on them, 805 s
      _04028_ blocks a changed pin and is routed again
    routing round 2: 7 nets, 0 router markers on them, 811 s
    nets routed again:
      net13823                            8 pins    161.0 um
      u_core.u_ring.shift_q\[15\]         5 pins    179.1 um
      eco_metal_shift_q16_n               2 pins      5.4 um
      eco_metal_shift_q16_d               2 pins    102.0 um
      spare_7_6_11_low                    7 pins     46.7 um
      spare_7_6_12_low                    8 pins     27.8 um
      _04028_                             5 pins    129.2 um
    stage time 1629 s

Status bit 16 is ring register bit 16. Its present logic was one
``sg13g2_nor2b_1`` (``~ring_upd & bit 15``), whose output now drives
nothing. The spare ``sg13g2_nor2_2`` and ``sg13g2_inv_2`` of group
``spare_7_6`` give ``ring_upd | bit 15``. Their ``ring_upd`` comes from the
buffered copy nearest the group that can take one more load within the
fanout limit of 8 (``net13823``, 6 loads before, traced back to the pad
through buffers and delay cells only). Bits 17 to 19 keep their logic.

The cells whose pins changed are the register (D), the old gate (its output
left open), and ``spare_7_6_4`` and ``spare_7_6_6``, whose inputs left the
tie nets ``spare_7_6_11_low`` and ``spare_7_6_12_low``. No cell was added,
removed, moved, resized or turned. The nets routed again are given below
with their routed length in um before and after (from the DEF).

==============================  ======  =====
Net                             Before  After
==============================  ======  =====
``net13823`` (``ring_upd``)     108.7   161.0
``u_core.u_ring.shift_q[15]``   57.1    179.1
``eco_metal_shift_q16_n``       new     5.4
``eco_metal_shift_q16_d``       new     102.0
``spare_7_6_11_low``            47.7    46.7
``spare_7_6_12_low``            30.1    27.8
``_04028_``                     127.8   129.3
``_01293_``                     23.2    removed
==============================  ======  =====

Routing went in two rounds, each from the base. The first routed the six
changed nets and left six router markers between the inverter's new output
net and an old net, ``_04028_``, whose Metal2 wire passed over the spare
inverter's output pin. The second round routed that net with them and left
no marker on any of the seven. The new wires are on Metal1 to Metal4 with
Via1 to Via3; nothing was routed on Metal5 or above.

The router also marks 540 places on the base's own wiring in every round.
They are the same 540 markers, by type, nets and box, as on release 1.2's
database routed with nothing changed (Metal1 spacing between the rails and
nets of the clock trees' nondefault rule), and the kit's deck passes
release 1.2's GDS. In the first trial of the stage the router also rewrote
212 of those clock nets near its work without their tapered ends, so the
stage keeps every wire of the base and takes from the router only the wires
of the nets that it routed again. The DEF of the result differs from the
base's in those seven nets and the removed net alone, compared net by net.
The antenna check of the stage found no violation, so no diode was needed.

The stage took 1,629 s: two routing rounds of 805 and 811 s, the rest in
the assembly.

3 What failed first
===================

The first build of the stage (commit b4d2d43) tapped ``ring_upd`` from the
old gate's own input net. The old gate keeps its inputs, so that net went
from 8 loads to 9, and sign-off's ``electrical`` check failed in every mode
and corner::

    FAIL  electrical   19 of 28 items passed, 151 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place13834/X 9 (at most 8)

That run was stopped. The stage now takes the copy of ``ring_upd`` nearest
the spare group with a load to spare (commit a34f7cc), and the build was
made again from ``eco_metal`` on.

4 Sign-off
==========

The whole run (``build/signoff/aytos`` of run 18's clone, at commit
a34f7cc) ended::

    PASS  equiv        6 of 6 items passed, 135 s
    PASS  frozen       11 of 11 items passed, 168 s
    OPEN  routing      5 of 6 items passed, 836 s
    PASS  rtl          6 of 6 items passed, 1541 s
    PASS  lvs          25 of 25 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 2683 s
    SIGNOFF OPEN aytos (not signed off): 30 passed; open: routing;
    not applicable: rebuilt, levels, record

``frozen`` compared the layout with the ``eco_fix`` database, keeping
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` and the layers TopVia1 to TopMetal2: every
item passed with 0 changes, and the figures are ``cells_added=0
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8``. ``equiv``
compared the layout with the RTL resynthesized at the new value
(``resynth``), and ``rtl`` with the RTL itself; ``gatesim`` ran the bench,
which now expects the field at 1 in every status word, on both netlists
(18 of 18). The only open row is release 1.2's ``tool:`` row
``aytos:routing:top_layer``, for the same 58 bond pins; ``make
check-top-layer`` stands in. ``--record`` rewrote ``runs/signoff.csv``: the
synthesis cell count is now ``resynth``'s (30,749 against the base's
30,974), and the setup slack and wire length moved in their last digits.

As a trial, the stage's database with one cell moved by one site
(``spare_0_0_2``, 0.48 um to the right) was given to ``--only frozen``
with its own output folder, and the check failed::

    FAIL  frozen       9 of 11 items passed, 52 s
            fail base_layers: 2 changes: spare_0_0_2 (sg13g2_nand2_2 gone from
            444.96 567.0 R0), spare_0_0_2 (sg13g2_nand2_2 new at 445.44 567.0 R0)
            fail placement: 1 changes: spare_0_0_2 (was 444.96 567.0 R0,
            is 445.44 567.0 R0)

The release run beside it (``--release -j 4``, its own output folder)
ended ``SIGNOFF FAIL aytos (not signed off): 31 passed; failed: routing;
not applicable: rebuilt, levels``, since a release run allows no open row.

Sign-off's worst slack by mode and corner is given below (ns, setup and
hold). It differs from release 1.2's in the last digit at most: ``mbist``
hold at the typical corner reads +0.119 ns against +0.120 ns, since the new
wires couple to clock nets beside them (core_clk's latency moved by 0.1 ps).

=====  ================  ================  ================
Mode   Slow              Typical           Fast
=====  ================  ================  ================
func   +0.287 / +0.166   +3.280 / +0.106   +3.614 / +0.068
shift  +3.775 / +0.166   +5.772 / +0.106   +6.793 / +0.068
mbist  +0.267 / +0.168   +3.280 / +0.119   +3.614 / +0.068
=====  ================  ================  ================

The egress outputs meet hold by +0.137 ns at the fast corner and setup by
+1.937 ns at the slow corner. Clock-pin slew is 111.9 ps, static drop 3.00 mV
on VDD (0.250%), power 103.2 mW, utilization 54.6%, DRC 0 markers and LVS
25 of 25 items.

``make eco-paths`` reports the worst setup and hold through each changed
net in every mode and corner, on sign-off's parasitics of the changed
layout (``scripts/eco_paths.tcl``). The worst of each is given below.

=====  ================  ================  ================
Mode   Slow              Typical           Fast
=====  ================  ================  ================
func   +1.038 / +0.542   +3.913 / +0.292   +5.541 / +0.159
shift  +16.643 / +0.542  +18.607 / +0.292  +19.689 / +0.159
mbist  +1.038 / +0.542   +3.913 / +0.292   +5.541 / +0.159
=====  ================  ================  ================

The worst setup through the changed nets is on ``_04028_``, the old net
routed again with them, on a ``core_clk`` path of the AES state (+1.038 ns
at the slow corner in ``func`` and ``mbist``). The worst hold is from
ring bit 15 to ``cmd_data_q[15]`` (+0.159 ns at the fast corner). The new
logic itself gives the register +0.268 ns of hold from ring bit 15 and
+0.627 ns from ``ring_upd`` at the fast corner, and at least +18.4 ns of
setup within the 40 ns ``ring_clk`` period. These are the project's own
report with sign-off's parasitics and the SDC's derates, not sign-off's
figures, which judge every path at once (section 4).

The merged GDS compared with release 1.2's by ``scripts/gds_compare.py``
fails, as it must for a changed chip::

    17136312 records, 533 date records differ, 11110970 other records differ
    GDS COMPARE FAIL

5 Hand-off and project checks
=============================

``make handoff`` wrote and read back every view (``READBACK PASS``,
``TABLES PASS: 5 tables match the final layout``, ``HANDOFF PASS``). The
manifest (``runs/19_manifest.txt``, generated by ``scripts/handoff.py``)
names the stage ``eco_metal`` and commit a34f7cc "with uncommitted
changes", since ``--record`` had rewritten ``runs/signoff.csv`` in the
clone by then; the rewritten file is committed after the run. It lists the
sha256 of every stage database, from the base synthesis and ``resynth``
to ``eco_metal``. The abstract LEF, the SDC files and the scan tables are
release 1.2's byte for byte; the netlists, Liberty views, SPEF files and the
GDS differ. The spare table marks ``spare_7_6`` with cells 4 (``nor2_2``)
and 6 (``inv_2``) in use.

The project checks of ``make signoff`` ran on the changed layout and its
netlist, each with its planted fault:

========================================  ==============================================
Check                                     Result
========================================  ==============================================
``check-floorplan``                       pass; the turned key SRAM caught
``check-final-clock-gating``              7,301 of 7,627 flops behind gates (95.7%)
``check-utilization``                     54.6% (51 to 55%); the extra cells caught
``check-spares``                          121 groups, worst 150.1 um; the missing
                                          group caught
``check-tm2``                             pass; lines 4 um apart caught
``check-current``                         29.7% worst (Metal1, VSS); the raised
                                          segment caught
``check-scan-shift``                      4 chains of the changed netlist; the cut
                                          chain caught
``check-idle-power``                      8.84% (3.885 of 43.973 mW); both faults
                                          caught
``check-xreset``                          RTL and changed netlist; the register
                                          without reset caught
``check-root-gates``                      7 gated clocks stopped for 587 edges;
                                          both faults caught
``check-top-layer``                       pass; the TopMetal1 wire caught
``check-pad-supplies``, ``pad-current``   pass; the pad without straps and the
                                          pad without a source caught
``check-antenna-strict``                  no marker over 220; the long SRAM input
                                          wire caught
``check-handoff-fault``                   4 of 4 faults caught, the missing stage
                                          database among them
``check-scan-vectors``                    4 chains, 0 errors; the cut chain caught
========================================  ==============================================

6 The bench on release 1.2's RTL
================================

The bench now checks the layout revision in every status word that it
reads and, in ``+test=commands``, reads the status after a ring reset and
after NOP, KEY_WRITE, SETUP_WRITE, SETUP_READ, op 15 and BIST_START, and
fails if a kind was not read (14 reads on the RTL). Run once on a scratch
copy with all of ``rtl/`` taken from commit f9dad2f (release 1.2), all nine
bench runs failed, the first at::

    ERROR at 11788.100 ns: ring status word a5c300000000000000000000000020000000
    reads layout revision 0, expected 1

with ``SIGNOFF FAIL aytos (not signed off): 0 passed; failed: bench``. Each
run stopped at its error limit in the start-up, so a second scratch run with
a higher limit (not kept) reached the directed case, which failed on all 14
reads. On the new RTL, ``--only lock,design,bench,coverage,mutants,goals,faults``
passed every check but ``goals``, which needs a layout figure that a run
without a layout does not measure (``die_area_um2``); the throughput goal
in it read 55 cycles. Coverage (99.895% of lines, 99.642% of branches) and
mutants (26 of 30 and 16 of 20, the same eight survivors) are as before.

7 Pictures
==========

``runs/aytos_gds.png`` is redrawn from run 19's merged GDS
(``flow/gds_picture.py``, 800 pixels). Redrawn from run 17's GDS the same
way, it gives run 17's committed picture byte for byte; run 19's differs
from it in a few pixels, where the changed wires and their fill lie.

