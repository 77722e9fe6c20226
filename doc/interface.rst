=================================
Aytos-CSE interface specification
=================================

1 Operation
===========

Aytos-CSE protects and verifies CANsec frames for a host processor on 256
secure channels. The host first writes each channel's setup word and key over
the register ring. It then sends frames on the ingress port, and the chip
returns exactly one frame on the egress port for each of them, in the order
received. Whether a frame is protected or verified is set by its channel's
setup word, not by the frame. A protect frame comes back encrypted (GCM) or
unchanged (GMAC), with the freshness value that the chip assigned and a
16-byte tag. A verify frame comes back decrypted (GCM) or unchanged (GMAC)
with its tag removed, but only if its tag matched and its freshness value was
acceptable. Any other frame comes back as its header with a status code.

The only exceptions to one egress frame per ingress frame are the frames that
a reset drops (section 10). This document specifies everything seen at the
pins. Sizes and timing of the implementation are in the Aytos-CSE
specification.


2 Ports
=======

The top-level ports are listed in the table. Each port pin is a pad of the
76-pad ring, and the side is the side of the die that carries it.

==================  =====  =====  ============  =================================================
Name                Dir.   Side   Clock         Function
==================  =====  =====  ============  =================================================
``rx_clk``          in     west                 port clock from the host
``rx_data[15:0]``   in     west   ``rx_clk``    ingress word
``rx_valid``        in     west   ``rx_clk``    ingress word present
``rx_last``         in     west   ``rx_clk``    last word of an ingress frame
``rx_ready``        out    west   ``tx_clk``    ingress stop request, low to stop (section 8.1)
``tx_clk``          out    east                 ``rx_clk`` forwarded with the egress data
``tx_data[15:0]``   out    east   ``tx_clk``    egress word
``tx_valid``        out    east   ``tx_clk``    egress word present
``tx_last``         out    east   ``tx_clk``    last word of an egress frame
``tx_ready``        in     east   ``rx_clk``    egress stop request, low to stop (section 8.2)
``core_clk``        in     north                core clock
``core_rst_n``      in     north  async         core reset, active low
``port_rst_n``      in     north  async         port reset, active low
``test_mode``       in     north  static        test mode, 0 in functional use
``scan_en``         in     north  static        scan shift enable, 0 in functional use
``scan_in[2:0]``    in     north  per chain     scan chains 0 to 2
``scan_in[3]``      in     south  ``ring_clk``  scan chain 3
``scan_out[3:0]``   out    south  per chain     scan chain outputs
``ring_clk``        in     south                ring clock
``ring_rst_n``      in     south  async         ring reset, active low
``ring_sdi``        in     south  ``ring_clk``  ring serial data in
``ring_upd``        in     south  ``ring_clk``  ring update, a one-cycle pulse
``ring_sdo``        out    south  ``ring_clk``  ring serial data out
==================  =====  =====  ============  =================================================

The three input clocks are asynchronous to each other and must run
continuously, also during resets. ``tx_clk`` is ``rx_clk`` through an output
pad. Each signal is sampled or launched at the rising edge of the clock in its
row. The clock frequencies and the pin timing are given in the Aytos-CSE
specification, sections 2.2 and 3.1. Each clock may run at its nominal
frequency or slower, and each reset must then cover 4 cycles of every clock
that it reaches (section 10.2).


3 Frames
========

3.1 Words and bytes
-------------------

Both ports carry 16-bit words, big-endian. Word k of a frame holds bytes 2k
and 2k + 1, with byte 2k in bits 15:8. A 128-bit block holds its byte 0 in
bits 127:120. ``rx_last`` and ``tx_last`` are high with the last word of a
frame.

3.2 Header
----------

Every frame begins with a 6-word header, laid out as in the table.

