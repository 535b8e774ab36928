=====================
Butuan-RPTR interface
=====================

.. sectnum::
   :depth: 2

Ports
=====

The block's ports are grouped by edge of the outline. Each synchronous port is timed against the clock of
its edge, and every output is driven from a flip-flop.

The ports are listed below.

=======  =================  =====  =====  ============  =========  ===============================================
Edge     Port               Dir    Width  Clock         Budget     Function
=======  =================  =====  =====  ============  =========  ===============================================
West     rx_clk             in     1                               receive word clock, 80 MHz
West     rx_lane0_word      in     40     rx_clk        4.4 ns     lane 0 receive line bits, bit 39 first
West     rx_lane1_word      in     40     rx_clk        4.4 ns     lane 1 receive line bits, bit 39 first
West     bcu_turn           out    1      rx_clk        4.4 ns     upstream back channel turned round
West     bcu_valid          out    1      rx_clk        4.4 ns     upstream back-channel byte valid
West     bcu_data           out    8      rx_clk        4.4 ns     upstream back-channel byte
East     tx_clk             in     1                               transmit word clock, 80 MHz
East     tx_lane0_word      out    40     tx_clk        4.4 ns     lane 0 transmit line word, bit 39 first
East     tx_lane1_word      out    40     tx_clk        4.4 ns     lane 1 transmit line word, bit 39 first
East     bcd_turn           out    1      tx_clk        4.4 ns     downstream back channel turned round
East     bcd_valid          in     1      tx_clk        4.4 ns     downstream back-channel byte valid
East     bcd_data           in     8      tx_clk        4.4 ns     downstream back-channel byte
North    ring_clk           in     1                               register-ring clock, 10 MHz
North    ring_in_frame      in     1      ring_clk      50 ns      ring frame marker from the previous node
North    ring_in_data       in     8      ring_clk      50 ns      ring byte from the previous node
North    ring_out_frame     out    1      ring_clk      50 ns      ring frame marker to the next node
North    ring_out_data      out    8      ring_clk      50 ns      ring byte to the next node
North    rx_rst_n           in     1      asynchronous             rx domain reset, active low
North    tx_rst_n           in     1      asynchronous             tx domain reset, active low
North    ring_rst_n         in     1      asynchronous             ring domain reset, active low
North    scan_en            in     1      static                   scan shift enable
North    test_mode          in     1      static                   test mode, bypasses the reset synchronizers
North    scan_in            in     8      chain clock   40%        scan chain inputs
North    scan_out           out    8      chain clock   40%        scan chain outputs
=======  =================  =====  =====  ============  =========  ===============================================

Budgets count from the mean clock arrival at the registers. Every port is driven by the equivalent of
sky130_fd_sc_hd__buf_4 and loaded with 10 fF (PHY word and back-channel ports) or 20 fF (all others).

Receive line
============

rx_lane0_word and rx_lane1_word are sampled at every rising edge of rx_clk. The receive line format is
given in the specification, section Line format. The two lanes may be offset from each other by up to 80
words and each may start at any bit offset. A lane reaches frame lock within two frames of valid input
after a reset or a loss of lock, whatever its payload and the content of lane 0's window cycles, unless that
content carries a frame marker at another bit offset: an exact FRAME_START word 23 words after a word whose
header is within one bit of the WINDOW header (specification, section Frame aligner). A receiver cannot tell
such a marker from the real one.

Back channel
============

Downstream side
---------------

Let edge T be the rising edge of tx_clk after which tx_lane0_word shows the WINDOW word of a sent window. When
the back-channel buffer has at least 16 free entries, bcd_turn is 1 in the 16 cycles that follow edges T + 3
to T + 18, and 0 at every other time. A byte on bcd_data is accepted at each rising edge at which bcd_valid is
1 and bcd_turn is 1 in the cycle that ends at that edge. bcd_valid and bcd_data are ignored at every other
edge. A window with too little free space keeps bcd_turn at 0.

Upstream side
-------------

Let edge R be the rising edge of rx_clk that samples the port word holding the last bit of lane 0's WINDOW
word. While lane 0 is in frame lock, bcu_turn is 1 in the 16 cycles that follow edges R + 5 to R + 20 of every
received window, and 0 at every other time. In each of those cycles in which the buffer holds a byte, as the
receive side sees it, bcu_valid is 1 and bcu_data carries the oldest byte. bcu_valid is 0 outside those
cycles, and bcu_data is then 0.

