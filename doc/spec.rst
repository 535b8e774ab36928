=============================
Butuan-RPTR repeater datapath
=============================

.. sectnum::
   :depth: 2

Overview
========

Butuan-RPTR is the repeater datapath of a dual-lane automotive video retimer. Each lane receives 40-bit
line words at 80 MHz from its receive PHY, aligns and descrambles them, and corrects up to three bit errors
in each of the four interleaved BCH codewords that a group of 64 payload words carries. A dual-clock
reframing buffer hands the corrected payload to the transmit clock domain, where it is re-encoded,
scrambled and framed again for the transmit PHY. A turnaround sequencer relays the half-duplex back
channel from the downstream PHY to the upstream one, and a register-ring node holds the configuration and
the error counters. The block is hardened flat on sky130hd as the level ``rptr`` with the top module
``rptr``.

The main figures of the design are listed below.

======================================  ==========================================
Item                                    Value
======================================  ==========================================
Lanes                                   2
Line word                               40 bits (8-bit header, 32-bit payload)
Line clock                              rx_clk and tx_clk, 80 MHz, asynchronous
Register-ring clock                     ring_clk, 10 MHz
Frame                                   256 payload words
Window between frames                   24 cycles received, 23 to 25 sent
Code                                    binary BCH (512, 482), t = 3, GF(2^10)
Interleave depth D                      4 (parameter ``INTERLEAVE_DEPTH``: 2, 4, 8)
Throughput                              one payload word per lane per cycle outside windows
Decode latency                          86 rx_clk cycles at D = 4 (limit 98)
Memories                                six 256 x 32 dual-port SRAMs
======================================  ==========================================

Line format
===========

Line word
---------

A line word is sent most significant bit first, so bit 39 of a word follows bit 0 of the word before it.
The 8-bit header holds a 2-bit sync field that tells payload words from control words. The receive PHY
delivers 40 bits a cycle at an arbitrary bit offset to the word boundary, and the frame aligner finds that
offset.

The payload word header is laid out as follows.

=======  ========  ===========================================================
Bits     Name      Content
=======  ========  ===========================================================
39:38    SYNC      ``01``
37       F0        inversion flag of this word
36       F1        inversion flag of the previous payload word of the frame
35       F2        inversion flag of the payload word two before
34:32    (none)    reserved, sent as 0 and ignored on receive
31:0     PAYLOAD   scrambled payload, inverted when this word's flag is 1
=======  ========  ===========================================================

Each inversion flag is therefore sent three times, in three successive headers, and the receiver takes the
majority of the three copies. Word 0 of a frame sends F1 and F2 as 0, word 1 sends F2 as 0, and the
receiver ignores those bits. The copies that words 254 and 255 cannot place in later payload headers travel
in the window control word. Any two copies of one flag lie at least 31 bits apart on the line (41 bits in
successive headers, 31 bits for the two copies of word 255's flag in the WINDOW data field), so a burst of
up to 31 bits reaches only one copy of any flag. This covers the 24-bit burst of the deepest interleave.

A control word has SYNC = ``10``. Its bits 37:32 carry a 6-bit type code and bits 31:0 a data field that is
neither scrambled nor inverted. The three type codes differ from each other in four bits, and a receiver
accepts a control header within one bit of the expected 8-bit pattern.

The control words are listed below.

==============  =================  ==============  ==========================================================
Control word    Header (39:32)     Data (31:0)     Use
==============  =================  ==============  ==========================================================
FRAME_START     ``10_001101``      ``0x3C3C3C3C``  last cycle of every window, directly before payload word 0
WINDOW          ``10_010110``      see below       first cycle of every window, directly after word 255
IDLE            ``10_100011``      ``0x5A5A5A5A``  every other cycle that carries no payload
==============  =================  ==============  ==========================================================

The WINDOW data field carries the flag of payload word 254 in bit 30 and the flag of payload word 255 in
bits 31 and 0. Its other bits are 0.

Frames and windows
------------------

A frame is exactly 256 payload words sent in consecutive cycles. Frames are separated by a window that
starts with the WINDOW word and ends with the FRAME_START word, so every cycle outside a window carries
payload. Both lanes carry frames in step.

The window cycles are used as follows.

=========================  =================================  =========================================
Window cycle               Received window (24 cycles)        Sent window (L = 23, 24 or 25 cycles)
=========================  =================================  =========================================
0                          WINDOW on both lanes               WINDOW on both lanes
1 to L - 2                 lane 0 turned round, not read      IDLE on both lanes, lane 0 turned round
                           lane 1 IDLE, not read
L - 1                      FRAME_START on both lanes          FRAME_START on both lanes
=========================  =================================  =========================================

The receive line content of window cycles 1 to 22 can be any value. The receiver expects the upstream
window of exactly 24 cycles that the upstream source sends, so it does not accept the 23 and 25-cycle
windows that this block sends. Two blocks of this design in series are therefore not supported.

The back channel uses lane 0's line during the window (see `Back channel`_).

Scrambler
---------

Payload is scrambled by an additive scrambler that restarts at every FRAME_START word, so a line error
stays a single bit error. The keystream bits k(n) are defined by k(n) = 1 for 0 <= n < 23 and
k(n) = k(n - 18) XOR k(n - 23) for n >= 23 (generator polynomial x^23 + x^18 + 1). Payload bit b of payload
word m of the frame (m = 0 to 255) is XORed with k(32 m + 31 - b). Control words do not advance the
keystream. A self-synchronizing scrambler is not used because it would multiply each line error ahead of a
three-error code.

DC balance
----------

The transmitter inverts a scrambled payload word when that moves the running disparity towards zero.
The running disparity RD is a signed count that is set to 0 at every FRAME_START word. For a scrambled
payload word s, the word disparity is d = popcount(s) - 16. The word is sent inverted (flag 1) when
RD > 0 and d > 0, or when RD < 0 and d < 0, and RD then becomes RD - d. Otherwise it is sent as it is
(flag 0) and RD becomes RD + d. RD stays within -16 to +16. Each lane has its own RD.

The receiver decides each word's inversion by the majority of its three flag copies before it descrambles
the word.

Code
====

Parameters
----------

The payload carries a shortened binary BCH code. Its parameters are given below.

==============================  ==================================================
Parameter                       Value
==============================  ==================================================
Field                           GF(2^10), p(x) = x^10 + x^3 + 1 (``0x409``)
Minimal polynomials             m1 = ``0x409``, m3 = ``0x40f``, m5 = ``0x50d``
Generator                       g(x) = m1 m3 m5 = ``0x50a91113`` (degree 30)
Length                          n = 512, shortened from 1023
Message                         k = 482 bits, at degrees 30 to 511
Parity                          30 bits, at degrees 0 to 29
Correction                      t = 3
==============================  ==================================================

A codeword is c(x) = x^30 m(x) + (x^30 m(x) mod g(x)).

Interleave map
--------------

A group is 16 D consecutive payload words of a frame, starting at a frame word index that is a multiple of
16 D. A frame therefore holds 256 / (16 D) whole groups, and no group spans a window. Bit b of group word w
(w = 0 to 16 D - 1) belongs to codeword j = b mod D and carries the coefficient of degree

   i = 511 - (w (32 / D) + 32 / D - 1 - floor(b / D))

At D = 4 this is i = 504 - 8 w + floor(b / 4). Bit 31 of the group's first word is thus the highest degree
of codeword (31 mod D), and the parity of every codeword falls in the group's last words (words 60 to 63 at
D = 4). A burst of up to 3 D line bits inside the payload leaves at most three errors in each codeword.