====  =====================================================  ========================
Word  Bits 15:8                                              Bits 7:0
====  =====================================================  ========================
W0    SDT, service data type                                 VCID
W1    AF[31:24], acceptance field                            AF[23:16]
W2    AF[15:8]                                               AF[7:0]
W3    [15:14] service, [13] odd, [12:8] status               secure channel, 0 to 255
W4    FV[31:24], freshness value                             FV[23:16]
W5    FV[15:8]                                               FV[7:0]
====  =====================================================  ========================

The service field is 00 for GCM (authenticated encryption) and 01 for GMAC
(authentication only). Values 1x are reserved. The odd bit is 1 when the
payload has an odd byte count. The status field is 0 on ingress and carries
the status code on egress. SDT, VCID and AF are passed through unchanged. On a
protect frame the chip ignores the ingress W4 and W5 and writes the freshness
value that it assigns.

3.3 Payload and tag
-------------------

The payload of 0 to 2,048 bytes follows the header in whole words. When the
odd bit is 1, the last payload word carries the final byte in bits 15:8 and a
pad byte of zero in bits 7:0. The payload byte count is L = 2 x (payload
words) - odd. A verify frame then carries its 16-byte tag in 8 words, tag byte
0 in bits 15:8 of the first. A protect frame carries no tag. An ingress frame
is therefore 6 + ceil(L/2) words long for protect and 6 + ceil(L/2) + 8 for
verify.

3.4 Egress frames
-----------------

Each ingress frame produces one of the egress forms in the table.

=====================  ================================================  ===========================================
Frame                  Words                                             Header
=====================  ================================================  ===========================================
Protected              header, ciphertext (GCM) or payload (GMAC),       status 0, W4 and W5 hold the assigned FV
                       8 tag words
Verified               header, plaintext (GCM) or payload (GMAC)         as received, status 0
Rejected               6 header words, ``tx_last`` on W5                 status set to the code
Cut by a core reset    words sent before the reset took effect           as sent
                       (section 10.3), then 16'h09A5 with ``tx_last``
=====================  ================================================  ===========================================

Payload words on egress have the same count and odd bit as on ingress, and
the pad byte is written as zero. A rejected verify frame carries its header as
received. A rejected protect frame carries its reserved freshness value in W4
and W5, or the received W4 and W5 if none was reserved. A frame of either
direction that ended inside its header is answered with the header words
received, W4 and W5 included, and zeros for the missing ones, except the
status field of W3, which holds the code. The closing word 16'h09A5 holds the
status ABORT in bits 12:8 and the marker 8'hA5 in bits 7:0.

3.5 Status codes
----------------

The status codes are given in the table. When several apply, the one with the
lowest priority number is reported.

====  ========  ========  ===========================================================================
Code  Name      Priority  Condition
====  ========  ========  ===========================================================================
0     OK                  protected, or verified and accepted
1     TAG       8         the tag of a verify frame does not match
2     REPLAY    7         a verify frame has FV + window < next, in 33-bit arithmetic (section 5)
3     DISABLED  3         the channel's enable bit is 0
4     NOKEY     4         the channel's key valid bit is 0
5     SERVICE   5         the header service is reserved (1x) or differs from the channel's service
6     FRESH     6         a verify frame carries FV 0xFFFFFFFF, or a protect frame would need it
7     LENGTH    2         the payload exceeds 2,048 bytes, that is more than 1,024 words after the
                          header (protect) or more than 1,032 (verify)
8     FORMAT    1         the frame ended inside its header, a verify frame has fewer than 8 words
                          after the header, the odd bit is 1 with no payload word, or the ingress
                          status bits or pad byte are not zero
9     ABORT               only in the closing word of a frame cut by a core reset
====  ========  ========  ===========================================================================

A frame that ended before W3 is taken as channel 0 with a reserved service,
so no freshness value is assigned to it. The direction and service that the
checks use come from the channel's setup word even when the channel is
disabled. A frame shorter than its tag on a disabled verify channel, such as
any channel after a core reset, is therefore answered FORMAT, which outranks
DISABLED. A frame rejected LENGTH is processed up to its first 2,048 payload
bytes, which count as its length (L = 2048). Its later words are taken through
``rx_last`` and checked only for FORMAT, so an odd bit or pad byte fault after
the cut still gives FORMAT.