A byte accepted on the downstream side is visible to the receive side at most 8 rx_clk cycles later. Bytes are
sent in the order of acceptance, each exactly once.

Register ring
=============

Frame format
------------

A ring frame is seven bytes in seven consecutive ring_clk cycles with ring_in_frame at 1. Frames are
separated by at least one cycle with ring_in_frame at 0.

The bytes of a frame are listed below.

======  ============  ==========================================================================
Byte    Name          Content
======  ============  ==========================================================================
0       HOP           hop count; the node that receives 0 executes the frame
1       COMMAND       bit 7: 1 write, 0 read; bits 6:0: register address
2 to 5  DATA          32-bit data, most significant byte first
6       STATUS        bit 0: executed; bit 1: error; other bits 0
======  ============  ==========================================================================

Node behaviour
--------------

A byte sampled on ring_in_frame and ring_in_data at rising edge n of ring_clk is driven on ring_out_frame and
ring_out_data from rising edge n + 2 until edge n + 3. Outside frames ring_out_data is 0. The node forwards
HOP decremented by one (0 becomes 255) and every other byte unchanged, except in a frame that it executes.

A frame with HOP = 0 is executed as follows.

==========================================  ====================================================
Frame                                       Forwarded DATA and STATUS
==========================================  ====================================================
Read of a listed register                   DATA is the register value, STATUS = 0x01
Write of CONFIG                             DATA as received, STATUS = 0x01, CONFIG updated
Read of an unlisted address                 DATA is 0, STATUS = 0x03
Write of any register but CONFIG            DATA as received, STATUS = 0x03, nothing changes
==========================================  ====================================================

A frame cut short (ring_in_frame falling before byte 6) is forwarded as far as it went. It writes nothing and
its STATUS is not set, but DATA bytes already forwarded in a cut read carry read data. A read returns the
register value at the cycle in which its COMMAND byte is sampled. While
ring_rst_n holds the node in reset, ring_out_frame and ring_out_data are 0 and incoming bytes are dropped. The
first frame accepted after a ring reset is one whose byte 0 is sampled at the third rising edge of ring_clk
after ring_rst_n rises, or later. With test_mode at 1 it is one whose byte 0 is sampled at the first rising
edge after ring_rst_n rises, or later.

Register map
------------

All registers are 32 bits wide. Unused bits read 0. The registers are listed below.

=======  ==============  ======  ============  ========================================================
Addr     Name            Access  Reset value   Fields
=======  ==============  ======  ============  ========================================================
0x00     ID              RO      0x52505452    block identifier
0x01     CONFIG          RW      0x00000101    bit 0 CORRECT_EN (rx), bits 9:8 FILL_SEL (tx)
0x02     STATUS          RO      0x00000000    bit 0 LOCK0, bit 1 LOCK1, bit 2 ALIGNED, bit 3 TX_FRAMING,
                                               bit 4 RX_RESET, bit 5 TX_RESET
0x03     DECODE_LATENCY  RO      0x00000000    bits 7:0, largest decode latency seen, in rx_clk cycles
0x04     CORRECTED0      RO      0x00000000    bits 15:0, bits corrected on lane 0
0x05     CORRECTED1      RO      0x00000000    bits 15:0, bits corrected on lane 1
0x06     UNCORRECTABLE0  RO      0x00000000    bits 15:0, codewords marked uncorrectable on lane 0
0x07     UNCORRECTABLE1  RO      0x00000000    bits 15:0, codewords marked uncorrectable on lane 1
0x08     LOCK_LOSS       RO      0x00000000    bits 7:0 lane 0, bits 15:8 lane 1, losses of frame lock
0x09     SKEW_FAULT      RO      0x00000000    bits 15:0, frame starts dropped for lane skew
=======  ==============  ======  ============  ========================================================

The fields are defined as follows.

==============  ==========================================================================================
Field           Definition
==============  ==========================================================================================
CORRECT_EN      1: correct as the specification's decoding table says. 0: invert no bit and mark every
                codeword whose syndromes are not all 0 as uncorrectable.
FILL_SEL        reframing fill target FILL: 0 = 80 words, 1 = 96, 2 = 128, 3 = 160
LOCK0, LOCK1    the lane's aligner is in FRAME_LOCK
ALIGNED         the deskew paired the last frame start and has not broken off a frame since, and keeps its
                value while a pairing window is open