Decoding
--------

For a received group the decoder computes the odd syndromes S1, S3 and S5 of each codeword, where
S_k = sum of r_i alpha^(k i) over the received coefficients r_i, and alpha is a root of p(x). The even
syndromes follow as S2 = S1^2, S4 = S2^2 and S6 = S3^2.

The error-locator polynomial Lambda(x) is found by the following binary inversionless Berlekamp-Massey
iteration, in which + is the field addition.

.. code-block:: text

   Lambda(x) = 1, B(x) = 1, gamma = 1, k = 0
   for r = 0, 2, 4
       delta = sum over i = 0 .. r of Lambda_i S_(r+1-i)      (S_j = 0 for j <= 0)
       Lambda_new(x) = gamma Lambda(x) + delta x B(x)
       if delta != 0 and k >= 0
           B(x) = x Lambda(x), gamma = delta, k = -k
       else
           B(x) = x^2 B(x), k = k + 2
       Lambda(x) = Lambda_new(x)

Lambda can reach degree 5, and Lambda_0 is never 0. Let v be the degree of Lambda. Position i (0 to 511)
is in error when Lambda(alpha^-i) = 0. The Chien search evaluates every position as the group leaves the
decode-delay memory, so it starts each codeword's evaluation at position 511 (the start offset of the
shortened code) and covers 32 / D positions of each codeword a cycle.

The decoding outcome of a codeword is defined as follows.

==========================================  ====================================================
Condition                                   Outcome
==========================================  ====================================================
all syndromes 0                             correctable, no bit inverted
v <= 3 and exactly v roots in 0 to 511      correctable, the bits at the roots are inverted
v <= 3 and fewer than v roots in range      uncorrectable, the bits at the roots found are
                                            still inverted
v > 3                                       uncorrectable, no bit inverted
CORRECT_EN = 0, any syndrome not 0          uncorrectable, no bit inverted
==========================================  ====================================================

Bits are inverted as the words pass, before the root count is known, so an uncorrectable codeword can leave
the decoder with some bits inverted. Its status marks it as uncorrectable in every case.

Uncorrectable marking
---------------------

The transmitter recomputes the parity of every codeword. For a codeword marked uncorrectable it then
inverts all 30 parity bits. The syndromes of that pattern (S1 = ``0x23f``, S3 = ``0x255``, S5 = ``0x2e8``)
equal those of no error pattern of weight 3 or less within positions 0 to 511. Every decoder of this code
therefore finds the marked codeword uncorrectable again, and the encoder never turns an uncorrectable
codeword into a valid one.

Two effects of the marking are accepted. A decoder of this design finds locator degree 3 with only two roots
in range (positions 22 and 228) in the marking pattern, so it inverts message bit 228 of a marked codeword at
every hop before marking it again. A marked codeword that picks up further line errors can be miscorrected
downstream: one line error makes it correctable at 16 of the 512 positions, and two errors at 2,684 of
130,816 position pairs, as counted with the reference model.

Receive path
============

Frame aligner
-------------

Each lane has its own aligner. It joins the previous and the current port word into 80 bits (the previous
word in bits 79 to 40) and takes the line word at offset o (0 to 39) from bits 39 + o down to o. A frame
marker is an exact FRAME_START word (header and data field) that comes 23 words after a word whose header is
within one bit of the WINDOW header, at the same offset. Lock is gained and lost by the following rules.

==================  ==========================================================================
State               Rule
==================  ==========================================================================
HUNT                The aligner looks for a frame marker at all 40 offsets at once. At the
                    first marker on the line it takes that marker's offset and enters
                    FRAME_LOCK with the next word as payload word 0. Of two markers that end
                    in the same port word, the one at the higher offset comes first.
FRAME_LOCK          Words are classed by their position in the frame, not by their sync field.
                    Positions 0 to 255 are payload, 256 is WINDOW, 257 to 278 are not read and
                    279 is FRAME_START. Lock is lost after 16 payload words of one frame whose sync
                    field is not ``01``, or when FRAME_START (header within one bit) is missed at
                    position 279 in two frames in a row. The FRAME_START word of the marker at
                    which lock was gained is not judged again. The aligner then returns to HUNT.
==================  ==========================================================================

HUNT judges every word from the first one that rx accepts after its reset (section Resets): a word at
offset 0 from the first accepted port word, a word at another offset once both of its port words were
accepted, and a marker only when both of its words were judged. On a return to HUNT it goes on with the
word that follows the one at which lock was lost: it takes any marker whose FRAME_START word ends in a later
port word than that word, so a marker whose FRAME_START word is the next word on the line is taken at once.
The hunt looks for the marker rather than counting sync fields, because user payload can make the sync
field read ``01`` at almost every wrong offset (two payload bits, or a reserved bit and payload bit 31).
The time to frame lock therefore does not depend on payload: the first marker after a reset or a loss of
lock is at most one frame and 23 words away. A receiver cannot tell a marker that the line content carries
at another offset from the real one, so the lock time is bounded only for lines that carry no such marker
in their payload or in lane 0's window cycles (see the interface notes, Receive line).