4 Cryptography
==============

Each channel has a 128-bit key K, loaded over the ring. At key load the chip
computes the hash subkey H = E(K, 0^128). Both services use the GCM
construction of the NIST Recommendation for Block Cipher Modes of Operation:
Galois/Counter Mode (GCM) and GMAC, sections 6 and 7, with a 96-bit IV and
the full 16-byte tag. The inputs are given in the table, where the header is
the 12 bytes of W0 to W5 with the protect FV in W4 and W5.

==============  ========================================  ========================================
Input           GCM                                       GMAC
==============  ========================================  ========================================
IV, 96 bits     W0, W1, W2, 8'h00, channel, W4, W5        same
J0              IV followed by 0x00000001                 same
A               header with W3 bits 12:8 cleared          header with W3 bits 12:8 cleared, four
                                                          zero bytes, then the payload
P               payload                                   empty
C               ciphertext, counter blocks inc32(J0),     empty
                inc32(inc32(J0)) and so on
len(A)          96 bits                                   8 x (16 + L) bits
len(C)          8 x L bits                                0
Tag             GHASH(H, A, C) xor E(K, J0)               GHASH(H, A, {}) xor E(K, J0)
==============  ========================================  ========================================

The length block that ends the GHASH input is len(A) followed by len(C), each
a 64-bit big-endian bit count. The IV is the header with W3 bits 15:8
cleared. A verify frame is checked with its ingress header, and a protect
frame is tagged with its egress header, which carries the assigned FV.


5 Freshness
===========

Each channel holds ``next``, the lowest freshness value that a window of 0
accepts. A key load sets it to 0. A core reset does not write it, but the
reset clears every key valid bit, so each channel needs a key load before use
and then starts again from 0. Arithmetic on FV is 33 bits wide, so nothing
wraps, and the value 0xFFFFFFFF is never used.

A verify frame is accepted when its tag matches, FV is not 0xFFFFFFFF and
FV + window >= ``next``. An accepted frame sets ``next`` to the larger of
``next`` and FV + 1. A rejected frame changes nothing. The frames of a channel
are judged in the order received, each against ``next`` as left by every
earlier frame, however closely they follow each other.

A protect frame is assigned the channel's ``next``, counting the protect
frames of the channel that are still in flight, so frames sent back to back
get consecutive values. When it is protected, ``next`` becomes FV + 1. A
channel whose next value would be 0xFFFFFFFF answers FRESH until it gets a new
key. A protect frame rejected LENGTH or FORMAT after its value was reserved
does not commit that value, and section 3.4 gives its W4 and W5. The next
protect frame of the channel then gets either the same value or one more,
depending on whether it was fetched before or after that verdict. In both
cases no value protects two frames that leave the chip with a tag.


6 Channel setup
===============

Each channel has a 16-bit setup word, laid out as in the table. After a core
reset and after memory BIST all setup words are 0.

=====  ==========  ==========================================================
Bits   Name        Meaning
=====  ==========  ==========================================================
15     enable      1 = frames of the channel are processed
14     direction   1 = protect, 0 = verify
13     service     1 = GMAC, 0 = GCM
12     key valid   1 = a key is loaded, set only by a key load, never by
                   SETUP_WRITE
11:0   window      replay window for verify, 0 to 4,095
=====  ==========  ==========================================================


7 Register ring
===============

7.1 Transfers
-------------

The ring register is 144 bits long. At every ``ring_clk`` rising edge with
``ring_upd`` = 0 it shifts one place towards bit 143, taking ``ring_sdi`` into
bit 0, and ``ring_sdo`` shows bit 143, so the first bit shifted in is the
first to leave and devices on the ring chain most significant bit first. A
transfer is 144 such edges, which shift a command in with bit 143 first,
followed by one edge with ``ring_upd`` = 1. At that edge the chip takes the
command and loads the register with the status word. The next transfer shifts
the status out, bit 143 first, while it shifts the next command in, and the
host reads ``ring_sdo`` at each shifting edge. The status word is valid only
for the transfer that follows at once, because every edge with ``ring_upd``
= 0 shifts the register. The first transfer after a ring reset shifts out
zeros.

