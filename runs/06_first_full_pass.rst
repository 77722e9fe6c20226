=========================================================
Run 06: first full pass to a merged GDS and whole sign-off
=========================================================

The RTL of commit 4e9493b was taken from synthesis to the merged GDS by
``make gds THREADS=8`` at commit 124e785 (stages up to ``eco``), and the GDS
and the ECO database were judged by one whole ``signoff run signoff/aytos.toml
-j 8 --record`` with the configuration of the same commit, in all three modes at the slow,
typical and fast corners. The project's own checks were run on the same
database and GDS. Excerpts below are copied from the logs named.

Layout
======

The die is 2,580 x 2,606 um (6.723 mm2) and the core 1,819.20 x 1,818.18 um
(3.307 mm2) at (380.64, 393.12). Figures by stage:

===========  ==========================================================================
Stage        Result
===========  ==========================================================================
synth        30,937 cells (sign-off ``synth_cells``; ``size`` passes against 62,000)
place        121 spare groups on an 11 x 11 grid (165 um pitch), 242 spare flops;
             chains of 3,050 / 3,050 / 1,198 / 326 flops; WNS +0.15 ns on estimates
cts          setup +0.23 ns, hold -0.04 ns (an SRAM's B_DIN at the slow corner) on
             placement estimates, 1,423 hold buffers, 54% utilization
grt          0 overflow, 16.93% of capacity; WNS -0.38 ns on global-route estimates;
             antenna repair 293 -> 0 violations in three rounds
route        0 router violations; 39 antenna nets after routing, 60 diodes, then 4
             nets, 12 diodes, then 0; 3,837,142 um of wire, 371,324 vias
eco          sign-off's parasitics of the routed database read setup -0.81 ns and hold
             -0.21 ns at the layout constraints; 20 cells sized up, 25 hold buffers;
             1,218 nets touched, 904 wires removed and routed again; 14 antenna nets,
             25 diodes, then 1 net, 1 diode, then 0; 0 router violations;
             3,840,058 um of wire, 372,800 vias
gds          merged in 1,646 s, 185.9 MB; 76 bond pads, seal ring, fill on every layer
===========  ==========================================================================

The worst path after routing (``build/aytos/eco.log``, sign-off parasitics of
the routed database, before repair) ran from the AES key register into the
state register through weak cells on long wires::

    0.63    4.25 ^ fanout20910/X (sg13g2_buf_1)
    0.86    5.11 v _27425_/Y (sg13g2_nand2_1)
    1.13    6.24 ^ _27427_/Y (sg13g2_o21ai_1)
    1.67    8.72 ^ _27575_/Y (sg13g2_a21oi_1)
    0.96    9.68 ^ _27576_/Y (sg13g2_xnor2_1)
           -0.81   slack (VIOLATED)

OpenRCX with the flow's rules read +1.86 ns on the same routed database, so
the layout flow's own extraction is not a guide to sign-off's, and the ECO
stage reads sign-off's parasitics instead. Twenty upsized cells closed setup.

Global-route congestion (``build/aytos/grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          379281        119535           31.52%             0 /  0 /  0
    Metal3          683401        185432           27.13%             0 /  0 /  0
    Metal4          923089        138086           14.96%             0 /  0 /  0
    Metal5         1171142         91307            7.80%             0 /  0 /  0
    Total          3156913        534360           16.93%             0 /  0 /  0

Density of the merged GDS over the die, drawn and fill (``build/aytos/gds/gds.log``;
the kit's 800 um window rules are left to its deck, which sign-off runs
without the density rules)::

    layer        drawn    fill   total  limits
    Activ        32.1%    7.8%   40.0%  35%..55% ok
    GatPoly      11.4%    5.8%   17.2%  15%..100% ok
    Metal1       31.9%   12.4%   44.3%  35%..60% ok
    Metal2       11.2%   19.1%   30.3%  35%..60% FAIL
    Metal3       29.7%   11.7%   41.4%  35%..60% ok
    Metal4       29.0%   14.1%   43.1%  35%..60% ok
    Metal5       26.3%   18.9%   45.2%  35%..60% ok
    TopMetal1    29.1%   17.9%   46.9%  25%..70% ok
    TopMetal2    29.4%   17.3%   46.7%  25%..70% ok

Metal2 stays under its global minimum: the fill keeps 1 um from drawn metal
and leaves the SRAMs (0.80 mm2) and the pad ring empty on Metal1 to Metal4.

Sign-off
========

The whole run (``build/signoff/aytos``, 3,042 s on 8 jobs, the ``drc``
extra rules last) gave::

    SIGNOFF FAIL aytos (not signed off): 25 passed; failed: routing, drc,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Its checks, in the order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  crossings    14 of 14 items passed, 100 s
    PASS  bench        14 of 14 items passed, 122 s
    PASS  grid         11 of 11 items passed, 134 s
    PASS  coverage     7 of 7 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 170 s
    FAIL  electrical   1 of 28 items passed, 172 s
    PASS  corners      15 of 15 items passed, 173 s
    FAIL  slack        47 of 57 items passed, 174 s
    PASS  constrained  26 of 26 items passed, 375 s
    FAIL  clocks       30 of 33 items passed, 378 s
    PASS  gatesim      18 of 18 items passed, 420 s
    PASS  sdc          34 of 34 items passed, 420 s
    PASS  exceptions   3 of 3 items passed, 454 s
    PASS  power        5 of 5 items passed, 457 s
    PASS  ir           2 of 2 items passed, 645 s
    FAIL  routing      5 of 6 items passed, 809 s
    PASS  macros       19 of 19 items passed, 822 s
    PASS  rtl          6 of 6 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  lvs          25 of 25 items passed, 1389 s
    FAIL  drc          3 of 13 items passed, 3042 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 43 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Worst slack of each mode and corner, in ns (``slack`` items; register paths
and, where they differ, the egress outputs against the forwarded
``tx_clk``):

=====  ===============  =========  ========  ==============  ===============
Mode   Corner           Setup      Hold      Output setup    Output hold
=====  ===============  =========  ========  ==============  ===============
func   slow_1p08V_125C  +0.198     +0.089    +2.343          +0.086
func   typ_1p20V_25C    +3.307     +0.055    +3.715          **-0.169**
func   fast_1p32V_m40C  +3.647     +0.036    +4.492          **-0.253**
shift  slow_1p08V_125C  +4.068     **-0.365**  +8.981        +5.904
shift  typ_1p20V_25C    +5.808     **-0.208**  +11.759       +3.617
shift  fast_1p32V_m40C  +6.772     **-0.103**  +13.087       +2.479
mbist  slow_1p08V_125C  +0.177     **-0.197**  +2.343        +0.086
mbist  typ_1p20V_25C    +1.897     **-0.133**  +3.715        **-0.169**
mbist  fast_1p32V_m40C  +2.648     **-0.081**  +4.492        **-0.253**
=====  ===============  =========  ========  ==============  ===============

The other figures: static IR drop 0.08% on VDD and 0.04% on VSS at 37.2 mW
of standard-cell power (``ir``, fed at the grid's TopMetal2 pin shapes),
96.3 mW in all with the pads (``power``), 3,840,058 um of signal wire
(``routing``), 30,937 synthesized cells (``size``), 18 of 18 gate-level
bench runs, memory BIST on all eight SRAMs among them (``gatesim``).

The DRC summary (``drc``, main deck and extra rules; the SRAM, pad and
I/O filler cells are the kit's black boxes)::

    FAIL  drc          3 of 13 items passed, 3042 s
      fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
      fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
           coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
      fail rule/M3Fil.h: 6, rule/M4Fil.h: 4, rule/M5Fil.h: 2 (the same rule)
      fail rule/Pad.fR_M3, _M4, _M5, _TM1: 76 each, rule/Pad.fR_TM2: 103
           '6.9. Pad.fR : Min. recommended exit length is 7.0 um'

No ``signoff/pending`` existed when the run started; each miss and its
cause was listed there after it:

- ``slack``: hold in ``shift`` (2 endpoints) and ``mbist`` (10 endpoints),
  paths that the functional layout constraints do not time, and the egress
  outputs, which the two-corner layout session leaves out.
- ``clocks``: 4 of 7,624 clock pins at 157.6 ps against 150 ps, typical
  corner.
- ``electrical``: the test-mode and scan enables have no buffer tree (1,191
  loads each), 71 SRAM read-data pins over their capacitance limit, and six
  gated-subtree root buffers at fanout 32.
- ``routing``: the 58 signal pads' bond pins on TopMetal2 count against the
  Metal5 top layer; no signal wire runs above Metal5.
- ``drc``: Metal2 global density and the 800 um window coverage of Metal2
  to Metal5 (fill), and the recommended exit metal of the bond pads, which
  are drawn into the top cell.

The run's figures are in ``runs/signoff.csv`` (``--record``).

Project checks
==============

============================  ==========================================  ==========
Check                         Result                                      Verdict
============================  ==========================================  ==========
``check-utilization``         0.541 (cells 991,923 um2, macros 798,416    pass
                              um2, core 3,306,760 um2); band 0.45-0.58
``check-final-clock-gating``  6,955 of 7,624 flops gated, 91.2%           pass
``check-spares``              worst 151.6 um (limit 200), 121 groups       pass
``check-tm2``                 no TopMetal2 run closer than 5 um            pass
``check-scan-shift``          chains 3,050 / 3,050 / 1,198 / 326, each     pass
                              flushed, 257 bits compared, 0 errors
``check-xreset``              RTL and ECO netlist: no control output       pass
                              unknown after reset
``check-idle-power``          8.34 of 37.12 mW, 22.47% (limit 15%)         miss
``check-current``             worst 20.8% of the DC limit (Metal1, VSS)    pass
============================  ==========================================  ==========

Each check's fault target failed it as planned: extra cells worth a fifth of
the core, a dropped spare group, two TopMetal2 lines 4 um apart, a cut
chain 1, an idle window that holds traffic and activity read at the wrong
scope, and an egress ``tx_last`` register without reset. The current check failed on the sign-off currents with one TopMetal1
segment raised to 1 A.

Idle power by group (``build/power/idle.log``, typical corner, sign-off's
typical parasitics)::

    Sequential             2.62e-03 W
    Combinational          9.55e-05 W
    Clock                  5.63e-03 W

With no frame in flight the clock network and the free-running flops take
almost all of the idle power. The inferred clock gates sit at the leaves, so
every tree's trunk and each gate's clock pin toggle at idle. Root-level clock
gates, with enables registered a cycle early near the root, are the planned
fix; they need an RTL change, whose reason is this figure.

What the next pass changes
==========================

- ``flow/eco_hold.tcl`` repairs hold with the ``mbist`` and ``shift``
  constraints, each in a session of its own at both corners, and puts delay
  cells ahead of the egress pads, timed with the fast corner alone as
  sign-off times the forwarded clock. Run on this database (commit
  1d6c55e), it added 95 hold buffers in ``mbist``, 4 in ``shift`` and 27
  delay cells on the 19 egress outputs (``build/aytos/eco_hold/*.log``); 847
  nets touched and 553 wires routed again, with 0 router violations and 0 antenna nets at
  the end. ``signoff run --only parasitics,slack,clocks,electrical -D
  stage=eco_hold`` then met every slack item (worst setup +0.160 ns, worst
  hold +0.057 ns); ``clocks`` and ``electrical`` fail as in the whole run.
  Its merged GDS (1,679 s, 186.1 MB) then passed ``lvs`` 25 of 25 and
  ``antenna``, and ``routing`` failed only on the listed pad pins
  (``signoff run --only lvs,routing,antenna``, 3,844,600 um of wire). DRC,
  power, IR and the other checks have not been run on it.
- The clock leaf that drives the four slow clock pins, and root clock gates
  for idle power.