The count of bad sync fields in FRAME_LOCK restarts at payload word 0 of each frame. A control sync field
at a payload position counts as bad, so a source that stops framing and sends IDLE words loses lock within
16 words. Acquisition takes only an exact FRAME_START word because lane 0 carries arbitrary bits in its
window cycles, and a header rule of one bit would accept about one random word in 28 there. At the lane's
own offset the word 23 before any of window cycles 1 to 22 is a payload word, whose header is at least two
bits from the WINDOW header, so no content of lane 0's window is taken for the frame start there. A single bit error in a header
never loses lock or a payload word once the lane is in FRAME_LOCK. Each loss of frame lock is counted in
LOCK_LOSS. A frame during which lock is lost is broken off. A loss of lock that takes a marker at once
still leaves the lane out of frame lock for one cycle, the cycle in which the loss is signalled.

In FRAME_LOCK the aligner takes the majority of each word's three flag copies (for words 254 and 255,
using the WINDOW data bits), removes the inversion and descrambles the word. Payload word m leaves the
aligner two cycles after it would have without the vote, because its last flag copy is two words later.

Lane deskew
-----------

Each lane writes its payload words into its deskew memory at the address given by the word's index in the
frame. Payload word 0 of a frame on one lane opens a pairing window of 81 cycles (the cycle of that word
and the 80 cycles after it). When the other lane's word 0 arrives inside that window, the two frames are
paired. Word 0 opens the window, not the FRAME_START word, so a frame whose FRAME_START was missed in
FRAME_LOCK pairs normally. A
common read pointer then reads both lanes at the same address and passes the pair's 256 words to the two
decoders in 256 consecutive cycles, starting a fixed number of cycles after the later lane's word 0 was
written. Lane skew of up to 80 words is therefore removed.

A frame start that finds no partner in its window is dropped. SKEW_FAULT counts it when both lanes are in
frame lock at the end of the window. A lane whose lock changes within 3 cycles of the end of the window may
or may not make it count. A window whose own lane loses lock is dropped without a count. With a constant
skew of 81 words or more no payload is passed, and the transmitter sends IDLE words. A paired frame is
broken off when either lane loses frame lock before that lane's own word 255 was written. A loss of lock at
position 279 (a second missed FRAME_START) therefore never breaks off the frame before it. A frame start
within 3 cycles of a loss of lock of the other lane may pair and then be broken off, or be dropped. The
deskew memory is large enough for any skew up to 80 words, because a lane's next frame overwrites an
address 280 cycles after the last write to it.

Decoder
-------

Each lane has one decoder made of the syndrome machine, the Berlekamp-Massey unit and the Chien search,
with the decode-delay memory between them. The syndrome machine updates D codewords' odd syndromes with
each word, as functions of register state and input word with shared terms. The Berlekamp-Massey unit
serves the group's D codewords in turn, one iteration a cycle. The Chien search holds a double-buffered
locator bank, evaluates the 32 positions of each word as it leaves the decode-delay memory, and inverts the
bits in error. Groups follow each other without a bubble.

The decode latency is counted from a group's first word in the decoder input register (cycle 0) to its first
corrected word in the reframing buffer's write register. The budget at D = 4 is given below, each step
named by the register that holds its result and the cycle in which it holds it.

================================================================  ========  ==========
Step                                                              Cycles    Held in
================================================================  ========  ==========
Syndrome accumulation of 64 words, the last update loading the    64        64
snapshot bank
Berlekamp-Massey, 4 codewords of 1 load and 3 iterations each,    16        80
into the result register
Locator transfer register along the macro row                     1         81
Chien bank load                                                   1         82
Chien search of the group's first word                            1         83
Error-flag register beside the decode-delay read pins             1         84
Decode-delay read data captured with correction                   1         85
Reframing write register                                          1         86
================================================================  ========  ==========

The limit is 98 cycles at D = 4, which leaves 12 cycles of margin. The latency is 20 D + 6 cycles, so it is
46 at D = 2 and 166 at D = 8, where the limit is not defined. The decoder takes CORRECT_EN with each group's
first word, and it outputs a group only if the group starts at its aligned index and its words arrive without
a gap. The decoder measures the
latency of every group and reports the largest in DECODE_LATENCY.

When a frame is broken off, the decoder drops every group whose words have not all left it, and the
reframing buffer restarts. Words of the broken frame that were sent before the restart reached the
transmitter stay sent, and no word of it is sent afterwards.

Reframing buffer and transmit path
==================================

Reframing buffer
----------------

The reframing buffer holds one 256-word memory per lane, written on rx_clk and read on tx_clk, with one
pointer pair for both lanes. Each corrected word is written at the address of its index in the frame, so a
frame always starts at address 0. The uncorrectable status of each group's D codewords is kept in
registers beside the memory and is final when the group's last word is written. The pointers cross the
clock boundary in Gray code through synchronizers, and the reader never reads a word that its synchronized
copy of the write pointer does not show as written.

The fill of the buffer is the number of words of the current frame written and not yet read, as the
transmit side sees it. The fill target FILL is set by CONFIG.FILL_SEL.

Transmit frame timing
---------------------

Transmit frames follow receive frames one for one. While the transmitter is idle it sends IDLE words on both
lanes. It starts a frame when the fill reaches FILL. It then sends FRAME_START and the frame's 256 words in
consecutive cycles, then the window, then FRAME_START of the next frame, and so on.

The length L of each sent window holds the fill at the target. When the transmitter sends the WINDOW word
it reads the fill f and chooses L as follows.

==================  ======
Condition           L
==================  ======
f + 24 < FILL       25
f + 24 = FILL       24
f + 24 > FILL       23
==================  ======

The start and the window rule read the fill at the same point of the transmit pipeline, the start in the
cycle before FRAME_START and the window rule with the WINDOW word. The windows therefore settle the
transmit latency two tx_clk cycles below its value at the start.