7.2 Commands
------------

The command word is laid out as in the table.

=======  ===========================================
Bits     Field
=======  ===========================================
143:140  op
139:132  channel
131:128  argument, must be 0
127:0    data
=======  ===========================================

The commands are listed below. A key is written with its byte 0 in bits
127:120. Data bits that a command does not use are ignored, and other op codes
complete without effect. The channel field of NOP and BIST_START is ignored.

==  ===========  ====================================  =============================================
Op  Name         Data                                  Action
==  ===========  ====================================  =============================================
0   NOP          ignored                               none, the transfer only reads the status and
                                                       the command never reaches the core
1   KEY_WRITE    key K                                 key load for the channel (section 9)
2   SETUP_WRITE  setup word in bits 15:0               writes the channel's setup word, keeping its
                                                       key valid bit
3   SETUP_READ   ignored                               reads the channel's setup word into status
                                                       bits 15:0
4   BIST_START   ignored                               starts memory BIST if the chip is idle
==  ===========  ====================================  =============================================

7.3 Status word
---------------

The status word is laid out as in the table. It describes the chip at the
update edge and already includes the acceptance or refusal of the command
taken at that edge. Bits not listed are 0.

=======  ==================  ===================================================================
Bits     Name                Meaning
=======  ==================  ===================================================================
143:128  marker              16'hA5C3
31       busy                a command has been accepted and is not done
30       refused             a command was dropped, refused or aborted (cut by a core reset
                             included) after the last command was accepted
29       core_ready          the core is out of reset, and no setup clear or BIST runs
28       bist_done           BIST has ended since it last started, results valid
27       bist_pass           last BIST passed
26       bist_fail           last BIST failed
25       bist_running        BIST runs
24       key_load_aborted    the last key load was cut by a ring reset, cleared by a core reset
                             and by the next key load
23:20    last op             op of the last command done. A command aborted by a reset is not
                             done.
19:16    layout revision     read only, set in metal: 0 on release 1.2 parts, 1 from release 1.3
                             on
15:0     setup read data     setup word read by the last SETUP_READ
=======  ==================  ===================================================================

A core reset clears ``bist_done``, ``bist_pass`` and ``bist_fail``, and a
refused BIST_START leaves them unchanged.

The layout revision tells parts apart that software must drive
differently. Release 1.2 parts read 0, and parts from release 1.3 on read 1.
Software that must know which part it drives reads the field with the
marker from the second transfer after a ring reset on. The field reads the
same in every status word. A later metal-only change sets it to the next
value, 2 to 15, by moving the next-state logic of the bits that change to
spare gates.

7.4 Command rules
-----------------

The chip runs one command at a time. A command other than NOP is refused,
and dropped, when it arrives while another is busy, while the core is in reset
or while ``core_ready`` is 0. A NOP is never refused and changes no status
bit. The host therefore sends a command, then NOP transfers until ``busy``
reads 0, and then checks ``refused`` and ``last op``. SETUP_READ returns the
setup word in the status word of the first transfer after it is done.

BIST_START is done as soon as BIST starts or is refused. It is refused unless
the chip is idle, meaning no frame is in the ingress FIFO or the frame
pipeline, all egress frames have left the frame buffer, and no key load runs.
The idle check is made in the core, so a BIST_START refused by it reads
``busy`` 1 at its own update edge and ``refused`` 1 once it is done. While
BIST and the setup clear after it run, ``rx_ready`` and ``core_ready`` are 0.
BIST overwrites all memories, so after it each channel needs its setup word
and key again.


8 Flow control
==============

8.1 Ingress
-----------

