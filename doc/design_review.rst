=========================================
Butuan-RPTR design review
=========================================

.. sectnum::
   :depth: 1

Findings
========

The plan was reviewed twice against the requirements before design work, each time by working concrete
cases through it and recomputing its budgets. Every finding below was shown with a failing case, and the
specification carries the fix. The covering test or run is named by the bench run (``+test=NAME``) or by the
record under runs/.

The findings of the first review are listed below.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
R1     One frame-start word plus 256 payload words outside each     serious   The window ends with the frame-start word,     ``+test=workload``:
       window gives 256 words in 257 cycles, so throughput is 996             so a frame is exactly 256 payload words        payload_words_per_kcycle 1000
       words per 1,000 cycles                                                 outside windows
R2     One line error on a single inversion flag inverts 32 bits,   serious   The flag is sent three times and decided by    ``+test=errors``, model
       8 errors in each codeword at D = 4                                     majority                                       self-test
R3     At D = 8 the latency is 166 cycles against a limit defined   serious   Trial synthesis counts cells at D = 2, 4 and   record r01, ``+test=workload``
       for D = 4 only                                                         8; D stays 4 until the limit is restated
R4     Fixed windows on both sides empty or overflow the reframing  serious   The sent window is 23 to 25 cycles, chosen     ``+test=offset`` at +/-3000
       buffer at a 100 ppm offset within about 16 ms                          each frame to hold the fill target             ppm, ``+test=lockloss``
R5     After a tx reset in mid-frame the cleared read pointer       serious   Both sides hold their pointers at 0 while a    ``+test=rxreset``,
       resends old words, and a Gray pointer jump can be                      restart flag is set, the pointer               ``+test=txreset``
       captured wrongly                                                       synchronizers are one stage longer than the
                                                                              flag's, and restarts are at a frame start
R6     After an even number of configuration writes, a one-domain   serious   A domain leaving reset loads nothing, the      ``+test=rxreset``,
       reset leaves the request toggle equal to its copy, so rx               ring node reloads it, and the ring node        ``+test=txreset``,
       runs on defaults while the ring reads back the written                 pushes its defaults after its own reset        ``+test=ringreset``
       values
R7     The Chien evaluators would fill 59% of the band under the    serious   Evaluators spread under the DLY and RFM        record r02 (unit map), record
       DLY macros alone                                                       macros, BM moves to the north band over DLY    r05 (routed congestion)
R8     The RFM read-address pins face south and east, away from     minor     Address flops at the channel mouths, tx_clk    records r02 and r05 (RFM read
       the transmit logic                                                     reaches the east channel of each RFM           paths)
R9     A count of signal inputs skips scan flops, which have four   minor     Every input pin is counted, the clock too      floorplan check, rules report
       inputs with the clock                                                                                                 on r05 and its scan flop fault
R10    The outline left out taps and halos                          minor     Taps and halos are part of the derivation      floorplan check, record r02
=====  ===========================================================  ========  =============================================  ==============================

The findings of the second review are listed below.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
S1     A 12-bit burst over a payload header flips all three flag    serious   The three copies of a word's flag travel in    ``+test=errors`` (bursts),
       copies, inverts the payload and loses all four codewords               three successive headers, and the window word  model self-test
                                                                              carries the copies of words 254 and 255
S2     A loss of lock without a reset leaves the writer at another  serious   A frame broken off on the receive side         ``+test=lockloss``
       address than the reader expects, so later groups are cut               restarts the reframing buffer as a reset does
       in the wrong place
S3     An rx or tx reset shorter than a ring_clk period is missed   serious   Each domain keeps a configuration-needed bit   ``+test=rxreset``,
       by the ring node, so the domain keeps its defaults                     that only a completed load clears, and the     ``+test=txreset`` (short
                                                                              ring node repeats its request until it clears  pulses)
S4     With tx_clk faster than rx_clk, some sent windows are 25     serious   At most 16 bytes are accepted and sent in a    ``+test=backchannel``,
       cycles while received ones stay 24, so the back-channel                window, and bcd_turn opens only when 16        ``+test=offset``
       buffer fills and bytes are lost                                        entries are free
=====  ===========================================================  ========  =============================================  ==============================