A window length of 23 to 25 absorbs phase wander and up to about 3,500 ppm of frequency offset between
rx_clk and tx_clk. FILL is at least 80 words, so every group's status is final before the group's parity
words are read, and the reader stays far enough behind the writer that no word is overwritten before it is
read.

The transmitter reads a word only when the 8 words after it are written too, or when the frame is
written to its end, so a group's status is always final before its parity words are read and a frame
received whole is sent whole. If the fill falls below that inside a frame, or when the receive side restarts the
buffer (see `Restarts of the reframing buffer`_), the transmitter abandons the frame. The words already in
its pipeline (at most 7) are still sent, then IDLE words follow, and the transmitter starts again at the next
frame that reaches the fill target. The abandoned frame is cut short on the line. Because the transmitter runs about FILL words
behind the receiver, a restart early in a receive frame also cuts the frame being sent, which was received
whole. If the fill is 8 or less at the end of a window, no FRAME_START is sent and the transmitter goes idle
in the same way.

Encoder and framer
------------------

For each group the encoder recomputes the parity of its D codewords from the message bits of the corrected
words, word-parallel, and inserts it into the parity positions. It inverts all parity bits of a codeword
whose status is uncorrectable. A codeword that arrived correct, or was corrected, therefore leaves
unchanged.

The framer scrambles each payload word, chooses its inversion by running disparity, builds the header with
the three flag copies, and inserts FRAME_START, WINDOW and IDLE words. Each lane has its own scrambler and
running disparity, and both lanes are framed in step.

Restarts of the reframing buffer
--------------------------------

A frame that is broken off on the receive side (loss of frame lock, or a paired frame broken off in the
deskew), and a reset of either clock domain, restart the reframing buffer. The receive side raises its
restart flag, which the transmit side synchronizes. While the flag is set, both sides hold their pointers at
0. The receive side clears the flag after at least 8 rx_clk cycles. Each side ignores the other's pointer
until the flag has been clear for two of its own cycles, and the pointer synchronizers are one stage longer
than the flag synchronizers, so the flag always arrives first. The writer then restarts at address 0 with
the first word 0 of the next paired frame, and the transmitter starts that frame once it reaches the fill
target. A transmit reset restarts the buffer in the same way from the transmit side. Every frame whose
word 0 is paired 16 rx_clk cycles or more after a restart from the receive side, or after tx leaves reset,
is sent whole unless a later restart cuts it.

Back channel
============

The back channel carries bytes from the downstream PHY (east edge) to the upstream PHY (west edge) in the
windows. It holds a first-in, first-out buffer of 32 bytes in flip-flops, written on tx_clk and read on
rx_clk, with Gray-coded pointers.

In every sent window the transmitter turns lane 0's line round for 16 cycles by raising bcd_turn, if the
buffer has at least 16 free entries as the transmit side sees it. A byte is accepted at each tx_clk edge at
which bcd_turn and bcd_valid are both 1. At most 16 bytes are accepted in a window, which fits both the
shortest sent window (23 cycles) and the received window (24 cycles). A downstream PHY with more bytes keeps
them for the next window. If the buffer lacks space, bcd_turn stays 0 for the whole window and nothing is
accepted.

In every received window of lane 0, while lane 0 is in frame lock, the receive side raises bcu_turn for 16
cycles and sends one byte with bcu_valid in each of those cycles while the buffer, as the receive side sees
it, is not empty. Bytes leave in the order in which they were accepted. Since each side moves at most 16
bytes a window and windows follow each other one for one, the buffer cannot overflow, and no byte is lost
except by a reset of either domain, which empties it.

The cycle timing at the ports is given in the interface description.

Register ring
=============

The register-ring node sits on the chip's daisy-chained register ring and runs on ring_clk. It forwards
every ring frame with a fixed latency and executes the frames addressed to it. The frame format, the node's
behaviour, the register map and the timing of a CONFIG write are given in the interface description.

The configuration register lives in the ring domain. The receive and transmit domains use shadow copies
that are loaded by a toggle handshake. A write of CONFIG toggles the request to both domains, and each
domain loads its fields and returns an acknowledge toggle. The ring node holds the value it sends until the
acknowledge returns, and repeats the request when the register changed in the meantime.

Each domain also has a configuration-needed bit that its own reset sets and only a completed load clears.
The ring node synchronizes that bit and repeats its request until the bit is clear. A reset of rx or tx, however
short, is thus always followed by a reload of the current configuration. A domain leaving reset loads
nothing by itself. After its own reset the ring node pushes its reset values once, so the configuration that
the ring reads back is always the one in use, once the handshake has completed.

A ring reset clears the request toggles at any time and changes the held value at the next ring_clk edge.
While rx and tx see the ring node's reset flag they load nothing, and the flag reaches them through a
synchronizer one stage shorter than the request's. A request toggle that the ring reset clears is therefore
never loaded, while the reset values pushed after it are.

Counters and status cross from rx and tx to the ring domain by snapshots. The ring node requests a snapshot
continuously, and each domain copies its counters into a holding register and toggles its acknowledge. A
register read returns the last completed snapshot, which follows a change in rx or tx within 6 ring_clk
cycles, and within 7 after a reset of that domain. A change waits for the next copy, up to one round trip of
the handshake (two synchronizers and a cycle in each direction, about 3.4 ring_clk cycles with rx_clk or
tx_clk at eight times ring_clk), and the copy then reaches the snapshot through the acknowledge
synchronizer. After a domain reset one more round trip passes before the first copy.

A holding register has no reset and changes only in answer to a request, so every snapshot is taken whole
from one copy. Each domain also has a valid flag that its reset clears and its first copy after the reset
sets. A domain leaving reset copies nothing until it sees a new request, and while the ring node sees the
flag clear, that domain's counters and status read 0.

Clocks, resets and modes
========================

Clocks
------

The block has three asynchronous clocks.

==========  =========  =============  ==============  ========================================================
Clock       Edge       Period func    Period shift    Reaches
==========  =========  =============  ==============  ========================================================
rx_clk      west       12.5 ns        50 ns           aligners, deskew, decoders, reframing write side,
                                                      back-channel read side, ring shadows and counters of rx
