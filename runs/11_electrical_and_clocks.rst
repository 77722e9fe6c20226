=====================================================
Run 11: electrical limits, clock trees and test modes
=====================================================

The synthesized netlist of run 06 (RTL of commit 4e9493b, 30,937 cells) was
taken from the floorplan to detailed routing by the stage scripts of commit
9ef162c and the route stage of commit 97cd68c, in build/h_flow with 4
threads. Note that the flow's parasitic estimates
(``flow/common.tcl``) are those of commit 66cf7da, from before the
calibration of commit 74f7052. The ECO stages, the GDS and the rest of
sign-off were not run. The baseline is run 06, whose sign-off judged the ECO
database (build/signoff/aytos).

1 Misses and their causes
=========================

1.1 Test-mode nets
------------------

``test_mode_core`` left its pad as one unbuffered net to 186 clock-gate
``SCE`` pins and 11 gates, and global routing then hung 993 antenna diodes on
it, so that sign-off saw 1,191 loads and 19.07 ns of slew at the slow corner.
The BIST enable of ``u_hkey0`` drove 18 loads and 982.5 fF in shift. The
functional constraints hold ``test_mode`` and every BIST enable constant by
case analysis, and the resizer does not repair a net that is constant. The
placement stage now runs electrical repair a second time with that case
analysis lifted, and sets it again afterwards. Run 06's sign-off
(``build/signoff/aytos/report.json``) and the new pass
(``build/h_flow/place.log``) read::

    slew/func/slow_1p08V_125C fail 1373 pins over; worst _45425_/SCE 19.07 ns (at most 2.507)
    [INFO RSZ-0038] Inserted 47 buffers in 8 nets.

Global routing then put 350 diodes on the whole chip, against 1,246 in run
06.

1.2 Key SRAM pins
-----------------

Each key pair faces its pins into the 120 um channel between the two macros,
while the registers that read and write them lie beyond the far edge of one
macro. Each route therefore runs around a macro, several times the length
that placement estimates give, and repair saw no violation at placement. The
40 um hard halo and the soft blockage kept every cell out of the channel.
Run 06 ended with 71 read-data pins over their 64 fF limit (245.6 fF worst)
and 137 inputs over their 0.6 ns slew limit.

The halo on the channel face of each key SRAM is now 10 um, the other edges
keep 40 um, and the soft blockage covers the channel between the narrow
halos. A uniform 10 um halo was tried first and global routing overflowed by
4 below ``u_fresh``, whose pin edge faces logic. The placement stage puts a
``sg13g2_buf_4`` 12 um outside the pin edge for every signal pin of the four
key SRAMs (860 buffers) and marks them ``dont_touch``. The floorplan check
holds the layout to both halos (``CHANNEL_HALO``), and fails when the
flow's halos differ from the ones checked. Given ``CHANNEL_HALO=40`` on this
layout it failed as it should::

    MISS flow/macros.tcl channel_halo 10.0 um, checked against 40 um
    MISS 968 standard cells inside macro halos

Run 06's sign-off and the global-route stage of this build read::

    capacitance/func/slow_1p08V_125C fail 77 pins over; worst u_core.u_hkey1.g_256x64.u_macro/A_DOUT[24] 245.6 fF (at most 64)
    key SRAM pins: 860 buffers

After global routing no SRAM pin was left in the stage's slew or
capacitance report. An earlier global route of this build, with the read-data
buffers alone, had left 115 ``A_DIN`` and 23 ``A_ADDR`` pins over 0.6 ns.

1.3 Clock fanout and clock-pin slew
-----------------------------------

The tree builder gives a small gated subtree an H-tree whose branches are
too short for buffers, so its root drove every leaf (32 at six roots in run
06), and its branch buffers drive registers directly over long wires (a
buffer 240 um from its four registers in ``u_verdict``, 157.6 ps at the
typical corner). After the tree, every clock net over 8 loads gets one
``sg13g2_buf_8`` for each group of up to 8 loads by location (16 buffers),
and, after latency balancing, every net with a register clock pin over
130 ps at the slow corner on placement estimates has its registers grouped
by location within 40 um, each group away from the driver behind a
``sg13g2_buf_4`` of its own. Run 06's sign-off and this build's clock-tree
stage read::

    fanout/func/slow_1p08V_125C fail 6 pins over; worst clkbuf_0__22258_/X 32 (at most 8)
    clock fanout: 16 buffers
    clock slew: 14 nets over 130.0 ps, 47 buffers
    hold_mode worst register clock pin slew 0.129 ns at u_core.u_context.command_word_q[12]$_DFF_P_/CLK

No clock or signal driver was left over the fanout limit in the reports of
the clock-tree and global-route stages.

1.4 Hold in the test modes
--------------------------

The layout flow repaired hold with the functional constraints alone, so the
shift and BIST paths reached the ECO stages unrepaired (shift -0.365 ns, BIST
-0.197 ns at sign-off in run 06). OpenSTA keeps every constraint that a
session has read, so each mode is repaired in a session of its own
(``flow/hold_mode.tcl``): BIST, then shift, with both corners loaded and the
egress outputs left out, then the functional constraints for setup and hold.
The clock-tree stage runs these sessions on placement estimates, and the
route stage runs them on global-route estimates ahead of detailed routing.
The egress outputs against the forwarded ``tx_clk`` stay with the hold ECO's
egress step, which now gives the reason for its scripted delay cells.