TX_FRAMING      the transmitter is sending frames (not IDLE words). The windows count as frames, so it is 1
                until the end of the window after the last frame, or until an abandon.
RX_RESET        the rx domain is in reset
TX_RESET        the tx domain is in reset
DECODE_LATENCY  cycles from a group's first word in the decoder input register to its first corrected word
                in the reframing write register, the largest since the rx reset
CORRECTED       bits inverted in codewords that were correctable. Groups that a restart drops from the
                decoder are not counted.
UNCORRECTABLE   codewords whose status was uncorrectable. Groups that a restart drops from the decoder are
                not counted.
==============  ==========================================================================================

Counters stop at their largest value. The rx counters and DECODE_LATENCY return to 0 only with rx_rst_n.
While rx is in reset they read 0. STATUS and the counters follow a change in rx or tx within 6 ring_clk
cycles (7 after a reset of that domain), through synchronizers, so a reset shorter than one ring_clk cycle need not show in RX_RESET or TX_RESET. It is
still followed by a reload of the configuration.

CONFIG write timing
-------------------

Let edge S be the rising edge of ring_clk that samples the STATUS byte of an executed CONFIG write. The node
forwards that byte, with STATUS = 0x01, from edge S + 2 until edge S + 3, and this is the write's response.
At edge S + 2 the node also toggles its configuration request to rx and to tx. Each domain samples the
request through a 3-flop synchronizer and loads its field at the next edge of its own clock. The field is
therefore in use from a rising edge of the domain's clock that follows edge S + 2 by more than 3 and at most
4 of that clock's cycles. The first edge of the domain's clock that samples the toggle comes within one of
its cycles after edge S + 2, even when an edge that comes with edge S + 2 misses it, so the bounds hold at
every phase of ring_clk against rx_clk and tx_clk.

A field in use is seen at the ports as follows. Let edge A be the rising edge of rx_clk that samples the port
word holding the last bit of a group's first word on the later of the two lanes. The group takes the
CORRECT_EN that is in use in rx in the cycle that ends at edge A + 10. With edge T of a sent window as
defined for the downstream back channel, the window's length is chosen by the rule in the specification,
section Transmit frame timing, with the FILL that is in use in tx in the cycle that ends at edge T - 6.

The bounds of a CONFIG write are listed below, counted from edge S, with the figures at the func periods
(ring_clk 100 ns, rx_clk and tx_clk 12.5 ns).

=========================================  =========================================  ====================
Event                                      Bound from edge S                          At the func periods
=========================================  =========================================  ====================
Response (STATUS byte on ring_out_data)    from edge S + 2 until edge S + 3           200 ns
CORRECT_EN in use in rx                    more than 2 ring_clk and 3 rx_clk cycles,  237.5 to 250 ns
                                           at most 2 ring_clk and 4 rx_clk cycles
FILL_SEL in use in tx                      more than 2 ring_clk and 3 tx_clk cycles,  237.5 to 250 ns
                                           at most 2 ring_clk and 4 tx_clk cycles
First group with the new CORRECT_EN        edge A + 10 later than the load in rx      A more than 125 ns
                                                                                      after S
First window with the new FILL_SEL         edge T - 6 later than the load in tx       T more than 325 ns
                                                                                      after S
=========================================  =========================================  ====================

The response leaves the ring before the field is in use, and the field follows it within 4 cycles of rx_clk
and of tx_clk. The bounds hold while no reload of that domain after a reset is in progress. During such a
reload the toggle can wait up to 2 ring_clk cycles for the acknowledge of the request before it, and the
bounds of that domain grow by as much. A write to CONFIG that leaves a field unchanged reloads the same value,
which nothing at the ports shows.

A change of FILL_SEL moves the transmit latency to the new target one cycle a frame, over up to 80 frames.

Resets and ordering
===================

The outcome of a reset of one domain alone is given in the specification, section Resets. Each reset input
may be asserted at any time, for any length of at least one cycle of its domain's clock. With test_mode at 0
a domain leaves reset at the second rising edge of its clock after its reset input rises. With test_mode at 1
(capture, scan_en at 0) it leaves reset as its reset input rises, and the first rising edge after that is its
first edge out of reset. Capture is described in the specification, section Modes and scan.

Wherever two requests can meet on one resource, the outcome is fixed as listed below.