The chip takes every word with ``rx_valid`` high at an ``rx_clk`` rising edge.
``rx_valid`` may be low in any cycle, inside a frame or between frames.
``rx_ready`` is a registered stop request. It is high while at most 20 of
the ingress FIFO's 32 entries are in use after the current write, and falls
when only 11 are free. Those 11 take the word in the capture register, the two
words that the host launches before it sees the change, and the 8 words that
it may still send. The used count sees the core's reads through the read
pointer's two-stage synchronizer and one more register, three ``rx_clk``
cycles late, so it can only overstate the use: ``rx_ready`` may rise later
than the free space allows, never earlier.

The host may send at most 8 words after the first ``tx_clk`` rising edge at
which it samples ``rx_ready`` low, counting the one that it launches at that
edge, and then waits until it samples ``rx_ready`` high. A word sent beyond
that is a host error, and the chip drops words that find the FIFO full.
``rx_ready`` is also low while a reset acts on the ingress, during the setup
clear after a core reset and while BIST runs.

8.2 Egress
----------

The chip drives ``tx_data``, ``tx_valid`` and ``tx_last`` on ``tx_clk``. The
host takes every word with ``tx_valid`` high at a ``tx_clk`` rising edge.
``tx_valid`` may be low in any cycle, inside a frame or between frames.
``tx_ready`` is a stop request. After the first ``rx_clk`` rising edge at
which ``tx_ready`` is low at the chip's pin, the chip sends at most 4 more
words, counting the one that it launches at that edge, and it sends the next
one only after it has seen ``tx_ready`` high. The host therefore lowers
``tx_ready`` while it still has room for 4 words. The present design sends
only 1 more word after that edge, which the host must not rely on.


9 Ordering
==========

Where two requests meet on one channel, memory word or resource, the outcome
is given in the table. Where it says the order is free, either outcome can be
seen and both are correct.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Verify frames of one channel back to back
     - Each is judged against ``next`` as left by every earlier frame. The
       freshness value is read at verdict time, and a bypass supplies a commit
       that is still being written.
   * - Protect frames of one channel back to back
     - They are assigned consecutive values in the order received, each
       forwarded from the frame in flight before it.
   * - Freshness read and write on one clock edge
     - The read sees the new value. The memory returns the old one, and the
       bypass replaces it.
   * - Key load against frames of its channel in flight
     - The load stops new fetches of the channel at once and waits until the
       frames in flight have had their verdicts, with the old key and
       freshness. It then clears key valid, writes key, subkey and ``next`` =
       0, and sets key valid last. Later frames of the channel use the new
       key. Frames of other channels wait behind a stalled frame.
   * - Key load against frames sent before it is done
     - The order is free. A frame of the channel sent after the load is
       reported done uses the new key.
   * - Setup write against frames of its channel in flight
     - The write stalls fetches of the channel and waits, like a key load,
       until those frames have had their verdicts with the old word. Later
       frames of the channel see the new word. A frame sent after the write
       is reported done sees it, and for earlier frames the order is free.
   * - BIST_START against traffic
     - Refused (``refused`` = 1, no BIST) unless the chip is idle. A frame that
       arrives after the idle check waits until BIST and the setup clear end,
       and is then answered DISABLED.
   * - Ring command against a core reset
     - A command that arrives while the core is in reset or clearing is
       refused. One in progress is aborted and reported with ``refused`` = 1.
   * - Ring command against a ring reset
     - A command in progress in the core is aborted. A cut key load leaves key
       valid 0 and sets ``key_load_aborted``. A setup write that still waits
       for its channel is dropped, and one already written stays, so the host
       reads back either the old or the new word. A ring reset soon after the
       update edge that took a command can also drop it before it starts, with
       no effect.
   * - Ring command while busy
     - Refused (``refused`` = 1). The command in progress continues.


10 Resets
=========

10.1 Effect of each reset
-------------------------