1.5 Setup at global route
-------------------------

Setup read about 0.6 ns worse at global route than after the tree, and the
stage ran no repair because the resizer's incremental routing had stopped
with GRT-0229. On the installed OpenROAD 26Q2 two passes of
``repair_timing -setup`` run there, each followed by legalization and an
incremental route, without that error (``build/h_flow/grt.log``)::

    grt: before repair
    worst slack max -0.68
    grt: after repair
    worst slack max 0.07

``repair_design`` was left out: it
legalized the whole chip after every few nets and had not ended after
15 minutes on the run 06 tree.

2 Results by stage
==================

The figures of each stage of build/h_flow are given in the table below
(functional constraints, slow corner, the stage's own estimates).

=========  ===========================================================  ===========================================================
Stage      Run 06 (build/aytos)                                         Run 11 (build/h_flow)
=========  ===========================================================  ===========================================================
place      WNS +0.15 ns                                                 WNS +0.11 ns, 47 buffers on the test-mode nets, 860 pin
                                                                        buffers at the key SRAMs
cts        setup +0.23 ns, hold -0.04 ns, 1,423 hold buffers            setup +0.07 ns, hold +0.01 ns after the three mode
                                                                        sessions; 1,462 functional, 34 BIST, 168 shift and 37
                                                                        more functional hold buffers; 16 fanout and 47 slew
                                                                        buffers; worst register clock pin 0.129 ns
grt        0 overflow, 16.93% of capacity, 4,887,338 um; WNS -0.38 ns,  0 overflow, 18.66% of capacity, 5,318,560 um; WNS -0.68 ns
           no repair; 1,230 + 15 + 1 diodes                             before repair, +0.07 ns after; 317 + 29 + 3 + 1 diodes
route      (mode sessions not run)                                      BIST 158, shift 73 hold buffers on global-route
                                                                        estimates; functional setup from -0.60 to +0.04 ns, hold
                                                                        from -0.03 to +0.02 ns; worst register clock pin 0.326 ns
=========  ===========================================================  ===========================================================

Standard cells (fillers and decap left out, spare groups in) and macros over
the core, by kind, from ``scripts/utilization_breakdown.tcl`` on each stage's
database, in percent of the 3,306,760 um\ :sup:`2` core:

=========  ======  =====  ==========  ======  ====  ======  ====  ======  ======  ===========
Stage      Cells   Logic  Clock tree  Repair  Hold  Spares  Ties  Diodes  Macros  Utilization
=========  ======  =====  ==========  ======  ====  ======  ====  ======  ======  ===========
floorplan  30,879  18.63  0.00        0.00    0.00  0.00    0.00  0.00    24.14   42.78
place      47,038  21.98  0.00        1.78    0.00  0.88    1.71  0.00    24.14   50.51
cts        52,994  22.05  2.98        1.79    0.84  0.88    1.71  0.00    24.14   54.39
grt        53,363  22.05  2.98        1.80    0.84  0.88    1.71  0.06    24.14   54.46
=========  ======  =====  ==========  ======  ====  ======  ====  ======  ======  ===========

The script fails when a stage's database cannot be read or when no stage has
been built (tried on an empty folder, exit status 1).

3 Sign-off
==========

Sign-off (``signoff run signoff/aytos.toml --only
parasitics,slack,clocks,electrical -D build=build/h_flow -D stage=route -j 4``)
was not run, because the route stage of this build, at 4 threads, had not
ended when this record was written. Its first detailed route ended with 0
violations after about 45 minutes, and its antenna rounds had then begun on
202 nets against 39 in run 06 (``build/h_flow/route.log``)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 202 net violations.

Every figure above is therefore the flow's own,
on estimates, and none of the misses of section 1 is shown closed against
sign-off's extraction.

4 Not run and open
==================

The ECO and hold-ECO stages, the GDS and sign-off were not run on this
build. The following remain open on
the flow's own figures:

* BIST setup read -0.69 ns at the slow corner on global-route estimates in
  the route stage's BIST session. The mode sessions repair hold alone, and
  setup is repaired with the functional constraints, so a BIST-only setup
  path is not repaired in layout.
* Global routing left 12 pins over their slew limit and 5 over their
  capacitance limit (worst ``_45148_/A``, 4.20 ns against 2.51 ns, and
  ``place12481/X``, 0.40 pF against 0.30 pF), because ``repair_design`` does
  not run at that stage.
* The worst register clock pin read 0.129 ns at the slow corner on placement
  estimates and 0.326 ns on global-route estimates
  (``u_core.u_ingress.u_fifo.rd_bin_w_q[5]``), so the typical-corner limit
  of 150 ps is not shown to hold until sign-off has extracted the layout.
* Utilization is 54.46% at global route against the specification's 53%,
  before routing repair and the ECO stages.