tx_clk      east       12.5 ns        50 ns           reframing read side, encoders, framer, back-channel
                                                      write side, ring shadows of tx
ring_clk    north      100 ns         50 ns           register-ring node
==========  =========  =============  ==============  ========================================================

Every domain has clock gates, built from the ``rptr_clock_gate`` wrapper around the library's gated clock
cell with scan enable. They gate the syndrome snapshot and Berlekamp-Massey banks, the Chien load bank, the
counters, the configuration shadows, the back-channel buffer and the ring registers.

Clock-domain crossings are listed below.

=========================================  ===========================================================
Crossing                                   Scheme
=========================================  ===========================================================
Reframing write pointer, rx to tx          Gray pointer through 3-flop synchronizers
Back-channel pointers                      Gray pointers through 3-flop synchronizers
Restart and reset flags                    2-flop synchronizers
Configuration, ring to rx and tx           shadow registers loaded on a synchronized toggle
Counters and status, rx and tx to ring     holding registers captured on a synchronized toggle
Resets                                     reset synchronizers
=========================================  ===========================================================

Resets
------

Each domain has its own active-low asynchronous reset (rx_rst_n, tx_rst_n, ring_rst_n). It is asserted
asynchronously and released through a 2-flop reset synchronizer, which test_mode bypasses. With test_mode at
0 a domain leaves reset at the second rising edge of its clock after its reset input rises, and a transfer
presented for the third rising edge is accepted. With test_mode at 1 the domain leaves reset as its reset
input rises, so the first rising edge after that is the first one out of reset, and a transfer presented for
it is accepted. A domain in reset accepts nothing at its ports.

The outcome of a reset of one domain alone is given below. It is the same with test_mode at 0 and at 1, apart
from the edge at which the domain leaves reset.

===========  ====================================================================================
Reset        Outcome
===========  ====================================================================================
rx_rst_n     Both aligners return to HUNT, the deskew and decoders drop everything in
             flight, the rx counters and DECODE_LATENCY return to 0, and bcu_turn and bcu_valid
             are 0. The reframing buffer restarts, so the transmitter abandons its frame and sends
             IDLE words until the first complete frame after relock reaches the fill target. The
             back-channel buffer is emptied. The rx configuration shadow returns to its reset
             value and is then reloaded from the ring node with the current configuration.
tx_rst_n     Both transmit lanes send IDLE words and bcd_turn is 0. The reframing buffer restarts,
             so the first frame sent after the reset is the first receive frame that starts
             after the restart. The back-channel buffer is emptied, and no byte leaves on bcu_data
             in a cycle that begins more than 4 rx_clk cycles after tx_rst_n falls. The tx
             configuration shadow is reloaded from the ring node.
ring_rst_n   ring_out_frame and ring_out_data are 0 and incoming frames are dropped. CONFIG returns
             to its reset value, which the node then pushes to rx and tx. Counters, which live in
             rx, are kept.
===========  ====================================================================================

Modes and scan
--------------

There are two timed modes. In ``func`` scan_en and test_mode are 0. In ``shift`` both are 1 and all three
clocks run at 20 MHz. Full scan uses eight chains, each inside one clock domain: chains 0 to 4 on rx_clk, 5
and 6 on tx_clk and 7 on ring_clk, on scan_in[i] and scan_out[i]. Chains are balanced within a domain to at
most 1.25 times that domain's mean length. The SRAMs' chip selects are inactive while scan_en is 1, so
shifting never writes a memory. Clock gates pass the clock while scan_en is 1.

The capture cycles of a scan test run with scan_en at 0 and test_mode at 1. Every flip-flop then takes its
functional input, so the block works as in func, and only the resets differ. The three modes compare as
follows.

=======================  ========================  ========================  ==========================
Item                     func                      shift                     capture
=======================  ========================  ========================  ==========================
scan_en, test_mode       0, 0                      1, 1                      0, 1
Flip-flop input          functional                scan chain                functional
Clock gates              functional enable         open                      functional enable
SRAM chip selects        functional enable         inactive                  functional enable
Reset release            through the synchronizer  at the reset input        at the reset input
First edge out of reset  third after the release   first after the release   first after the release
=======================  ========================  ========================  ==========================

Capture is not a timed mode of its own. Its data paths are those of func, which hold at the func periods, and
its reset paths are those of shift, where each reset input reaches the flip-flops of its domain through the
bypass. The clocks therefore run at their func periods or slower. Because the release is not synchronized,
the tester must release a reset away from the rising edges of its domain's clock. The memories can be
written in capture, because their chip selects follow the functional enables.

In capture each reset alone has the outcome given in `Resets`_, counted from the first rising edge after its
release, as follows.

===========  ====================================================================================
Reset        In capture
===========  ====================================================================================
rx_rst_n     The line words sampled at the first rising edge of rx_clk after the release are the
             first that the aligners use, so the two frames within which a lane relocks count from
             that edge.
tx_rst_n     The transmitter leaves reset at the first rising edge of tx_clk after the release. It
             sends IDLE words until it starts the first receive frame that begins after the restart.
ring_rst_n   A ring frame whose byte 0 is sampled at the first rising edge of ring_clk after the
             release is executed, so a CONFIG write or a register read can come at once. A frame
             that was already running at the last edge in reset is dropped.
===========  ====================================================================================

test_mode may change only while every reset input is high and every domain has left reset, because a change
moves each domain's reset between the synchronizer and the reset input.

Units
=====

Module list
-----------

The units below are listed in data-flow order.

