=======================
Aytos-CSE specification
=======================

1 Design
========

Aytos-CSE offloads CANsec protect and verify for a CAN XL zone gateway. The
gateway processor sends frames to the chip over a 16-bit source-synchronous
ingress port. The chip looks up the frame's secure channel, one of 256,
encrypts and authenticates it (protect) or authenticates and decrypts it
(verify) with AES-128-GCM or GMAC, checks and commits the channel's freshness
value, and returns the frame on a matching egress port. Keys and channel setup
are loaded over a daisy-chained register ring that runs on its own clock. The
payload of a verify frame reaches a pad only after its tag has matched.

The chip is one flat level, ``aytos``, in IHP SG13G2. The ports, frame
formats, status codes, ring registers and reset behaviour are specified in the
Aytos-CSE interface specification. This document gives the implementation that
meets them. The main figures are listed below.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Process
     - IHP SG13G2, slow corner 1.08 V and 125 C, hold also at the fast corner
   * - Core clock
     - 117.5 MHz (8.51 ns)
   * - Port clock
     - 100 MHz from the host, forwarded on the egress port
   * - Ring clock
     - 25 MHz
   * - Channels
     - 256, each with its own key, subkey, setup word and freshness value
   * - Algorithms
     - AES-128-GCM and GMAC with the full 16-byte tag
   * - Throughput
     - one 64-byte frame every 60 core cycles, also back to back on one channel
   * - Tag to freshness commit
     - at most 5 core cycles
   * - Frame size
     - payload of 0 to 2,048 bytes
   * - Memories
     - eight SRAM macros, 0.798 mm\ :sup:`2`
   * - Standard cells
     - 31,000 at the synthesis of the frozen RTL (commit db9d58e, run 12),
       7,627 of them flops
   * - Pads
     - 76 (24 west, 24 east, 14 north, 14 south)
   * - Utilization
     - 53%


2 Pads and ports
================

2.1 Pad ring
------------

The ring holds 24 pads on the west and east sides and 14 on the north and
south sides. The ingress port sits on the west side and the egress port on the
east side. The pads of each side are counted in the table.

======  ===========  ================  ==============  =====
Side    Signal pads  Core VDD and VSS  IO VDD and VSS  Total
======  ===========  ================  ==============  =====
West    20           1 + 1             1 + 1           24
East    20           1 + 1             1 + 1           24
North   8            2 + 2             1 + 1           14
South   10           1 + 1             1 + 1           14
Total   58           5 + 5             4 + 4           76
======  ===========  ================  ==============  =====

The signal pads of each side are listed below. The names are fixed, since the
specification's port limits match on them.

======  ==================================================================
Side    Signals
======  ==================================================================
West    ``rx_clk``, ``rx_data[15:0]``, ``rx_valid``, ``rx_last``,
        ``rx_ready``
East    ``tx_clk``, ``tx_data[15:0]``, ``tx_valid``, ``tx_last``,
        ``tx_ready``
North   ``core_clk``, ``core_rst_n``, ``port_rst_n``, ``test_mode``,
        ``scan_en``, ``scan_in[2:0]``
South   ``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_upd``,
        ``ring_sdo``, ``scan_in[3]``, ``scan_out[3:0]``
======  ==================================================================