==================================================  ===================================================
Case                                                Outcome
==================================================  ===================================================
CONFIG written while a load to rx or tx is in       the newer value is sent after the current load
progress                                            completes; the domains end with the newest value
CONFIG written while rx or tx is in reset           the value is held and loaded when the domain leaves
                                                    reset
Two CONFIG writes in successive frames              the domains end with the second value
Read of a counter while it counts                   the snapshot's value; the order is free
bcd_valid at 1 while bcd_turn is 0                  ignored
Back-channel byte accepted while rx is in reset     discarded with the buffer
Reset of rx or tx while a CONFIG load is in         the load is repeated after the reset
progress
CONFIG written while rx_clk is stopped in an rx     answered and loaded in tx as while rx_clk runs,
reset                                               and loaded in rx after it leaves reset
==================================================  ===================================================

The design meets the response times listed below.

==================================================  ===================================================
Event                                               Bound
==================================================  ===================================================
rx_rst_n falling to the transmitter abandoning its  12 tx_clk cycles
frame
Loss of frame lock that breaks off a paired frame   at most 8 rx_clk and 16 tx_clk cycles
(the rising edge of rx_clk that samples the word
which loses lock) to the transmitter abandoning
its frame
Back-channel read to the free space that the        16 tx_clk cycles
transmit side sees
Ring reset ending to STATUS and counters showing    6 ring_clk cycles; before that they read 0 or
rx and tx                                           their current value
Ring reset ending to its reset values in use in     2 microseconds
rx and tx
rx_rst_n rising to back-channel bytes being kept    12 tx_clk cycles; a byte accepted earlier may be
                                                    discarded
First rising edge of rx_clk out of a reset of at    more than 2 ring_clk and 6 rx_clk cycles, at most
least 3 ring_clk cycles to the current CORRECT_EN   3 ring_clk and 7 rx_clk cycles
in use in rx
First rising edge of rx_clk or tx_clk out of any    at most 6 ring_clk cycles and 8 cycles of that
reset of that domain to the current CONFIG field    domain's clock
in use in it
==================================================  ===================================================

An abandoned frame is followed by IDLE words only, with no WINDOW or FRAME_START word, and IDLE words are on
the line within the abandon bound above, including the words that were still in the pipeline. The free space
that decides whether bcd_turn opens is judged at edge T + 3. A reset of rx during a sent window does not
shorten bcd_turn, which runs its 16 cycles.

rx_clk may stop only while rx_rst_n is low. It may stop at either level at any time after rx_rst_n falls and
stay stopped for any time. It must run again before rx_rst_n rises, with at least one rising edge before that
rise and no high or low phase shorter than half its period. rx_rst_n holds rx in reset without any edge of
rx_clk, so the ports show the outcome of an rx reset as they do while the clock runs. What they show while
rx_clk is stopped is listed below.

==================================  ==========================================================================
Port or register                    While rx_clk is stopped
==================================  ==========================================================================
bcu_turn, bcu_valid, bcu_data       0
tx_lane0_word, tx_lane1_word        IDLE words, from the abandon bound above on
bcd_turn                            0, once a turn already open has run its 16 cycles
ring_out_frame, ring_out_data       every frame forwarded and executed with its usual timing
STATUS                              RX_RESET 1, and LOCK0, LOCK1, ALIGNED and TX_FRAMING 0
rx counters, DECODE_LATENCY         0
CONFIG write                        answered as given in `CONFIG write timing`_ and read back at once. tx
                                    loads its field within the bounds given there, and rx loads nothing.
==================================  ==========================================================================

STATUS and the counters reach these values within the bounds given in `Register map`_. The loads to rx and tx
do not wait for each other.

When rx_clk runs again, rx leaves reset as given above, counted from the rise of rx_rst_n. After a reset in
which rx_rst_n was low for at least 3 ring_clk cycles, such as one with rx_clk stopped for that long, rx loads
the value that CONFIG holds when the ring node sends the reload. Every write executed before rx left reset is
therefore included, also one made while rx_clk was stopped, and a later write is loaded as given in `CONFIG
write timing`_. The time until the loaded CORRECT_EN is in use is listed with the response times above. At the
func periods it is at most 387.5 ns from the first edge out of reset. An aligner locks only at the end of a
frame marker of 24 words, so edge A + 10 of the first group comes at least 412.5 ns after that edge, and
every group received after the reset takes the loaded value. rx then relocks,
restarts the reframing buffer and counts from 0, as after any rx reset.