Each reset pin is active low, acts asynchronously when asserted and is
released through synchronizers in each clock domain that it reaches. The
effect of each reset asserted alone is given in the table.

==============  ==============================================================================
Reset           Effect
==============  ==============================================================================
``port_rst_n``  All frames in flight are dropped, and nothing more is sent for it. An egress
                frame already started ends without ``tx_last``. ``rx_ready`` is low. Setup
                words, keys and freshness commits already issued are kept, and a key load
                continues. Memory BIST continues.
``core_rst_n``  All frames in flight are dropped. All setup words are cleared, which also
                clears all key valid bits. A ring command in progress, a key load included,
                is aborted, and BIST is aborted. An ingress frame that was open is discarded
                through its ``rx_last`` word, and an egress frame that was open is closed with
                the abort word (section 10.3). Keys and freshness values are not written, and
                a channel can be used again only after a key load (section 5).
``ring_rst_n``  The ring register is cleared, and ``busy``, ``refused``, ``last op`` and setup
                read data read 0. The other status fields show the core's state from the
                next status word on. A command in progress in the core is aborted. Frames
                are not affected.
==============  ==============================================================================

When a port reset overlaps a core reset, the port reset rules apply on both
ports.

10.2 Length and restart
-----------------------

Each reset must be held for the minimum time in the table, with all clocks
running. The table also gives what the chip accepts first after the release.

==============  =============  ==================================================================
Reset           Minimum low    After the release
==============  =============  ==================================================================
``core_rst_n``  160 ns         ``rx_ready`` and ``core_ready`` rise after the synchronizers and
                               the 256-cycle setup clear (about 2.2 us), and ring commands are
                               refused until then.
``port_rst_n``  80 ns          ``rx_ready`` rises after the synchronizers, a few ``rx_clk``
                               cycles. The first ingress word taken is a header, and the first
                               egress word is the header of a new frame.
``ring_rst_n``  160 ns         The next transfer shifts out zeros and its command is taken.
==============  =============  ==================================================================

``core_rst_n`` and ``ring_rst_n`` reach ``ring_clk``, so they must cover
4 cycles of it (4 x 40 ns). ``port_rst_n`` must cover 4 ``rx_clk`` cycles and
4 ``core_clk`` cycles (74 ns), rounded up to 80 ns.

10.3 Frames cut by a reset
--------------------------

After a port reset the host abandons the frame that it was sending, and
starts again with a header once it samples ``rx_ready`` high.

After a core reset the host finishes the frame that it was sending. The chip
discards every ingress word up to and including the one with ``rx_last``,
whatever ``rx_ready`` shows, and sends nothing for that frame. It follows the
frame from every word with ``rx_valid`` high, also a word that it drops, so
the discard ends at the host's ``rx_last``. The host starts its next frame
once it samples ``rx_ready`` high.

After either reset, a frame that the host starts while the ingress is still
held by the reset is discarded whole in the same way and produces no egress
frame. This covers at least the first 3 ``rx_clk`` cycles after the reset pin
rises, so a word presented in the first cycle after a reset cannot be taken
as a header.

If an egress frame was open when a core reset began, the chip closes it with
the word 16'h09A5 and ``tx_last``, sent when ``tx_ready`` allows and before any
other frame. The egress output stage learns of the reset through a two-flop
synchronizer. Words can still leave at the first three ``rx_clk`` rising edges
after ``core_rst_n`` falls, among them the first word of a queued frame, and
the abort word is then the next word sent. The host recognizes the cut frame
by this word and by the reset that it drove, and discards the frame. A port
reset instead ends the open egress frame without ``tx_last``, and the first
egress word after it is the header of a new frame.


11 Test pins
============

``test_mode`` and ``scan_en`` must be 0 in functional use. With
``test_mode`` = 1 the reset synchronizers are bypassed and the clock gates are
open, and with ``scan_en`` = 1 the four scan chains shift at 25 MHz on the
clocks of their domains. The chains are described in the Aytos-CSE specification,
section 7.1.
