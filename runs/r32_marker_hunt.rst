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
The session that started it ended in the third repair round (eco-hold). At 23:21 the clone was fast-forwarded
to e810c6e, whose changes since 4b8c668 are in the bench, model, tests, runs and documents only, and ``make
signoff`` was started again in it: the stages up to the second repair round found their inputs unchanged,
and the run went on from the third round to its sign-off (r32a below). That sign-off found an SRAM output
over its capacitance limit. Commit 50c40f5 changed the slew rounds for it, and the clone, fast-forwarded to
50c40f5, ran again from the first slew round (r32b below).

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
second repair round (22:14)                  36 cells resized, 21 hold buffers; 0 violations after
                                             routing; setup +1.595 ns, hold +0.051 ns; rx_clk skew
                                             1.048 ns, tx_clk 0.791 ns at ss
third repair round, hold (00:04)             16 hold buffers (175 endpoints under the margin), 109
                                             diodes in three antenna passes, 9 nets over the antenna
                                             ratio left to the slew rounds; setup +1.406 ns, hold
                                             +0.086 ns; rx_clk skew 1.080 ns, tx_clk 0.779 ns
r32a first slew round                        14 nets over the slew or capacitance limit and 9 over the
                                             antenna ratio, 5 leaf nets split, 57 buffers on 21 long
                                             wires, 18 drivers resized, 5 buffers after registers and
                                             SRAM outputs; 0 pins over a limit after routing, setup
                                             +1.407 ns, hold +0.087 ns, rx_clk skew 1.089 ns
r32a second slew round                       nothing over a limit, nothing changed; setup +1.494 ns on
                                             its own extraction
r32a final                                   17,726 clock wire shapes above the leaves, 0 of 453 nets
                                             changed since the clock route (FLW-0901)
r32b first slew round (01:51)                as r32a's, and the deskew SRAM's lane 0 dout1[0] net taken
                                             at 0.0285 pF (FLW-0847): 6 buffers after registers and SRAM
                                             outputs; 0 pins over a limit after routing, setup +1.406
                                             ns, hold +0.087 ns, rx_clk skew 1.087 ns, tx_clk 0.785 ns
r32b second slew round (02:00)               nothing over a limit, nothing changed; setup +1.496 ns on
                                             its own extraction
r32b final, GDS (02:04)                      0 of 453 clock nets above the leaves changed since the
                                             clock route (FLW-0901)
===========================================  ==========================================================

Sign-off r32a
=============

``make signoff`` at e810c6e ran the sign-off on r32a's final database (SIGNOFF FAIL: 24 passed; failed:
routing, drc; open: mutants, electrical, rebuilt, goals). Routing and DRC had 0 violations, so their
pending rows (r29's met3 spacing) failed as stale. The electrical check found one pin over a limit, in
func and shift:

.. code-block:: text

   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_deskew/u_sram_lane0/u_macro/dout1[0] 28.52 fF (at most 27.56)
   fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_deskew/u_sram_lane0/u_macro/dout1[0] 27.85 fF (at most 27.56)

r29's two output ports over their slew limit were gone: the slew rounds now take block ports. The flow's
own extraction of the eco_hold database gave that net 0.0285 pF as well (a probe that read that database, with
``$net capacitance`` at each corner), yet ``report_check_types -max_capacitance -violators`` did not list
the pin, while it listed lane 1's dout1[0] at 0.0314 pF, which the first slew round buffered. The cause of
the omission in the report was not found. Commit 50c40f5 makes the slew rounds also take every SRAM output
net whose capacitance at either corner exceeds 90% of the Liberty's 0.02756 pF; the probe found two such
nets on the eco_hold database, the two deskew dout1[0] nets.

Setup was +2.023 ns (func, ss), hold +0.087 ns (ff), and the skew report read rx_clk 1.089 ns at ss and
0.604 ns at tt, tx_clk 0.785 ns at ss.

Sign-off r32b
=============

The clone, fast-forwarded to 50c40f5, ran ``make signoff FLOW_CORES=8`` again: the stages up to the hold
round found their inputs unchanged, and the two slew rounds, the final stage, the GDS, the views and the
sign-off ran again. The sign-off read SIGNOFF FAIL: 24 passed; failed: routing, drc, electrical; open:
mutants, rebuilt, goals. Routing, DRC and electrical passed every item and failed only on their pending
rows, which are removed.

=====================================  ==============================================================
Item                                   r32b
=====================================  ==============================================================
Setup at ss                            +2.023 ns (func), +5.077 ns (shift)
Hold at ff                             +0.087 ns (both modes)
Clock-pin slew at tt                   117.8 ps (clocks 22 of 22)
Routing, DRC                           0 router violations, 0 DRC violations (density not checked)
LVS, antennas                          pass (SRAMs as black boxes)
Slew and capacitance                   0 pins over at every corner, both modes
IR drop, power                         0.72% (13.0 mV), 95.3 mW at tt on the workload
Bench, coverage, gate-level            17 of 17, 99.4% lines and branches, 24 of 24
Faults                                 7 of 7
Die                                    3,442,614 um2 against at most 3,350,000 (open)
Mutants                                25 of 30, control 19 of 20, the same survivors (open)
Rebuilt                                release 1.1's views committed (open)
=====================================  ==============================================================

The project's own reports on the same build (``make signoff``):

- rules report: reserved tracks, padding, signal layers and utilization (48.30%) pass; clock layers fail,
  225 segments (2,055.8 um) of clock nets above the leaves off met4 and met5 beyond pin access: 71 on the
  short nets from a leaf cell to its split buffer, 84 in pin gcells, 5 under met4 straps, 65 elsewhere
  (r29: 198 segments).
- skew report: rx_clk 1.087, 0.603 and 0.392 ns at ss, tt and ff; tx_clk 0.785, 0.445 and 0.293 ns; limit
  0.6 ns, so 3 of 6 pass; polarity passes on all three clocks.
- reset checks on the RTL and on the final netlist, the scan flush of all eight chains (1,154 to 1,155
  flops on each rx_clk chain, 581 and 582 on tx_clk, 198 on ring_clk) and the timing-model check (881
  figures a corner, 0 misses within 2 ps): pass.

The die is over its goal (signoff/pending, rptr:goals:die_area_um2, and record r33). The rx_clk skew at
the clock route, 0.561 ns, is above r29's 0.424 ns with the same flow, and 1.087 ns at sign-off against
r29's 0.937 ns; the first repair round, which split 193 leaves, is where it rose (0.561 to 1.052 ns on the
flow's extraction), as in r29. The report lines are in r32_report_excerpts.txt and the layout picture is
images/r32_routed.png (the final database).

Not run: the release run (``--release``), density fill, ATPG, and the bench at interleave depths 2 and 8.
