=======================
Aytos-CSE design review
=======================

1 Review
========

The plan of Aytos-CSE was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. Rows R1 to R16 come from that review. Rows R17 to R20 come from
a second review of the changed plan. Rows R21 and R22 are counterexamples
found by the Murphi models of the ordering rules, and row R23 came from the
reset runs of the testbench. Rows R24 to R29 came from the layout runs and
the sign-off checks of the first full pass, and rows R30 to R43 from the
closure of its misses. Row R44 comes from the metal-only change of
release 1.3, rows R45 and R46 from release 1.4, and rows R47 to R49 from
bench checks and a crossing review of release 1.4's RTL and sign-off
configuration, which release 1.5 mends. The plan was fixed as each row states, and the Aytos-CSE
specification and interface specification describe the fixed design.


2 Findings
==========

Each finding is listed in the table with the test or run that covers it.
Bench runs are those of ``tb/aytos_tb.sv``, named by their plusargs, and all
of them pass on the RTL, where every RTL assertion is checked. Models are run
by ``make model``, and ``make model-fault`` repeats each counterexample with
its rule removed. Runs are the records in ``runs/``. Checks of the layout flow
that have not been run yet are marked (layout run, not yet made), and a test
that does not exist yet is marked (planned).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Verify frames read freshness only at fetch. With window 0 and next
       value 100, frame A (FV 200) and frame B (FV 150) of one channel both
       fetch 100. A commits 201, then B passes and writes 151, so the value
       goes back and a replay is accepted.
     - serious
     - Verify frames read freshness at verdict time, in frame order, with a
       bypass of all commits between read and use.
     - ``+test=errors`` (older FV straight after a newer one, short frames
       back to back on one channel), ``model/murphi/frames.m`` and
       ``model/murphi/verdict.m`` with their bypass faults
   * - R2
     - A rejected frame rewound the buffer write pointer while the next frame
       was already being written, so a bad-tag frame followed by a good one
       overwrote the good frame's header.
     - serious
     - The write pointer only moves forward. Each verdict pushes a descriptor,
       and the egress skips a rejected payload.
     - ``+test=errors`` (bad tag followed at once by a good frame on the
       same and other channels), egress assertion that frames follow each
       other in the buffer
   * - R3
     - The commit pointer crossed to ``rx_clk`` as a Gray code but moved by
       10 entries at once for a 64-byte frame, so the egress could decode a
       value past the commit and send unverified plaintext.
     - serious
     - Frames cross as descriptors through an asynchronous FIFO. A pointer
       that crosses a clock moves one step per source cycle, the free pointer
       over a skipped payload too.
     - egress read-range assertion in every bench run,
       ``+test=backpressure`` at one set of clock phases, ``signoff``
       crossings (run 14)
   * - R4
     - A verify frame fetched under the old key committed after a key load had
       cleared freshness, so the new key's frames were rejected for thousands
       of values. A core reset between the key and subkey writes left a new
       key with an old subkey and key valid set.
     - serious
     - The load waits until no frame of its channel is in flight and stalls
       new fetches of it. Key valid is cleared first and set last.
     - ``+test=keyload`` (two frames of the channel in flight at the load,
       core reset at six points of a load and during its wait),
       ``+test=resets`` (ring reset at points of a load),
       ``model/murphi/frames.m`` with its fetch-guard and abort-step faults
   * - R5
     - The two-port freshness memory resolves no read and write on one edge,
       while a read one edge later already sees the new value. The planned
       bypass covered the later edge and left the same-edge case open, which
       could repeat a nonce on a protect channel.
     - serious
     - The bypass compares addresses on the same edge and takes the write
       data.
     - ``+test=workload`` (128 frames back to back on one channel),
       ``+test=errors``, ``model/murphi/verdict.m`` with its same-edge
       faults
   * - R6
     - With the last accepted FV stored, an exact copy of the last frame passed
       with window 0. Forwarding 0xFFFFFFFF + 1 gave 0 and reused a nonce.
     - serious
     - The memory holds the next value, a commit writes max(next, FV + 1),
       arithmetic is 33 bits wide and 0xFFFFFFFF is never used.
     - ``+test=errors`` (exact replay, window edges, verify FV 0xFFFFFFFF,
       protect frames up to 0xFFFFFFFE and then FRESH)
   * - R7
     - A port reset in mid-frame left part of a protect frame in the parser,
       and the next frame's words completed it under a valid tag. A core reset
       cut an egress frame without ``tx_last``. An asynchronous reset near a
       write edge could corrupt an SRAM row.
     - serious
     - Each reset drops all frames that span its domain, at both ends, and
       the parser restarts at a header. A core reset closes an open egress
       frame with the abort word and ``tx_last`` (see R20 for the port reset).
       SRAM enable registers reset on a clock edge.
     - ``+test=resets`` (port and core resets at 32 points of a frame each,
       ring resets at 10 points of a command, all three together, and a
       frame or command in the first cycle after each reset)
   * - R8
     - BIST could take the buffer's port B while a committed frame was
       leaving. A core reset during a March element that writes ones left
       setup words at 0xFFFF, enabled with key valid set over a known key.
     - serious
     - BIST starts only when idle, the SRAM clocks stop while the BIST enable
       changes, and all setup words are cleared after a core reset and at the
       end or abort of BIST.
     - ``+test=bist`` (start refused with frames held and streaming, a pass
       when idle, a core reset during BIST), ``signoff`` gatesim on the final
       netlist (run 14)
   * - R9
     - A scan chain hopped from ``rx_clk`` to ``ring_clk``, which are
       asynchronous in all modes, so the hop was not timed.
     - minor
     - One chain per clock domain, and no chain crosses a clock.
     - ``make check-scan-shift`` on the final netlist, ``shift`` closes at
       the trial placement (run 02), ``signoff`` slack in ``shift`` (run 14)
   * - R10
     - At about 0.50 mm\ :sup:`2` of cells, the candidate 1,650 by 1,700 um
       core gave 46% utilization against 53%.
     - serious
     - The core is sized from the measured cell area at 53%, the pad ring
       sets the die height, and the key and subkey pairs sit face to face so
       that no macro row exceeds about 1,470 um.
     - floorplan check in CI on the trial placement, utilization script on
       the final layout (run 14, 54.6%)
   * - R11
     - No output pad meets its Liberty capacitance limit at 8 pF (2.63 pF for
       the 30 mA pad, 2.10 pF for the 16 mA pad at the slow corner).
     - serious
     - All outputs use the 30 mA pad, whose pad pin is held to the range of
       its delay tables, which reach 30 pF.
     - ``signoff`` electrical (run 14)
   * - R12
     - The buffer macro times its read data from ``B_CLK`` alone, so with
       ``B_CLK`` on ``rx_clk`` the BIST compare on ``core_clk`` was an untimed
       crossing and its 6.64 ns clock-to-output went unchecked.
     - serious
     - A glitch-free clock mux in the wrapper drives ``B_CLK`` and
       ``B_BIST_CLK``, selected by case analysis in each mode, and each
       wrapper registers its read data.
     - ``signoff`` slack in ``mbist`` (run 14; its one miss is row R39's
       scan input)
   * - R13
     - Reading freshness in verdict cycle 1 left about 2.1 ns after the
       memory's 5.4 ns clock-to-output and OCV, against about 2.3 ns of
       buffering, bypass and 33-bit compare.
     - serious
     - Freshness is read before the last GHASH product, so cycle 2 holds only
       the compare.
     - verdict assertion of at most 5 cycles in every bench run,
       ``model/murphi/verdict.m``, ``func`` closes at the trial placement
       (run 02), ``signoff`` slack at the slow corner (run 14)
   * - R14
     - The cell estimate left out known cells. A reference AES-128 with 20
       S-boxes takes about 13,400 cells on this kit, and the SRAM inputs need
       about 1 ns of hold delay at the slow corner.
     - minor
     - The AES estimate is 13,500 cells, about 32,000 in all, and hold delay
       on the timed SRAM address and data pins is expected at layout.
     - first synthesis (run 01), which set ``SBOX_COLUMNS`` to 16, hold
       repair on the final layout (run 14)
   * - R15
     - The spare-cell distance was not defined. On a 280 um grid a cell lies
       198 um from a group in a straight line but 280 um along routes.
     - minor
     - The distance is measured along the routing axes, on a 200 um grid.
     - spare-distance script (run 14, 150.1 um)
   * - R16
     - The 30 mA pad falls in 1.37 ns and rises in 1.73 ns into 8 pF, so a
       falling egress bit reaches its pin ahead of the edge-aligned ``tx_clk``
       edge and hold fails at the fast corner.
     - minor
     - Hold repair adds delay on the egress outputs, and the minimum output
       delay is timed.
     - ``signoff`` slack at the fast corner (run 14, egress outputs +0.139
       ns)
   * - R17
     - Egress valid and ready were judged on two clocks. The chip saw
       ``tx_ready`` on ``rx_clk`` and the host saw ``tx_valid`` on
       ``tx_clk`` 6.5 ns of clock-to-pad later, so they disagreed on which
       words had been taken and words were lost.
     - serious
     - ``tx_ready`` is a stop request. The chip sends at most 4 words after it
       sees it low, and the host takes every word with ``tx_valid`` high.
     - ``+test=backpressure`` (random and held stop requests), and in every
       bench run the host's check of at most 4 words after ``tx_ready`` falls
   * - R18
     - After a core reset alone, the host's remaining words of the cut frame
       reached the parser as a new frame. Its rejected header carried 12 bytes
       of unverified payload out of the chip.
     - serious
     - An open-frame flag in the ``rx_clk`` domain survives a core reset, and
       the ingress discards words through ``rx_last``. The host finishes the
       cut frame.
     - ``+test=resets`` (core reset sweep, the host finishing its cut frame
       both within and past ``rx_ready``)
   * - R19
     - A frame longer than the frame buffer could not fit, and the writer
       waited for space forever, so the chip hung.
     - serious
     - A payload over 2,048 bytes is rejected LENGTH. The parser stops
       writing, discards through ``rx_last`` and then passes the reject to the
       verdict, which pushes its descriptor.
     - ``+test=errors`` (verify and protect frames of 2,048 bytes and one
       word, each followed by a good frame), ``+test=lengths`` (payloads of
       0 to 2,048 bytes)
   * - R20
     - The plan closed a cut egress frame with the abort word on a port reset
       too, but the port reset clears the egress state that would send it, so
       the promised word could not be sent.
     - serious
     - A port reset ends the open egress frame without ``tx_last``, and the
       first egress word after it is a header. The abort word is kept for a
       core reset.
     - ``+test=resets`` (port reset sweep, which must find egress frames
       open)
   * - R21
     - A setup write took effect while a verify frame of its channel was in
       flight. After a change to protect, a new protect frame reserved FV 0,
       the verify frame then committed 1, and the protect frame left with
       FV 0, below the committed value.
     - serious
     - A setup write stalls the fetches of its channel and waits until no
       frame of it is in flight, like a key load. A ring reset during the
       wait drops the write.
     - ``model/murphi/frames.m`` with its setup-wait fault, RTL assertion
       that a setup write finds its channel drained in every bench run,
       ``+test=resets`` (setup writes while frames of the channel stream),
       bench case with a direction change while a frame of the channel is in
       flight (planned)
   * - R22
     - A blocked descriptor handoff stopped both frame information and S in
       the verdict unit. The S of the second of two verify frames waited
       3 cycles, and its freshness write came 6 cycles after S, over the
       limit of 5.
     - serious
     - The verdict unit takes frame information only when it can also hold
       that frame's descriptor, and the crypt unit hands the length block to
       GHASH only after that, so S is never held back and the write comes
       3 cycles after it.
     - ``model/murphi/verdict.m`` with its credit fault, verdict assertion of
       at most 5 cycles in every bench run, with the egress held in
       ``+test=backpressure`` and frames stalled behind a full buffer in
       ``+test=keyload``
   * - R23
     - The interface specification stated that a frame cut by a core reset
       holds only words sent before the reset. The egress output stage learns
       of the reset through a two-flop synchronizer, so a frame whose first
       word was already queued could start up to two ``rx_clk`` cycles after
       ``core_rst_n`` fell.
     - minor
     - The interface specification allows that start, and the chip closes
       such a frame at once with the abort word and ``tx_last``, like any
       frame open at the reset.
     - ``+test=resets`` (core reset sweep, also at the release of a held
       egress), where the host accepts a start up to 25 ns after the reset
       only when the frame then ends with the abort word
   * - R24
     - The ingress ready count decoded the synchronized Gray read pointer,
       formed the used count and compared it in one ``rx_clk`` cycle. With
       its long wires it missed by 1.31 ns on global-route parasitics.
     - serious
     - The decoded read pointer is registered. The count then sees reads one
       cycle late, which only overstates it, so the host's allowance of 8
       words is kept.
     - run 05 (global route), ``+test=backpressure``
   * - R25
     - The ready level sent to the port and ring domains was a gate of three
       core registers (setup clear, BIST request, BIST running), so two of
       them changing together could glitch into a synchronizer.
     - serious
     - The level leaves the context unit from a register.
     - signoff ``crossings`` (synchroniser scheme), ``+test=bist``,
       ``+test=resets``
   * - R26
     - One tie cell drove the reset pins of 7,402 flops without a reset, a
       single net across the core far over the fanout limit of 8.
     - serious
     - Tie cells are placed by their loads after global placement.
     - signoff ``electrical``
   * - R27
     - The clock tree builder makes one subtree for each clock gate and left
       their latencies up to 1.4 ns apart on ``core_clk``, which cost 0.6 ns
       on AES paths between subtrees.
     - serious
     - Each early subtree gets a buffer chain behind its gate up to the
       latest subtree of its clock (``flow/clock_balance.tcl``).
     - run 05, signoff ``slack`` and ``clocks``
   * - R28
     - Idle standard-cell power was 35.5% of full load. Of 14.9 mW idle,
       sg13g2_buf_16 clock buffers took 7.7 mW, balance chains ahead of clock
       gates 2.6 mW, and FIFO entries whose inputs followed host data between
       words 1.3 mW.
     - serious
     - The tree uses sg13g2_buf_4 and sg13g2_buf_8 below the root, balance
       chains sit behind their gates, and the ingress takes data with a valid
       word only.
     - ``make check-idle-power``
   * - R29
     - The scan ports kept their 10 ns tester budgets in the functional
       modes, against the 8.51 ns core clock, and the scan outputs' pads alone
       take about 5 ns into 8 pF.
     - minor
     - Outside shift the scan inputs take their chain's functional budget and
       the scan outputs, which carry no data there, are false paths.
     - signoff ``sdc`` and ``slack`` in ``func``
   * - R30
     - Idle standard-cell power was 22.47% of full load (8.34 of 37.12 mW).
       Every clock gate sat at a leaf, so the ``core_clk`` tree down to 188
       register gates and about 670 registers without an enable toggled with
       no frame or ring command in flight.
     - serious
     - Root clock gates stop the parser, context, crypt with AES and GHASH,
       verdict, frame buffer write side, BIST and SRAM wrappers on one
       enable register, set a cycle ahead of new work and held three cycles.
       Synchronizers and the crossings' core sides stay on ``core_clk``.
     - run 07, ``make check-idle-power``, assertions in ``aytos_core`` in
       every bench run
   * - R31
     - pdngen joined none of the five core VDD pads to the core ring (the pad
       cell's TopMetal2 obstruction kept the strap off it), and the north and
       south VSS pad straps stopped short of the ring, so eight of the ten
       supply pads fed the core only along the pad ring's rails. Sign-off's
       IR figure, fed at the grid's own pins, could not show it.
     - serious
     - A strap from each supply pad to its ring, drawn after pdngen by
       ``flow/pad_straps.py``, and IR fed at the ten pads' core-side pins.
     - run 09, ``make check-pad-supplies`` and its planted fault, signoff
       ``ir``
   * - R32
     - The route stage timed with no wire parasitics (its SPEF was written and
       never read) and without sign-off's capacitance scale of 1.12 at the
       slow corner, so it read +1.86 ns of setup slack where sign-off read
       -0.81 ns.
     - serious
     - One extraction, written and read back per corner with sign-off's rules
       and scale; placement and global-route estimates fitted per layer to it.
     - run 10
   * - R33
     - ``test_mode_core`` and the BIST enables had no buffer tree (1,191 loads
       and 19 ns of slew), because the resizer skips nets under case analysis.
     - serious
     - Electrical repair runs a second time at placement with their case
       analysis lifted.
     - runs 11 and 14, signoff ``electrical``
   * - R34
     - The 40 um halo and the channel blockage kept every buffer out of reach
       of the read-data pins of ``u_key1`` and ``u_hkey1`` (up to 245.6 fF
       against 64 fF).
     - minor
     - A 10 um halo on the channel faces and a buffer beside every signal pin
       of the four 256x64 macros.
     - run 11, ``make check-floorplan``, signoff ``electrical`` (run 14)
   * - R35
     - Gated subtree roots drove 32 clock sinks against the kit's fanout limit
       of 8, leaf buffers drove registers over long wires (157.6 ps), and with
       the root gates the balancing chains chased their own latest mean
       (5.96 ns on ``core_clk``).
     - serious
     - Clock nets split to 8 loads by location, a buffer beside every register
       group of a slow net, chains of a root gate on its own registers' nets.
     - runs 11 and 14, signoff ``clocks`` and ``electrical``
   * - R36
     - Hold in ``shift`` and ``mbist`` was repaired only by the final ECO.
     - minor
     - A hold session per test mode after the clock trees and before detailed
       routing (``flow/hold_mode.tcl``).
     - runs 11 and 14, signoff ``slack``
   * - R37
     - Nets from the logic into the key channel, and a leaf clock net from
       the channel to key read-data registers south of ``u_fresh``, detour
       round the east end of the west macro column, which the estimates of
       placement and the clock trees cross in a straight line (389.6 ps of
       clock-pin slew, 11 slew and 8 capacitance misses at the route stage).
     - minor
     - ECO steps on sign-off's parasitics of the routed chip: a buffer beside
       the registers of a clock net over the slew limit, drivers sized up and
       a buffer behind a delay cell that drives such a net.
     - runs 13 and 14, signoff ``clocks`` and ``electrical``
   * - R38
     - A pad strap that lands on the core ring over a core TopMetal1 stripe
       put its TopVia2 array on pdngen's, with the cuts offset (96 cuts over
       the single allowed width, 80 spacings under 1.06 um), and one ended
       1.07 um short of a stripe (TM1.b).
     - serious
     - Strap vias only beside the ring's own, and a strap carried onto a
       stripe that it would leave a notch against.
     - run 15, signoff ``drc`` (no marker; runs 13 and 14 before the fix)
   * - R39
     - In ``mbist`` the first register of chain 2 runs on ``core_clk``, so
       ``scan_in[2]`` with its ``rx_clk`` budget was bounded as a crossing
       with no clock latency counted, while shift hold at the slow corner
       needs 2.2 ns of delay on the same path (-0.287 ns).
     - minor
     - ``scan_in[2]`` is budgeted against ``core_clk`` in ``mbist``.
     - run 15, signoff ``slack`` in ``mbist`` (+0.210 ns worst; runs 13 and
       14 before the fix)
   * - R40
     - The ECO clock step buffered capture registers whose clock nets the
       hold repair after it timed on estimates, and the routed nets came out
       about 0.1 ns later: four register-to-register paths into GHASH key
       registers missed hold by up to 0.054 ns at the fast corner.
     - serious
     - A final stage repairs hold in every mode on sign-off's parasitics of
       the finished ECO layout and routes the patch (``eco_fix``).
     - run 15, signoff ``slack`` (the miss); run 16, signoff ``slack``
       (hold +0.067 ns at the fast corner in every mode)
   * - R41
     - A root gate's input net can reach other clock gates across the die,
       since the tree builder gives a subtree of up to eight sinks one
       buffer; the slew pass judged register and SRAM clock pins only, and
       gate inputs reached 383 ps at the typical corner.
     - minor
     - The slew pass of the clock-tree stage judges clock-gate inputs as
       well.
     - the tree stage on run 14's placement (657 to 132 ps at the slow
       corner); run 16 (290 slew buffers in the tree stage, clock-pin slew
       113.1 ps at the typical corner)
   * - R42
     - The hand-off Liberty was written with the board driver of the
       constraints on every input, so write_timing_model counted its delay
       into each arc (20 to 170 ps on the fast view).
     - minor
     - The views are written without the driving cell; the user's
       constraints give the driver.
     - run 15, ``make handoff`` read-back
   * - R43
     - Global routing in an ECO session leaves the timer on the router's
       own estimates, not on the sign-off parasitics read before it. The
       ECO steps therefore judged hold, slew and clock slew on estimates:
       the ``shift`` step of ``eco_hold`` read -0.585 ns at a BIST address
       pin of ``u_fresh`` where sign-off's parasitics give +0.18 ns, and
       inserted 978 hold buffers, whose reroute left a BIST address pin
       28 ps over the slew limit after the last step that judges slew.
     - serious
     - Sign-off's parasitics are read again after every global routing in
       ``flow/eco.tcl`` and ``flow/eco_hold.tcl``, and the final stage
       ``eco_fix`` judges slew and capacitance again before its hold steps.
     - run 16 (the miss, and the same session with the parasitics read
       again); run 17 (no hold buffer in the ``shift`` step, 514 nets routed
       again instead of 5,380, the BIST address driver sized up by
       ``eco_fix``, signoff ``electrical`` with no pin over)
   * - R44
     - A part changed in metal could not be told from a release 1.2 part.
       Status bits 19:16 read 0 on both, and no field of the status word
       tells them apart.
     - minor
     - A 4-bit layout revision field in status bits 19:16 reads 0 on
       release 1.2 parts and 1 on parts of the metal-only change
       (releases 1.3 and 1.4). Release 1.5 keeps 1, which the bench
       expects, so it cannot be told from those by the field.
     - ``+test=commands`` (status read after a ring reset and after each
       command kind), run 19 (the metal-only change, signoff ``equiv``,
       ``rtl`` and ``gatesim``)
   * - R45
     - The 58 signal port terminals lie on TopMetal2 against the
       specification's signal routing on Metal1 to Metal5, and sign-off's
       ``routing`` check counts ports toward its top layer. Each pad's pad
       pin has the same 70 x 3 um rectangle on Metal2 to TopMetal2, and
       ``place_io_terminals`` takes the pin's highest layer. The row was
       listed as a fault of the sign-off command, which it is not.
     - minor
     - Each signal port's terminal is put on its pad pin's Metal5
       rectangle at the same place, found from the pad master's pin
       geometry: in release 1.4 by the metal-only stage ``eco_metal``, and
       from release 1.5 on by the floorplan (``flow/port_terminals.tcl``).
     - runs 24 to 26 (release 1.4: signoff ``routing``, ``drc``, ``lvs``
       and ``antenna`` in ``SIGNOFF PASS aytos_eco``, GDS compared with run
       19's); run 27 (release 1.5: ``routing`` 6 of 6 with ``top_layer``,
       the hand-off read-back's abstract pins on Metal5)
   * - R46
     - The metal-only change of release 1.3 kept its RTL in ``rtl/``, with
       the base synthesis setting the layout revision parameter back to 0,
       and was judged by the base's own sign-off configuration. The frozen
       design's sources then were not release 1.2's, and the change had no
       configuration and targets of its own.
     - minor
     - Release 1.4 kept ``rtl/``, ``tb/`` and ``flow/synth.tcl`` as
       release 1.2's, with the change in ``eco/rtl.patch`` and
       ``eco/bench.patch`` judged by ``signoff/aytos_eco.toml`` and its own
       ``[frozen]`` table and goals (kept in the tree, run with the
       Makefile of commit 51c68ca). Release 1.5 is a new layout: the
       patches are folded into ``rtl/`` and ``tb/``, and
       ``signoff/aytos.toml`` alone judges it.
     - runs 24, 25 and 26 (``frozen`` and ``goals`` of ``aytos_eco``); run
       27 (``equiv`` and ``rtl`` 6 of 6 against ``rtl/``)
   * - R47
     - A protect frame rejected DISABLED, NOKEY, SERVICE or FRESH reserved
       no freshness value, yet showed W4 and W5 as zero on egress: the
       parser took the context's reply FV for every whole header on a
       protect channel, and the context answers a reply that reserved
       nothing with 0. Interface specification, section 3.4, asks for the
       received W4 and W5.
     - serious
     - The parser takes the reply FV only when the reply reserved a value
       (status OK), and the received W4 and W5 otherwise; the reference
       model and the bench model carry the same rule (commit eeccf9f).
     - ``+test=errors`` (a rejected protect frame of each kind, W4 and W5
       against the model); run 27 ``bench`` and ``gatesim``
   * - R48
     - ``port_rst_n`` pulsed for 80 ns while memory BIST ran made BIST
       report a fail on good memories: the frame buffer wrappers' BIST-side
       registers and the ``core_clk`` branch of their port-B clock
       multiplexer sat on the datapath reset, while the BIST controller
       marched on under the core reset alone.
     - serious
     - The BIST side of the wrappers and the multiplexer branch that BIST
       uses are on the core reset (commit eeccf9f); a port reset leaves BIST
       running, as interface specification, section 10.1, has it.
     - ``+test=bist`` (a port reset two status transfers after BIST_START,
       BIST must pass); run 27 ``gatesim`` on the final netlist
   * - R49
     - The sign-off configuration declared the ``rx_clk`` datapath reset
       static in mode ``mbist`` with the reason that port B is idle while
       BIST runs, which does not hold for a reset that the host may assert
       at any time. The crossing check therefore never judged the path by
       which R48's fault acts.
     - minor
     - The ``mbist`` static entries list only the egress read request and
       address and the port-B read data, each with a reason true of the
       mended RTL; every other ``rx_clk`` path into the frame buffer's
       ``core_clk`` side is judged.
     - run 27 ``crossings`` 15 of 15 (``unlisted/mbist``: 0); the same
       configuration on a placement of release 1.4's RTL finds 8 unlisted
       crossings from that reset (run 27 record, section 2)

3 Checked and found sound
=========================

The review also checked the following and found them sound: the pad count
on each side, the five core supply pairs, the throughput table, ``rx_ready``
timed on ``tx_clk``, input setup with hold that delay cells can fix, the AES
round at about 6.8 ns against 7.9 ns available, the SRAM read times for the
egress and the freshness check, the frame buffer's room for the longest
protect frame, and the step from 2% to 1.6% IR drop.