================  ===================================================================  ========
Module            Function                                                             Domain
================  ===================================================================  ========
rptr_aligner      frame lock, flag vote, inversion removal, descrambling               rx
rptr_deskew       deskew memories, pairing of frames, common read pointer              rx
rptr_decoder      one lane's decoder: the three units below and the decode-delay SRAM  rx
rptr_syndrome     odd syndromes of D codewords, word-parallel                          rx
rptr_bm           inversionless Berlekamp-Massey, one iteration a cycle                rx
rptr_chien        32 evaluators, double-buffered locator bank, correction              rx
rptr_reframe      reframing memories, pointers, group status, latency monitor          rx, tx
rptr_encoder      word-parallel parity of D codewords, parity insertion, marking       tx
rptr_framer       scrambler, DC balance, headers, frame and window timing              tx
rptr_turnaround   back-channel buffer and window timing on both sides                  rx, tx
rptr_ring         ring node, registers, configuration shadows, counters                ring, rx, tx
rptr_sram         SRAM wrapper with input flops and scan-safe chip selects             any
rptr_clock_gate   clock gate wrapper (sky130_fd_sc_hd__sdlclkp)                        any
rptr_sync         multi-flop synchronizer                                              any
rptr_reset_sync   reset synchronizer with test_mode bypass                             any
================  ===================================================================  ========

Memories
--------

Each lane has three sky130_sram_1kbyte_1rw1r_32x256_8 macros behind ``rptr_sram``: deskew (DSK), decode
delay (DLY) and reframing (RFM). Port 0 writes and port 1 reads in every macro. DSK and DLY run both ports
on rx_clk. RFM writes on rx_clk and reads on tx_clk.

The macro LEF in the PDK carries no antenna data, so the flow gives each input pin of a run-time copy the gate
area that the pin drives inside the macro. The area is summed as W x L x m over every transistor gate on the
pin's net in the SPICE netlist of sky130_sram_1kbyte_1rw1r_32x256_8 in the sky130A sky130_sram_macros library,
with W and L in um under the PDK's ngspice scale of 1u. Each data, address, mask and chip-select pin and web0
drives one input flop, which gives 0.600 um2. The clock pins clk0 and clk1 drive the first inverter of the
control block's clock driver, which gives 0.222 um2. No input pin reaches a diffusion inside the macro. The
metal inside the macro is not given in its LEF, so the antenna check counts only the wiring outside it.

The rules for the macro interface are given below.

=================================================  ==================================================
Rule                                               Reason
=================================================  ==================================================
Every address, data and control input comes from   The setup time is 0.103 ns, and the Liberty slew
a flop inside ``rptr_sram``, placed beside the     limit of 0.04 ns on address and mask pins is met
pins                                               by no cell, so those pins are macro-pin exceptions
Read data is captured beside the read pins, with   Data comes about 0.5 ns after the falling edge on a
at most one 2-input gate in between                typical-only model, with 10% derate
Chip selects are inactive while scan_en is 1       no write during shift
The same address is never written and read in      the macro's behaviour is undefined for it
one cycle
=================================================  ==================================================

Floorplan and power
===================

Outline
-------

The block is a strip between the two PHYs, 4.5 times as long as it is tall, with the six SRAMs in one row
along its middle. The core is sized so that all instance area at the first floorplan (cells, taps and
macros) fills 45% of it. The terms from the first synthesis at D = 4 (run r01) are given below.

==========================================  ================
Term                                        Area (um2)
==========================================  ================
Standard cells, 33,165 after synthesis      278,376
Six SRAMs, 479.78 x 397.50 um each          1,144,275
Taps, 26,845 cells                          33,588
Sum                                         1,456,239
Core at 45%                                 3,236,087
==========================================  ================

The tap count depends on the rows left beside the macros, so the floorplan is solved twice. With the 4.5 : 1
aspect the core height is 312 rows of 2.72 um (848.64 um), and the width is the area over that height in
whole 0.46 um sites (3812.94 um). The die adds 10.12 um at the west and east and 10.88 um at the south and
north.

Macro row and zones
-------------------

The macros stand west to east as DSK lane 0, DSK lane 1, DLY lane 0, DLY lane 1, RFM lane 0 and RFM lane 1,
oriented R0, R0, MX, MX, R0, R0, so that each macro's write pins face the logic that fills it and its read
pins face the logic that drains it. The row's width is derived below.

==========================================  ================
Part                                        Width (um)
==========================================  ================
Six SRAMs                                   2,878.68
DSK-DSK, DLY-DLY and RFM-RFM channels       3 x 60.26
DSK-DLY and DLY-RFM channels                2 x 100.28
Macro row                                   3,260.02
==========================================  ================

The row is centred, which leaves west and east zones of 266.46 um to the 10 um halos. The core height less
the SRAM height and two 5.44 um halos leaves 440.26 um for the two logic bands. The row's bottom edge sits at
231.20 um, where the SRAM top edge lies 0.8 um above a 6.9 um global-routing tile line, because SRAM pins
routed at that phase on sky130hd. This gives a south band of 214.88 um and a north band of 225.38 um.
Channels carry soft blockages against cell placement, and the cells that drive SRAM inputs or capture SRAM
read data are held beside the pins during global placement.

Reserved tracks and padding
---------------------------

The row height of 2.72 um is four met3 pitches of 0.68 um. The met3 track grid is offset by 0.68 um so that
one track runs along the middle of every row, the track farthest from the rail via stacks. One routing
obstruction on that track in each of the 165 rows above or below the macro row, across the full core width,
keeps every fourth met3 track free. West and east pins use other met3 tracks. Every cell master with four or
more input pins, the clock pin counted, gets one site of padding on each side before every legalization.

The project's rules report holds a database to these rules as follows. A shape on met3 (wire, via, pin,
power, fill, or a cell's met3) blocks a reserved track when it comes within half the wire width plus the
minimum spacing of the track's centre line. A padded cell violates its padding when another cell other
than fill or decap lies within one site of it, and well taps count as neighbours. A clock net above the leaf
level is one that clocks no register or SRAM directly, and only its pin-access wires within 2.72 um of its
cells may use layers below met4. Each item reads every shape of a wire: its segments, its vias and the
router's patches.

Power grid
----------

The grid has met1 rails, met4 straps of 1.6 um at a 108.8 um pitch per net with an extra pair down each
macro channel, and met5 straps of 3.2 um at a 54.4 um pitch per net. The met5 straps cross the SRAMs and
drop onto the vertical met4 sides of each SRAM ring. The supply pins are the met5 strap ends on the west and
east edges, so current travels up to half the die length on met5. The static drop is derived below.

