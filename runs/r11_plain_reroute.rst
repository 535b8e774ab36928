=====================================================
r11 Plain reroutes, lifted trunks and the slew round
=====================================================

r11 is ``make signoff`` on a fresh clone of commit 02ec226, run with an empty HOME on 6 threads. Commit
884df4d (eco-slew also takes the nets left over the antenna ratio) was pulled into the clone before the
eco-slew stage started, after the second round had shown two such nets. No stage stamp was written by hand.

Changes against r08
===================

- Every repair round and every routed antenna pass removes the wires of what changed and routes those nets
  by a plain global route, which skips routed nets. Clock nets take a pass of their own with the clock
  layers, signal nets a pass on met1 to met4. The incremental global router is no longer used (record r10).
- Trunk guides below met4 that span more than one gcell are moved to met5 or met4 by direction, with guide
  stacks at the pin gcells.
- A new stage, eco-slew, takes the nets over their slew or capacitance limit on the last round's
  extraction, and the nets still over the antenna ratio. It removes their diodes, buffers them with every
  other net dont_touch, reroutes what changed and runs the routed antenna passes.

Diagnosis
=========

The slew misses of r08 sat on 39 nets. Thirty of them ran 370 to 840 um along the bottom edge of the macro
row and carried stacked diodes (783 diodes on the 39 nets). The others were short nets that the incremental
router had detoured. One of them, net1236, whose pins lie within 0.19 mm, had 3.1 mm of guides round the
decoder1 SRAM after the last round, against 0.6 mm from a plain global route of the same placement.
The 48 signal nets on met5 came from the same router, which gives rerouted nets the grid up to met5
whenever the clock range reaches it.

Without signal nets, a trunk-only detailed route of r08's global-route guides left 1,503 segments
(20.1 mm) off met4 and met5, and the same route with lifted guides 1,468 segments (14.1 mm). Most of the
difference is met3 runs of the root and spine nets, where the global router had kept the trunk on met3
along a row of pins.

Results
=======

The flow's own figures after each round (kit max and min RC rules, ss for setup, ff for hold):

==========  ==========  =========  ==============  ==============  =======================
Round       Setup (ns)  Hold (ns)  rx_clk skew     tx_clk skew     Slew and cap pins (ss)
==========  ==========  =========  ==============  ==============  =======================
eco         +1.355      +0.053     0.707 ns        0.421 ns        1,027 lines
eco-fix     +1.417      +0.057     0.710 ns        0.416 ns        403 lines
eco-hold    +0.604      +0.093     0.702 ns        0.426 ns        992 lines
eco-slew    +1.396      +0.091     0.699 ns        0.425 ns        8 lines
==========  ==========  =========  ==============  ==============  =======================

The routed antenna passes found 137, 9 and 3 pins in the first round, 2, 2 and 2 in the second and 99, 13
and 4 in the third. Two nets of the second round kept a side-area ratio of 4,800 and 5,900 on met3, which
one diode a pass did not cover. eco-slew took 38 nets over their limits and those 2 nets, removed 908
diodes, inserted 88 buffers in 36 nets, and its antenna pass left no pin. No round left a signal net on
met5.

The sign-off of the build read::

   SIGNOFF FAIL rptr (not signed off): 26 passed; failed: antenna, rebuilt; open: mutants, electrical

antenna found no net and failed only because its pending row had nothing left to hold. rebuilt compared
the views with r08's. electrical found 5 slew pins and 3 capacitance pins at ss on two short nets that
were still routed long, and one SRAM output (dout1[1] of the lane 0 deskew SRAM, 32.3 fF against 27.6 fF
at tt), which eco-slew had skipped with the SRAM address pins. Setup was +2.256 ns, hold +0.091 ns, power
84.3 mW.

The project's reports on the same database:

==========================================  ==============================  ==============================
Figure                                      r08                             r11
==========================================  ==============================  ==============================
rx_clk skew at ss, tt, ff                   0.828, 0.465, 0.310 ns          0.699, 0.400, 0.280 ns
Clock layers, segments (length)             1,773 (21.2 mm)                 1,727 (16.0 mm)
 of which other, mostly met3 trunk runs     475 (11.4 mm)                   396 (7.4 mm)
 of which under met4 straps                 108 (3.1 mm)                    104 (2.1 mm)
 of which within a gcell of a pin area      1,158 (6.4 mm)                  1,189 (6.4 mm)
Signal shapes on met5                       335 (48 nets)                   0
==========================================  ==============================  ==============================

Reset checks, scan flush and model check passed. The build continued as r12.
