=======================================
 r32 Frame marker hunt, new layout
=======================================

This record covers the change of the frame aligner's hunt from counting sync fields to looking for the
frame marker, and r32, the layout and sign-off of the changed design.

Defect
======

The hunt of commit 3a1e91e counted 32 words with sync field 01 at one offset, then waited in BLOCK_LOCK for
an exact FRAME_START 23 words after a WINDOW header, and went back to HUNT at the same offset after 16
invalid sync fields. User payload can make the sync field read 01 at almost every wrong offset: seven bits
late it reads reserved bit 32 and payload bit 31, eight or more bits late or two or more early it reads two
payload bits. With every scrambled message word balanced and bit 31 at 1, every flag is 0, and lane 1 at
bit offset 28 entered BLOCK_LOCK at offset 21. There it saw only the WINDOW word and some parity words as
invalid, returned to HUNT at offset 21 after the 16th, locked there again, and reached frame lock 8.8 frames
after the reset. The specified rules gave the same result, so the specification, the model and the RTL
changed together.

Change
======

=====================  =====================================================================================
Commit                 Change
=====================  =====================================================================================
1b662b4                The hunt looks for the frame marker (an exact FRAME_START word 23 words after a word
                       whose header is within one bit of WINDOW's, at the same offset) at all 40 offsets at
                       every edge, from a 23-deep history of 40 WINDOW-header flags. The first marker on the
                       line sets the offset and FRAME_LOCK. BLOCK_LOCK and the sync count are gone. Only words
                       made of accepted port words are judged, and no marker is taken before edge 23 out of
                       reset. The search also runs in FRAME_LOCK, so a loss of lock takes a marker whose
                       FRAME_START is the next word at once, and the barrel's coarse step follows it.
4b8c668                frame_lock is a register that is low for one edge at every loss, also one that
                       relocks at once, because the deskew breaks off the frame in flight on a fall of lock.
52fe65a                Interface and specification text that rested on the old hunt (the CORRECT_EN load
                       after an rx reset, the rx reset outcome, the module table).
d423a73                Reference model, its tests, and the aligner's unit bench.
4ec9328                Top-level bench: the rxreset case RELOCK_HIGH_BIT and the relock cases on the new
                       rules.
=====================  =====================================================================================

A count of 23 words at each offset, started by a WINDOW header unless one is running, would need about 240
flip-flops a lane against 920 for the history. It was not taken: a single bit error in one of the 22 payload
headers before the WINDOW word can start the count early and lose a frame, and the rule is harder to state.

Tests
=====

The new cases fail on the aligner of 3a1e91e and pass on 4ec9328:

- bench, rxreset run, RELOCK_HIGH_BIT (8 resets of 1 to 40 cycles in traffic, lane 1 at offset 28, message
  words balanced with bit 31 set, STATUS read 560 rx_clk cycles plus 7 ring_clk cycles after rx leaves
  reset). On 3a1e91e, seed 1: ``rx reset, message words balanced with bit 31 set, reset 1: STATUS reads
  00000001 two frames after rx left reset, LOCK0 and LOCK1 must be set`` in 8 of 8 resets; seeds 2 to 5 fail
  4, 6, 6 and 4 of 8.
- aligner unit bench, top_bit_resets (shifts 12 and 28, 24 resets): ``BENCH FAIL edge 1402: no frame lock
  within 560 cycles of reset 0 at word 0, shift 28`` and 25 more on 3a1e91e.
- model, test_balanced_resets (100 resets at each of two offsets).

The unit bench also failed, as intended, on three hand-made copies of the new aligner (reset-word masking
removed, the relock at once disabled, the first FRAME_START judged at position 279), and on copies whose
frame_lock stays high through a loss or stays low for two edges. ``make model`` (41 tests), ``make
unit-rxfront`` and ``signoff run --only lock,design,bench,mutants,coverage`` (bench 17 of 17, coverage 3 of
3, mutants 25 of 30 with the same five survivors) pass on 4ec9328.

Not tested at the top level: the relock at once at a loss (the bench cannot make a loss right before a
marker without a false lock first), and ties between two markers that end in one port word (model only).
The rxreset run's last part has no lane skew since the new resets.

r32
===

r32 is ``make signoff FLOW_CORES=8`` on a fresh clone of commit 4b8c668 (the flow is 3a1e91e's), started at
17:21. A first start on 1b662b4 was stopped in global placement when the frame_lock fix of 4b8c668 was made.
The session ended before the run did, so this section holds the stages that had finished.

===========================================  ==========================================================
Stage                                        Figures (flow's own reports)
===========================================  ==========================================================
synthesis, floorplan (17:23)                 instance area 1,468,027 um2 (r30: 1,426,767), core
                                             3874.12 x 862.24 um at 45.00%, die 3894.36 x 884.00 um
                                             (3,442,614 um2)
detailed placement (17:46)                   setup +3.380 ns at ss, 38,506 standard cells, 46.63%
tree (18:04)                                 setup +1.423 ns, hold +0.053 ns
clock route (19:02)                          0 clock nets above the leaves off met4 and met5 beyond pin
                                             access; rx_clk 2.161 to 2.722 ns (skew 0.561 ns), tx_clk
                                             1.621 to 1.972 ns (0.350 ns) at ss, leaf nets estimated
global route (19:07)                         0 overflow
route (20:30)                                4 met1 shorts held from about the 14th iteration to the
                                             64th, all against the frozen clock net rx_clk_trunk_7_net
                                             near (2377.9, 126.3) um, as in r29
first repair round (21:39)                   5 cells under frozen met1 shapes freed, 193 leaf nets
                                             split, 0 violations after routing; setup +1.601 ns, hold
                                             +0.009 ns; rx_clk 2.421 to 3.473 ns (skew 1.052 ns), tx_clk
                                             1.785 to 2.560 ns (0.775 ns) at ss; slew over 1.5 ns on
                                             place4093/A (2.47 ns), left to the slew rounds
===========================================  ==========================================================

The second repair round had started at 21:39. The die is over its goal of 3,350,000 um2 (signoff/pending, rptr:goals:die_area_um2). The rx_clk
skew at the clock route, 0.561 ns, is above r29's 0.424 ns with the same flow, and 1.052 ns after
the first repair round against r29's 0.884 ns. No sign-off of this design
exists yet.