==========================================  ================
Item                                        Value
==========================================  ================
Power for the grid (6 x 4 mW and 80 mW)     104 mW
Current per net at 1.8 V                    57.8 mA
met5 straps per net                         15 (VDD), 16 (VSS)
End-to-end resistance of the straps         2.28 ohm (VDD)
Drop at the middle, I R / 8                 16.4 mV
Share of the 54 mV limit (3%) for met5      27 mV
==========================================  ================

The 80 mW of logic power is an allowance that the sign-off power figure on the workload must confirm.
The rails and met4 straps add well under 1 mV at these pitches.

Clocks
------

Every register and SRAM clock pin of a clock sits at the same depth below its port, whether it is gated or
not. The levels are given below.

=====  ====================================  ==============================================================
Level  Cell                                  Placement and load
=====  ====================================  ==============================================================
0      root, clkinv_16 (ring_clk clkbuf_16)  beside the clock pin, driving one run to the trunk inverters
1      trunk inverter, clkinv_4 to _16       one for up to 8 taps in x order, all together at the middle
                                             of the taps' x span, outside the macro halos
2      tap, clkbuf_16                        one for up to 10 branch cells within 300 um, at their centre
3      branch, clkbuf_16, or clock gate      a branch buffer for up to 8 leaves within 150 um; a clock gate
                                             for up to 2 leaves within 75 um, copied for larger groups
4      leaf, clkbuf_8                        one for up to 12 sinks within 60 um, at their centre
5      register or SRAM clock pin
=====  ====================================  ==============================================================

rx_clk and tx_clk use all six levels. The root and the trunk inverters each invert, so the taps get the
edge of the port. ring_clk has no trunk and no taps, so its root, a buffer, drives the branch level
directly. A gate's copies share its enable and test inputs and stand among their registers, so that a gate
carries no more load than a branch buffer and registers behind a gate keep the common depth.

The trunk replaces one root that drove every spine driver of a clock over the whole span. That root drove
about 0.6 pF at ss_100C_1v60, with a 0.8 ns output slew, and the spine drivers then took another 0.7 to
0.9 ns. With the trunk inverters at the middle, the root's run ends there, and each trunk inverter drives
only the taps of its own stretch of the span. An inverter of the same size drives a long wire faster than
a buffer, because it has one stage.

Clock cells stand clear of the met4 power straps. After each legalization that moves clock cells, a cell
that comes within 0.5 um of a strap moves to the nearest site clear of straps, well taps and other clock
cells, in its own row segment or in a row segment above or below, at most 20 um away by x and y distance
together, and the other cells are then legalized around it. A cell with no such site within 20 um stays
under the strap, and the stage logs how many do. No strap then lies over a moved clock cell, so the met4
tracks above it are free, and no move takes a cell across an SRAM or far from its driver and its sinks,
which the tree was sized for. The reserved met3 track runs through the middle of every row,
where the input pins of the clock cells lie, so a via stack from such a pin reaches met4 through a met1 or
met2 jog of about 1 um to the next free met3 track. That jog is pin access, within 2.72 um of the cell.

The tree is balanced by cell size alone. The leaves first take sizes of equal delay, which fixes the loads
above them. The levels are then matched on arrival from the top down, each cell taking the size among the
clock inverters (trunk level), the clock buffers, the clock delay cells (clkdlybuf4s) or, for a gate,
sdlclkp_1 to sdlclkp_4, that brings its output closest to a common target at ss_100C_1v60. The target is
the one that leaves the narrowest spread. The slew limits at that corner are given below, at the tree stage
and at the sizing on the routed clock wires.

==========================================  ===========  ===========  ====================================
Net                                         Tree (ns)    Routed (ns)  Applies to
==========================================  ===========  ===========  ====================================
Root output, at the trunk inputs            none         none         one fixed clkinv_16
Trunk output, at the tap inputs             0.60         0.60         sizing of the trunk level
Tap output, at branch buffer inputs         0.35         0.45         sizing of the taps
Tap output, at gate CLK pins                0.35         0.35         sizing of the taps
Branch or gate output, at leaf inputs       0.35         0.35         sizing of branches and gates
Leaf output, at register and SRAM pins      0.20         0.20         sizing of the leaves
==========================================  ===========  ===========  ====================================

A gate copy is slower than a branch buffer at the same level (0.47 against 0.24 to 0.35 ns on the routed
wires of record r16), and neither a smaller branch buffer nor a delay cell can slow an ungated branch by as
much within 0.35 ns at the leaf inputs. The tap ahead of ungated branches takes the difference instead, as a
slower cell, which the limit of 0.45 ns at branch buffer inputs allows. Gate CLK pins are clock pins for the
sign-off's check of 150 ps at tt_025C_1v80 and keep 0.35 ns.

Every clock pin, the CLK pins of the gates included, is also held to the limit of 150 ps at tt_025C_1v80 by
the sign-off's slew check.

The clock nets above the leaves, the port nets included, are routed before any other net, alone and in
detail, and keep those wires to the end of the flow. Their global route uses met4 and met5 only, and every
run that it still leaves on a lower layer for more than one gcell is moved to met5 if it is horizontal and to
met4 if it is vertical. For their detailed route, met1 to met3 are blocked everywhere except within 1.2 um of
the nets' own pins, which leaves room for the via stack and the jog to a free met3 track. met1 is also kept
free over every pin of another net near a clock pin, and met4 within 3 um of every SRAM pin (all on met4,
along one edge of the macro), so that such a pin keeps its access once the clock wires are fixed. Where the windows of two clock cells overlap, the router can still join them on a lower layer, so
every net that then has wire below met4 more than 2.72 um from its cells, or a violation, is routed again
with the windows of its own pins only, in repair passes that take only nets whose pins lie at least 3 um
from those of the nets already taken. The pins of a net in a violation, or left over by the last pass, keep no met1 keep-outs near them, and
its windows reach 2.4 um.
Two clock nets in one violation with each other are routed in the same pass, and the nets that a pass
leaves to the next one are taken first there. A violation between one net
and the blockages outside its windows alone, with no lasting obstruction within 0.5 um, is no rule violation
of the layout, since those blockages exist for one pass only, and is left out. Repair passes repeat until one
routes nothing, at most ten times, and a violation left after the last pass stops the stage. Antenna misses of these nets are mended at the same stage, with
a diode beside the pin and a new route of the net.