Inputs use ``sg13g2_IOPadIn`` and all outputs use ``sg13g2_IOPadOut30mA``,
because the board load is 8 pF and no output pad meets it within its Liberty
capacitance limit (2.63 pF for the 30 mA pad and 2.10 pF for the 16 mA pad at
the slow corner). The 30 mA pad's delay tables reach 30 pF, so its pad pins
are listed as macro pins in the sign-off configuration and held to the range
of those tables. Core supply uses ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``,
with at least one pair on each side and two on the north side. IO supply uses
one ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` pair on each side. An IO
filler separates each supply pad from its neighbours.

2.2 Port timing
---------------

Each port is timed at its pin against the clock that the host uses for it.
The budgets are given in the table. The inputs are driven by a
``sg13g2_buf_4`` and the outputs drive 8 pF.

=======================================================  ============  =============  =============
Ports                                                    Clock         Input delay    Output delay
=======================================================  ============  =============  =============
``rx_data``, ``rx_valid``, ``rx_last``, ``tx_ready``     ``rx_clk``    1.0 to 4.5 ns
``tx_data``, ``tx_valid``, ``tx_last``, ``rx_ready``     ``tx_clk``                   0.0 to 4.0 ns
``ring_sdi``, ``ring_upd``                               ``ring_clk``  0.0 to 18 ns
``ring_sdo``                                             ``ring_clk``                 0.0 to 20 ns
=======================================================  ============  =============  =============

In ``shift`` mode, ``scan_in`` and ``scan_out`` are timed against their
chain's clock with 1.0 to 10 ns of input delay and 0 to 10 ns of output delay.

``rx_ready`` is timed against the forwarded ``tx_clk`` rather than ``rx_clk``,
because its clock-to-pad path of about 6.5 ns at the slow corner would leave
nothing of a 4.0 ns budget. The host samples it with ``tx_clk``, and the
interface specification counts the words that the host may still send from
that edge. At the fast corner the 30 mA pad falls in 1.37 ns and rises in
1.73 ns into 8 pF, so a falling egress bit can reach its pin ahead of the
edge-aligned ``tx_clk``. The minimum output delay of 0 ns is therefore timed,
and hold repair adds delay on the egress outputs.

The reset pins reach only reset synchronizers. Their paths are bounded with
``set_max_delay -ignore_clock_latency`` of 8.5 ns and have no hold check.
``test_mode`` and ``scan_en`` are set by case analysis in each mode.


3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The chip has three clock pins and one generated clock. ``core_clk``,
``rx_clk`` and ``ring_clk`` are asynchronous to each other and are never
grouped, and ``tx_clk`` is generated from ``rx_clk``. The SDC clocks are given
in the table.

============  =======================================  ===========  ===========  =========  =========
Clock         Source                                   func, mbist  shift        Setup      Hold
                                                                                 uncert.    uncert.
============  =======================================  ===========  ===========  =========  =========
``core_clk``  pad, north                               8.51 ns      40 ns        0.25 ns    0.05 ns
``rx_clk``    pad, west                                10 ns        40 ns        0.3 ns     0.05 ns
``tx_clk``    generated from ``rx_clk`` at its         10 ns        not defined  0.3 ns     0.05 ns
              output pad
``ring_clk``  pad, south                               40 ns        40 ns        0.3 ns     0.05 ns
============  =======================================  ===========  ===========  =========  =========

Each crossing is bounded with ``set_max_delay -ignore_clock_latency`` of at
most 8.5 ns and ``set_false_path -hold`` in the same direction, so that no
crossing is left untimed. The crossings and their schemes are listed below.

=======================  =====================================================  ===========================
Direction                Signals                                                Scheme
=======================  =====================================================  ===========================
``rx_clk`` to core       ingress FIFO write pointer, descriptor FIFO read       Gray code, two flops
                         pointer, frame buffer free pointer
core to ``rx_clk``       ingress FIFO read pointer, descriptor FIFO write       Gray code, two flops
                         pointer
core to ``rx_clk``       descriptor words, frame buffer entries                 held stable behind a pointer
core to ``rx_clk``       ``core_accept``                                        level, two flops
``ring_clk`` to core     command request toggle                                 toggle, two flops
``ring_clk`` to core     command word                                           held stable behind the toggle
core to ``ring_clk``     command done toggle                                    toggle, two flops
core to ``ring_clk``     result fields, setup read data                         held stable behind the toggle
core to ``ring_clk``     ``core_ready``, ``key_load_aborted``, BIST levels      level, two flops
=======================  =====================================================  ===========================

A pointer that crosses a clock moves by one step per source cycle. The
frame buffer's free pointer moves one entry per ``rx_clk`` cycle, also over a
payload that the egress skips, so that the core cannot decode a value that
jumped several Gray bits.

3.2 Resets
----------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer in each clock domain that it reaches.
The derived reset nets are listed in the table. In test mode the synchronizers
are bypassed and the net follows its pin.

=================  ===========================  ============  ==================================================
Net                Pins                         Clock         Logic held
=================  ===========================  ============  ==================================================
``core_rst_n_c``   ``core_rst_n``               ``core_clk``  context (setup clear, key load, ring side),
                                                              freshness write arbitration, AES, BIST, core
                                                              side of the ring crossing
``dp_rst_n_c``     ``core_rst_n & port_rst_n``  ``core_clk``  ingress FIFO read side, parser, crypt, GHASH,
                                                              verdict frame pipeline, frame buffer write side,
                                                              descriptor FIFO write side, in-flight table
``dp_rst_n_p``     ``core_rst_n & port_rst_n``  ``rx_clk``    ingress FIFO write side, frame buffer read and
                                                              free pointers, descriptor FIFO read side
``port_rst_n_p``   ``port_rst_n``               ``rx_clk``    ingress open-frame and discard flags, egress
                                                              output state machine
``ring_rst_n_r``   ``ring_rst_n``               ``ring_clk``  ring shift register, ring side of the crossing
``ring_rst_n_c``   ``ring_rst_n``               ``core_clk``  abort of a ring command in progress in the core
``core_rst_n_r``   ``core_rst_n``               ``ring_clk``  abort of a ring command waiting for the core
=================  ===========================  ============  ==================================================

The AES takes ``frame_flush`` from ``dp_rst_n_c``. It drops frame jobs and
keeps subkey jobs, so that a port reset does not cut a key load. Registers
that drive SRAM enables take a synchronous reset inside the SRAM wrappers,
because an asynchronous reset near a write edge could corrupt a row. The
wrappers' BIST registers take ``core_rst_n_c``, so a port reset leaves a
BIST run as it is. The frame buffer's port-B registers take no reset: each
branch of their clock mux is stopped while its own reset is low
(``dp_rst_n_p`` for ``rx_clk``, ``core_rst_n_c`` for ``core_clk``), so no
edge could take one, and they load their idle inputs once the clock runs.

3.3 Modes
---------

The chip is timed in three modes.

``func``
   ``test_mode`` and ``scan_en`` are 0. The BIST-enable register is held at 0
   by case analysis, so the frame buffer's port B runs on ``rx_clk``.

``shift``
   ``test_mode`` and ``scan_en`` are 1. Each chain shifts on its own domain's
   clock pin at 25 MHz, and ``tx_clk`` is not defined.

``mbist``
   The BIST-enable register is held at 1 by case analysis, so the frame
   buffer's port B runs on ``core_clk``. The clocks are those of ``func``.


4 Units and pipeline
====================

4.1 Units
---------

The units and their estimated cell counts are listed in the table. At 16
S-box columns the estimates sum to about 32,000 cells, and 8 columns remove
about 4,000. The specification asks for about 31,000 cells.

=======================  ====================  ==================================================  ======
Unit                     Clock                 Function                                            Cells
=======================  ====================  ==================================================  ======
``aytos_ingress``        ``rx_clk``, core      capture registers at the pads, asynchronous FIFO    1,200
                                               of 32 x 17 bits, ``rx_ready``
``aytos_parser``         core                  header fields, 16-to-128-bit block assembly,        1,800
                                               length, tag capture
``aytos_context``        core                  channel fetch, ring commands, key-load sequence,    2,200
                                               setup clear
``aytos_aes``            core                  iterative round with ``SBOX_COLUMNS`` of 16 or 8,   13,500
                                               on-the-fly key expansion
``aytos_ghash``          core                  digit-serial multiplier, 16-bit digit, 8 cycles a   6,000
                                               block
``aytos_verdict``        core                  tag, compare, replay check, freshness commit and    1,800
                                               bypass
``aytos_fbuf``           core, ``rx_clk``      buffer writer, descriptor FIFO, free pointer        1,000
``aytos_egress``         ``rx_clk``            descriptor-driven read, 64-to-16-bit unpack,        900
                                               ``tx_*``
``aytos_ring``           ``ring_clk``, core    shift register, command crossing, status            1,800
``aytos_mbist``          core                  March C- over the eight SRAMs                       1,400
clocking and resets      all                   clock gates, synchronizers, clock mux, SRAM         600
                                               wrappers
=======================  ====================  ==================================================  ======

The first synthesis of the whole chip measured the counts in the table (run 01
in ``runs/``, RTL of commit 8da0c77). They include 187 clock gates at 16
columns, 76 pads and the eight SRAM macros, and they are the Yosys statistics
of the mapped netlist.

================  ========  ========
``SBOX_COLUMNS``  Cells     Flops
================  ========  ========
16                30,550    7,614
8                 27,756    7,615
================  ========  ========

Later RTL changes moved the count at 16 columns to 30,963 at the first full
pass (run 06, where sign-off's ``size`` check counts 30,937 on the same
netlist), and to 31,000 with the root clock gates of the frozen RTL (195
clock gates, run 12).

``SBOX_COLUMNS`` is set to 16, the count nearest the specification's 31,000
cells, which also keeps the throughput of section 4.3. The ingress FIFO, the
crypt unit's token FIFO and keystream store, the verdict unit's reservation
table and the ring register are held in flops, and together they account
for about half of the flops.

4.2 Frame pipeline
------------------

The ingress captures words at the pads on ``rx_clk`` and passes them through
the asynchronous FIFO to the parser. The parser reads the six header words and,
at W3, asks the context for the channel's setup. The context reads
``u_setup`` and answers with the setup word, a status (DISABLED, NOKEY, SERVICE
or FRESH) and, for a protect frame, a freshness value reserved from the verdict
unit. The parser then packs the payload into 128-bit blocks and holds back the
last 8 words, which are the tag of a verify frame. It emits START, TEXT and END
tokens into the crypt unit.

The parser fetches for every frame. A frame that ends before W3 fetches
channel 0 with the reserved service 2'b10, so that no freshness value is
reserved for it. The direction and service of the reply are those of the
setup word even on a disabled channel, since the FORMAT checks depend on the
direction. A payload over 2,048 bytes stops the text at 2,048 bytes, and END
reports L = 2048 with status LENGTH, so that the frame's descriptor covers
the 256 payload entries that were written. The words up to ``rx_last`` are
still checked for FORMAT.

The crypt unit reads each token twice. Its issuer runs ahead, reads the
channel's key and issues the AES jobs, E(K, J0) for the tag mask and one
counter block for each TEXT block of a GCM frame. Its combiner runs behind,
sends the header block, the ciphertext blocks and the length block to GHASH
with the channel's subkey, XORs the keystream onto the text, and passes the
header and output blocks to the frame buffer writer. The AES runs one job at a
time, starting each block from its frame's cipher key and expanding the round
key beside the state. Blocks of different channels follow each other without
a gap, and subkey jobs from key loads are interleaved at job boundaries.

Both services feed GHASH the same block sequence, which is one header block,
one block for every 16 payload bytes and the length block. A 64-byte GCM frame
therefore needs five AES blocks and six GHASH blocks, and a 64-byte GMAC frame
one AES block and six GHASH blocks. The verdict unit forms the tag, compares it,
checks and commits freshness, and hands the status and, for protect, the tag
to the frame buffer, which pushes a descriptor to the egress.

4.3 Throughput
--------------

The workload is back-to-back 64-byte verify frames. Each stage holds a
different frame, so the slowest stage sets the rate. The budget is given in
the table, with port words converted at 10 ns to 8.51 ns core cycles.

===================  ========================================  ============
Stage                Work per frame                            Core cycles
===================  ========================================  ============
Ingress port         46 words (6 header, 32 payload, 8 tag)    54.1
AES, 16 columns      5 blocks of 10 rounds, one round a cycle  50
GHASH                6 blocks of 8 cycles                      48
Egress port          38 words (protect frames 46)              44.7 (54.1)
Required                                                       60
===================  ========================================  ============

The ingress port is the slowest stage at 54.1 cycles, 10% inside the
requirement. A protect frame has 38 ingress words and 46 egress words, so the
same figure applies. At 8 columns a round takes two cycles, the AES needs 100
cycles, and the rate falls to one frame every 110 cycles. If the round misses
timing at placement, it is split into two stages with two blocks interleaved.

The testbench's workload run measures 55 core cycles a frame on the RTL
(``FIGURE frame_cycles 55``, against the limit of 60). The egress sends its
first word 7 ``rx_clk`` cycles after it takes a descriptor, and back-to-back
38-word frames leave at 38 ``rx_clk`` cycles each.


5 Memories
==========

All SRAMs are IHP ``_bm_bist`` macros behind the wrappers ``aytos_sram_sp``
and ``aytos_sram_dp``. Their use is given in the table, with the macro sizes
from the kit's LEF.

========================  ===================================  ===============  ===============================  ========================
Instance                  Macro                                Size (um)        Use                              Clocks
========================  ===================================  ===============  ===============================  ========================
``u_key0``, ``u_key1``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78  key bits 63:0 and 127:64         ``core_clk``
``u_hkey0``, ``u_hkey1``  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78  subkey H bits 63:0 and 127:64    ``core_clk``
``u_setup``               ``RM_IHPSG13_1P_256x16_c2_bm_bist``  236.80 x 118.78  channel setup word               ``core_clk``
``u_fresh``               ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97  next freshness value             A read and B write on
                                                                                                                 ``core_clk``
``u_fbuf0``, ``u_fbuf1``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77  frame buffer bits 31:0 and       A write on ``core_clk``,
                                                                                63:32                            B read on ``rx_clk``
                                                                                                                 (``core_clk`` in BIST)
========================  ===================================  ===============  ===============================  ========================

The eight macros cover 0.798 mm\ :sup:`2` (four of 0.0932, one of 0.0281, one
of 0.0963 and two of 0.1507 mm\ :sup:`2`).

Each wrapper registers all functional and BIST inputs, ties ``A_DLY`` and
``B_DLY`` to 1, drives ``BM`` from its mask input and registers the read data
before any logic uses it. A read requested in cycle t therefore returns its
data in cycle t + 3. The macro clock passes through an ``aytos_clock_gate``
that the BIST unit opens with ``sram_clk_en``.

The frame buffer holds 512 entries of 64 bits (4 KB). A frame starting at
entry s occupies two header entries, one entry for every 8 payload bytes and,
for protect, two tag entries. Each entry holds four port words, word 0 in bits
63:48. The longest protect frame takes 2 + 256 + 2 = 260 entries, which leaves
252 entries of slack. The write pointer only moves forward and wraps at 512.
At each verdict the core pushes a descriptor (start, length, odd flag, status,
tag flag) into a 4-deep asynchronous FIFO to the egress. The egress sends an
accepted frame whole and a rejected one as its six header words, skipping the
payload, and returns all entries of the frame through the free pointer.


6 Ordering and hazards
======================

6.1 Freshness and the verdict
-----------------------------

``u_fresh`` holds each channel's next freshness value, the lowest value that a
window of 0 accepts. Verify frames read it at verdict time, not at fetch, and
verdicts are issued in frame order. The read is issued when the frame's
information reaches the verdict unit, at least 8 cycles before the last GHASH
product, and a bypass covers all commits to that channel issued from the read
request onward. The macro returns the old value when a read and a write meet on
one edge, so the bypass also covers that edge. The verdict pipeline is given in
the table.

=====  ===============================================================
Cycle  Action
=====  ===============================================================
0      last GHASH product S registered
1      tag = S xor E(K, J0)
2      compare with the received tag and replay check, final status
3      freshness write issued on port B, status and protect tag handed
       to the frame buffer, or held until it takes them
=====  ===============================================================

The write lands at the macro edge that ends cycle 4, within the
specification's limit of 5 cycles. The verdict unit takes a frame's
information only when it can also hold that frame's descriptor, and the crypt
unit hands the length block to GHASH only after the verdict unit has taken the
frame information. A blocked descriptor handoff therefore stops new frame
information but never holds S back, and the write is issued in cycle 3 in
every case. An RTL assertion checks the bound of 5 cycles. The next frame of
the channel sees the new value through the bypass.

A protect frame takes its freshness value at fetch from a reservation. The
verdict unit keeps an in-order FIFO of the reservations of protect frames in
flight. A new reservation takes the youngest matching entry's value plus one,
or else the value read from ``u_fresh`` with the same-edge bypass. A protect
frame that is rejected after its reservation pops its entry without a commit.
Arithmetic is 33 bits wide and 0xFFFFFFFF is never used, so nothing wraps.

6.2 Key load and setup write
----------------------------

A key load over the ring is ordered against the frames of its channel by the
steps below. A reset between the first and the last step leaves the channel
with key valid 0.

1. Stall new fetches of the channel, and wait until no frame of it is in
   flight and no fetch of it is in progress.
2. Clear key valid in ``u_setup``.
3. Write the key into ``u_key0`` and ``u_key1``.
4. Compute H = E(K, 0) with one subkey job between frame jobs.
5. Write H into ``u_hkey0`` and ``u_hkey1``.
6. Write 0 into the channel's ``u_fresh`` word through the verdict unit.
7. Set key valid.

A setup write stalls the fetches of its channel and waits for its frames in
the same way, and a ring reset during that wait drops the write. Otherwise a
write that turns a verify channel into a protect channel lets a new protect
frame reserve a value below the commit of a verify frame still in flight, and
the freshness value goes back. With the wait, every frame in flight on a
protect channel is a protect frame whose value was reserved at or above
``next`` in frame order, so the protect commit stays a plain FV + 1.

6.3 Setup clear
---------------

After a core reset, and at the end or abort of memory BIST, the context
writes zero to all setup words, one a cycle. ``rx_ready`` stays low and ring
commands are refused until the clear has ended, and a frame taken meanwhile
waits for its end, so no frame can meet a stale setup word such as the
all-ones pattern that BIST writes.

A core reset does not write ``u_fresh``. The clear leaves every key valid bit
at 0, so each channel needs a key load before use, and the load sets its
freshness value to 0.

6.4 Models
----------

The orderings of this section are model-checked in Murphi at the smallest size
at which requests collide. ``model/murphi/frames.m`` covers the frames,
commits, key loads and setup writes of two channels as messages.
``model/murphi/verdict.m`` follows the verdict pipeline cycle by cycle with
its reservation FIFO, bypass and stalls. ``make model`` runs both.

Two rules of this section were set by counterexamples of the models. Without
the wait of a setup write, a protect frame reused a freshness value after a
direction change (``frames.m``). With S stopped behind a blocked descriptor,
the freshness write came 6 cycles after S (``verdict.m``). The target
``make model-fault`` removes these rules, the bypasses, the fetch guard and
the abort step of a key load one at a time, and passes only when each
removal brings back its counterexample. The ports see the resulting orderings
as given in the Aytos-CSE interface specification, section 9.


7 Test
======

7.1 Scan
--------

Scan uses four chains with dedicated pins, one clock domain each, so that no
chain crosses a clock. The chains are listed in the table.

=====  ============  ==========================  ===========================
Chain  Clock         Input                       Output
=====  ============  ==========================  ===========================
0      ``core_clk``  ``scan_in[0]``, north       ``scan_out[0]``, south
1      ``core_clk``  ``scan_in[1]``, north       ``scan_out[1]``, south
2      ``rx_clk``    ``scan_in[2]``, north       ``scan_out[2]``, south
3      ``ring_clk``  ``scan_in[3]``, south       ``scan_out[3]``, south
=====  ============  ==========================  ===========================

The layout flow stitches the chains, and the RTL drives ``scan_out`` to 0. No
chain ends on a synchronizer's first stage. In test mode the reset
synchronizers are bypassed and the clock gates are open.

7.2 Clock gating
----------------

Clocks are gated at two levels, both with ``sg13g2_slgcp_1`` and the test
enable on ``test_mode``, so that scan shift clocks every flop. Root gates in
``aytos_core`` stop whole subtrees of ``core_clk`` while the chip idles, and
register gates below them stop registers that hold their value. The root
gates are listed in the table.

==================  ===========================================================
Root gate           Logic behind it
==================  ===========================================================
``u_gate_parser``   parser
``u_gate_context``  context
``u_gate_crypt``    crypt, AES and GHASH
``u_gate_verdict``  verdict
``u_gate_fbuf``     frame buffer write side, descriptor FIFO write side
``u_gate_bist``     memory BIST
``u_gate_memory``   SRAM wrappers and the macros' ``core_clk`` ports
==================  ===========================================================

The seven gates share one enable, the register ``core_run_q`` on the ungated
``core_clk``. The units hand work to each other in consecutive cycles, some
of it as pulses without a ready (``frame_done``, ``rsv_done``,
``s_res_valid``), so they must run together. The enable must settle through
the whole tree, so it comes straight from a register that is set one cycle
before any unit sees new work. It is set while any of the following holds:

* a word is in the ingress FIFO, which is one cycle ahead of ``word_valid``,
* a ring request toggle has arrived, one cycle ahead of ``cmd_valid``, or a
  command is open until its done,
* a gated unit is busy, by the idle flags of the parser, crypt, GHASH,
  verdict, frame buffer and context (the context also counts its setup
  clear, its one-cycle pulses and its ready level),
* BIST runs,
* ``dp_rst_n_c`` is asserted, so that the synchronous resets in the SRAM
  wrappers see clock edges.

The enable stays set for three cycles after the last of these clears, so
that one-cycle pulses and the frame buffer's registered idle flag settle
before the clocks stop, and it is set during a core reset. Three assertions
in ``aytos_core`` check in every bench run that no word or command reaches a
unit, and no unit is busy, while the root gates are closed.

The ingress FIFO's read side, the core side of the ring crossing, the reset
synchronizers and the enable register with its hold counter stay on the
ungated ``core_clk``. So do the pointer synchronizers of the frame buffer's
write side, which take their own clock input. ``rx_clk`` and ``ring_clk``
have no root gates.

Register clock gates are inferred at synthesis with Yosys ``clockgate``. The
RTL writes a register with an enable wherever it holds its value, and at
least 85% of the flops must end up behind a gate, counted through both
levels. At the clock tree of run 07, 95.7% of the flops are behind a gate,
and idle standard-cell power is 7.97% of full load on placement estimates.
Only the root gates, the SRAM clock gates and the frame buffer's port-B clock
mux are instantiated in the RTL.

7.3 Memory BIST
---------------

The ring command BIST_START runs memory BIST, and only while the chip is idle
(ingress FIFO, frame pipeline and descriptor FIFO empty, all frame buffer
entries returned by the egress, no key load). ``rx_ready`` stays low while it
runs. The sequence is listed below.

1. Stop the SRAM clocks for 4 cycles, set the BIST-enable register, wait
   4 cycles and restart the clocks.
2. Run March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0)
   on all eight SRAMs in parallel, with all-zero and all-one data. The two-port
   macros take the writes on port A and the reads on port B.
3. Stop the clocks, clear the BIST-enable register and restart the clocks.
4. Clear all setup words.

The SRAM clocks are stopped while the BIST-enable register changes, so that no
macro sees a clock edge with its inputs switching between the functional and
the BIST side. The frame buffer's port B takes ``B_CLK`` and ``B_BIST_CLK``
from a glitch-free clock mux in its wrapper, ``rx_clk`` in functional use and
``core_clk`` in BIST. The macro times its read data from ``B_CLK`` alone, so
the BIST compare on ``core_clk`` is a timed path only with ``B_CLK`` itself on
``core_clk``. The SDC selects the mux by case analysis in each mode. The done,
pass and fail results are read over the ring.

BIST takes 5,145 core cycles (43.8 us) from the edge that takes the start
pulse to done, in RTL simulation (``scripts/bist_cycles.py``, commit 3afbe14). A core reset in the middle of BIST cannot wait for the clock stop.
It clears the wrappers' BIST-enable registers at the next clock edge with the
SRAM clocks running, which leaves the SRAM contents undefined. This is
harmless because the setup clear that follows every core reset rewrites the
setup words, and every channel needs a key load before use.


8 Floorplan and power
=====================

8.1 Die size
------------

The die height is set by the pad ring. An IO cell is 80 um wide and 180 um
deep, and a corner cell is 180 um square. Each end of a side adds a 70 um bond
pad and a 70 um seal-ring offset beyond the corner. The west and east sides
give the height below.

=========================================  ==========
Item                                       Length
=========================================  ==========
24 pads of 80 um                           1,920 um
two corners of 180 um                      360 um
bond pad and seal offset, 2 x 140 um       280 um
fillers beside the four supply pads        20 um
Die height, at least                       2,580 um
=========================================  ==========

The ring reaches 320 um into the die from each edge (seal offset, bond pad and
IO cell). The north and south sides need only 14 x 80 + 640 = 1,760 um, so
the die width follows the core width plus 640 um and the clearance between
core and pads.

8.2 Core area
-------------

Utilization is the standard-cell area plus the macro area, over the core
area, on the final layout. The core area is therefore

   core area = (standard-cell area + 0.798 mm\ :sup:`2`) / 0.53

The standard-cell area of the final layout is not known when the floorplan is
made, so the floorplan scales the synthesized area by the growth seen from
synthesis to the clock trees: scan flops, trees and hold buffers made the cell
area 1.50 times larger in the trial runs, and the flow uses 1.55 to leave room
for routing repair. Synthesis gives 0.616 mm\ :sup:`2` of cells (run 01), so
the core is (0.616 x 1.55 + 0.798) / 0.53 = 3.31 mm\ :sup:`2`, 1,819 um
square, and the die is 2,580 um wide and 2,606 um tall (run 03). After the
clock trees the utilization is 52.3%; the final figure is taken on the routed
layout. The core is kept near square rather than
stretched to the 1,940 um that the west and east rings leave, because the
north and south macro rows set its width. Each of those rows holds a 784 um
key or subkey macro and a 685 um buffer macro, 1,470 um in all, and the two
40 um halos between them bring it to 1,550 um.

8.3 Macro placement
-------------------

Each macro has its signal pins on one long edge, and that edge faces the
logic that uses it. The placement follows the data flow.

* ``u_key0`` sits at the north-west core edge with ``u_key1`` below it, face
  to face around a channel that holds the key register, feeding the AES below.
* ``u_hkey0`` and ``u_hkey1`` sit face to face in the same way at the
  south-west, feeding the GHASH array above.
* ``u_fbuf0`` and ``u_fbuf1`` sit at the north-east and south-east, pins
  facing the core, with the buffer writer and the egress between them near
  the ``tx_*`` pads.
* ``u_fresh`` sits on the west edge under the key pair, 40 um below
  ``u_key1``, upright with its pins facing down into the core, beside the
  verdict unit, with the ingress FIFO near the ``rx_*`` pads. No route
  crosses an SRAM from north to south, because the macros block Metal2 to
  Metal4 and Metal5 runs east to west. Midway between the pairs, as first
  planned, it split the west half's logic and nets of the verdict went 600 um
  round it (run 12), so it was joined to the key pair's barrier.
* ``u_setup`` sits on the east edge between the buffers, upright with its
  pins facing down, beside the context.

``u_fresh`` and ``u_setup`` are not turned by 90 degrees to face the core.
Turned, their Metal4 supply pins lie along the Metal5 straps over them
instead of across, and the power grid check finds them unconnected (run 02 in
``runs/``).

Each macro has a 40 um halo, except on the channel faces of the key and
subkey pairs, where the halo is 10 um. A buffer is placed beside every signal
pin of the four 256x64 macros, within reach of the pin, so that the read data
leaves the channel on a driver sized for the route to its logic (run 11). A
soft blockage keeps the middle of each channel light.

8.4 Power grid
--------------

Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the
grid. A core ring and straps on TopMetal1 and TopMetal2 are fed from the ten
core supply pads. Standard-cell rows take Metal1 follow-pins. The SRAMs have
their supply pins on Metal4, so Metal5 straps run over them and connect down.
Wherever a TopMetal2 line is wider than 5 um and runs beside another for more
than 50 um, the two are kept 5 um apart (the kit's rule TM2.bR), in the ring
and straps too.

Static IR drop must stay within 2% per rail at 1.25 times the power of
back-to-back 64-byte verify frames on all channels. Drop is linear in current,
so at the workload's own power the limit is 2% / 1.25 = 1.6%, or 19 mV of the
1.2 V supply. The supply current density stays under 70% of the DC limit of
each layer. The IR and power figures see the SRAMs through their Liberty power
tables and LEF abstracts, so the macros' share of them is an estimate.

8.5 Spare cells and decap
-------------------------

Spare groups, each of gates and two scan flops, keep every cell within
200 um of a group, measured as routes run. On a square grid of pitch p, the
farthest point lies p/2 from a group along each axis, so p along the routing
axes. A 200 um pitch would leave no room for legalization or for groups that
must step out of a macro's keep-out, so ``flow/spares.tcl`` divides the core
into pitches under 180 um: 11 columns and 11 rows of about 165 um, 121 groups
named ``spare_<column>_<row>_<n>``. A group that falls on a macro or its halo
moves to the nearest free place. The spare flops are scan flops outside the
chains, and their inputs are tied. ``scripts/check_spares.tcl`` measures the
distance on the final layout. Decap and fill cells take the whitespace after
antenna repair, before detailed routing.

8.6 Clock trees
---------------

The tree builder runs once per clock with ``sg13g2_buf_4`` and
``sg13g2_buf_8`` in the tree, ``sg13g2_buf_16`` at the root, clusters of at
most 8 sinks (the kit's fanout limit) and buffers every 200 um on the trunk.
It builds one subtree behind each clock gate and one for the free registers,
and leaves their mean arrivals up to 1.4 ns apart. ``flow/clock_balance.tcl``
then adds chains of ``sg13g2_buf_2`` to each early subtree, behind its clock
gate so that the chain stops with its registers, until every subtree of a
clock lies within 80 ps of the latest. The SDC is sourced again after the
tree so that the port budgets see the propagated clock, and timing is
repaired at the slow and fast corners together. The forwarded ``tx_clk`` is
judged one corner at a time by sign-off; the layout session leaves the egress
outputs out of repair, because with both corners loaded the generated clock's
latency mixes them.

8.7 Timing ECO
--------------

The layout flow's own extraction does not predict sign-off's: on the routed
chip of run 06 it read 1.86 ns of setup slack where sign-off's parasitics
read -0.81 ns. Two ECO stages therefore work from sign-off's parasitics of
the database before them, and route only what they change.

* ``flow/eco.tcl`` repairs setup by sizing and hold by buffers, with the
  layout constraints at the slow and fast corners. The resizer's buffering
  is left out, because it plans on global routes, and one of them reached
  only one of its net's three pins (RSZ-0074).
* ``flow/eco_hold.tcl`` repairs what the functional constraints do not time:
  hold with ``constraints/mbist.sdc`` and with ``constraints/shift.sdc``,
  each in a session of its own at both corners, and hold on the egress
  outputs, where a delay cell (``sg13g2_dlygate4sd3_1``, at most two) goes
  ahead of each failing pad, timed with the fast corner alone as sign-off
  times the forwarded ``tx_clk``. In run 06 a falling 30 mA pad reached its
  pin 0.25 ns before the forwarded clock at the fast corner.

Each stage takes the fillers out, legalizes, removes the wires of every net
whose pins changed or whose cells moved, makes the guides again, routes
incrementally, repairs antennas with diodes in place of fillers and fills
again.

8.8 Port pins and layout revision
---------------------------------

Each pad cell's pad pin has one 70 x 3 um rectangle on each of Metal2 to
TopMetal2, and ``place_io_terminals`` makes each signal port's pin on the
top one. The floorplan moves every signal port's pin to the pad pin's Metal5
rectangle at the same place (``flow/port_terminals.tcl``), so the signal
routing, ports included, ends on Metal5. The layout revision field of the
status word (bits 19:16) is the ``LAYOUT_REVISION`` constant of
``aytos_ring`` and reads 1. A later metal-only change sets the next value by
moving the next-state logic of the bits that change to spare gates.

9 Sign-off
==========

The level is ``aytos``, configured in ``signoff/aytos.toml``, which includes
the specification's locked limits in ``signoff/aytos.limits.toml``. ``make
signoff`` rebuilds the chip from a clean checkout to GDS and runs the
``signoff`` command and the project's own scripts. The bench's workload run
(``+test=workload``) sends back-to-back 64-byte verify frames over all 256
channels and then back to back on one channel, prints ``FIGURE frame_cycles
N`` for the worse of the two, and gives the activity for power. The checks are
listed below.

==========================================  ===================================  ==============================
Target                                      Limit                                Checked by
==========================================  ===================================  ==============================
Function, coverage, mutants, gate level     bench passes on RTL and netlists     ``signoff`` bench, coverage,
                                                                                 mutants, gatesim
Throughput                                  at most 60 core cycles a frame       ``signoff`` goals
Timing in ``func``, ``shift``, ``mbist``    no negative slack, slow and fast     ``signoff`` slack, corners
                                            corners, 5% OCV
Crossings                                   listed scheme, bounded delay         ``signoff`` crossings,
                                                                                 constrained
Slew, capacitance, fanout                   Liberty and SDC limits               ``signoff`` electrical
Static IR drop                              1.6% at the workload's power         ``signoff`` ir
DRC and LVS                                 clean on the merged GDS              ``signoff`` drc, lvs
Utilization                                 53%                                  project script
Clock-gating coverage                       at least 85% of flops                project script
Idle power                                  at most 15% of full load             project script
Current density                             under 70% of the DC limit            project script
Spare-cell distance                         200 um along the routing axes        project script
TopMetal2 spacing                           5 um beside lines wider than 5 um    project script
Scan shift                                  all four chains shift                project script
X after reset                               no control output unknown            project script
==========================================  ===================================  ==============================

In CI, ``scripts/check_floorplan.tcl`` holds the placed design to the
floorplan and scan targets (utilization band at placement, macro sides,
orientations and halos, pad sides, scan flops and supply layers). A target
that is not met yet stands in ``signoff/pending`` with its figure.