The tree is then sized again on those wires. The leaf nets are routed alone around them for this estimate
only, and both corners are extracted with the sign-off's rules, maximum RC at ss_100C_1v60 and minimum RC at
ff_n40C_1v95. The levels are matched on arrival from the trunk down, with the same cells and slew limits as
at the tree stage. A resized cell keeps its origin, is legalized with every other cell locked and is moved
clear of the straps again, and the other cells are legalized around it. Each of its nets above the leaves
is routed again as above. Two such rounds are run, each followed by its repair passes.

From then on no step resizes, moves or adds a cell on a clock net above the leaves or changes one of their
wires. For every later router pass those nets are special nets whose shapes are fixed, so the router routes
around them and cannot rip them up. The special wire of a net holds every shape of its wire, the router's
patches included: a pass keeps other nets clear only of the shapes that it reads. The leaf nets and the
signals are routed on met1 to met4, so met5 carries clock wire only. Timing repair can still reach a clock gate, so at the global route and in every repair
round any change to a cell on those nets is undone before legalization, and every such cell is fixed (FIRM)
again, since a clock gate that legalization moves leaves its frozen wire open. The antenna repair
legalizes on its own and moves such gates too, so the undo also runs right after it. Every legalization from the
global route on moves only the cells that are new or changed since the step before it, with every other cell
locked, and keeps them off the met1 shapes of the frozen wires, widened by 0.5 um on the left and right: the
legalizer does not see met1 of a special wire over a cell, and a pin under a met1 pin jog of a clock wire has
no access left. The leaf nets are routed with the signals and may take antenna diodes. Hold is repaired on data paths only. The final stage compares the
shapes of every wire of those nets, the count of its entries, and the place, orientation and size of every
cell on them, with those that the clock route left, and stops if one differs. An extraction drops the
router's patches from every wire attached in its session, so no stage writes a database after extracting
it: the route stage extracts the routed database after writing it, for the first repair round.

The skew limit of 0.6 ns within rx_clk and within tx_clk holds at every corner. OpenSTA applies the 5%
derates to the whole of each path, so on-chip variation adds 0.05 times the sum of the shortest and longest
latency, with no credit for the common part of two paths. The project's skew report measures exactly this
at every corner, and it decides. The stages of rx_clk at ss_100C_1v60 are given below as OpenSTA timed them
at the end of the clock-route stage of trial r19, on the extraction of the routed clock wires with the leaf
nets estimated.

========================================  ============  ============  ============  =====
Stage                                     Delay (ns)    Input slew    Load (pF)     Cells
========================================  ============  ============  ============  =====
Port to root input (buf_4 port driver)    0.16          0.21          0.04          1
Root to trunk inverters                   0.49          0.21          0.51          1
Trunk inverter to taps                    0.50 to 0.63  0.55          0.22 to 0.46  7
Tap to branch cells                       0.37 to 0.61  0.33 to 0.53  up to 0.23    53
Branch or gate to leaves                  0.20 to 0.53  up to 0.37    up to 0.16    251
Leaf to sinks                             0.16 to 0.47  up to 0.27    up to 0.03    628
Latency with derates, earliest to latest  2.08 to 2.68
========================================  ============  ============  ============  =====

The levels are matched on arrival, so each level takes up what the one above left. The spread of the
output arrivals of each level, with derates, is given below with the share that the plan allows it.

==========================================  ================  ==============================================
Level outputs                               Spread in r19     Allowed
==========================================  ================  ==============================================
Trunk                                       0.13 ns           0.15 ns, with three trunk sizes
Tap                                         0.33 ns           0.35 ns, taken up by the branch level
Branch or gate                              0.44 ns           0.40 ns, taken up by the leaves
Leaf, at the sinks                          0.38 ns           0.35 ns
==========================================  ================  ==============================================

The skew at ss follows from it as below.

==========================================  ==========  ==================================================
Part                                        Skew (ns)   Basis
==========================================  ==========  ==================================================
Spread without derates                      0.36        2.19 to 2.55 ns at the end of the clock route
On-chip variation, 5% on each side          0.24        of 2.19 and 2.55 ns
Signal route beside the fixed clock wires   not known   no build had reached a routed database
Total at the end of the clock route         0.60
==========================================  ==========  ==================================================

The plan aims at 0.50 ns at the end of the clock route, so that the signal route may add up to 0.10 ns. It
adds far more. In r25 rx_clk read 0.514 ns at the end of the clock route and 0.857 ns on the extraction of
its routed database, tx_clk 0.451 and 0.932 ns (record r26): the signals routed beside and below the fixed
wires couple to the nets above the leaves by 0.6 to 0.8 pF a level, 15 to 35% of their capacitance, which
the tree, sized with no signal beside it, does not see. Keeping the next met4 track free beside each clock
segment took away only 10 to 15% of that coupling (trial r27s). The plan has no remedy for it yet.
Trial r19 reached 0.60 ns, and the earlier build r18 0.51 ns with the fault of its repair passes. The
sizing of each round predicts less than its route gives (0.60 predicted and 0.68 ns routed after the first
round of r19, 0.55 and 0.60 ns after the second), because resized cells are legalized and moved clear of
the straps before their nets are routed again.

The root and trunk stages limit the tree. The root drives 0.51 pF, the run to the trunk inverters and their
seven inputs, with a 0.55 ns slew at the trunk inputs, and the trunk inverters take 0.50 to 0.63 ns into
loads of up to 0.46 pF. A repeater on the root run and a second trunk inverter for the heaviest tap groups
were not tried. Every 0.1 ns of insertion saved is worth 0.01 ns of skew through the derates.

The tree is judged at the clock-tree stage on the estimate and at the end of the clock-route stage on its
routed wires, and the sign-off's parasitics decide. The clock-pin slew limit of 150 ps at
tt_025C_1v80 sets the leaf cluster size. Because the root of rx_clk and tx_clk is a clkinv_16, each of
these clock pins loads the port driver with 0.038 pF (0.041 pF rising), 0.031 pF more than a clkbuf_16.
