================================
r15 Release build of release 1.1
================================

r15 is ``make signoff FLOW_CORES=8`` on a fresh clone of commit 1fea68e, with an empty build folder. Every
stage from synthesis to the views, the sign-off and the project's own reports ran once, in order. It holds
the clock trees of the specification's Clocks section as amended for release 1.1 (an inverter trunk at the
middle of the taps, clock cells clear of the met4 straps), the repair rounds with their shared code in
eco_common.tcl, and the bench with the capture phase and the CONFIG write bounds. The RTL is that of
commit 7f9abc0. The flow took about 1 h 55 min and the sign-off and the own reports about 20 min.

Result
======

The sign-off read::

   SIGNOFF FAIL rptr (not signed off): 28 passed; failed: rebuilt; open: mutants; not applicable: lock, frozen, levels, record

rebuilt failed because the committed views were those of release 1.0. The views of r15 were committed in
the next commit, after which the release run below passed rebuilt. Every other check passed, the seven
faults included (skew_polarity among them), and mutants is open with its pending row (25 of 30 against 26,
control 19 of 20). ``--record`` wrote the figures to runs/signoff.csv.

The project's own reports gave the following against release 1.0 (run r12, reproduced by r13).

==========================================  ==============================  ==============================
Figure                                      r12                             r15
==========================================  ==============================  ==============================
Setup slack at ss, func                     +2.273 ns                       +2.242 ns
Hold slack at ff                            +0.090 ns                       +0.099 ns
rx_clk skew at ss, tt, ff                   0.701, 0.399, 0.280 ns          0.717, 0.377, 0.234 ns
rx_clk latency at ss                        2.786 to 3.487 ns               2.286 to 3.003 ns
tx_clk skew at ss, tt, ff                   0.426, 0.271, 0.193 ns          0.443, 0.264, 0.190 ns
Clock polarity                              not checked                     pass, all three clocks
Clock-pin slew at tt                        128.5 ps                        128.4 ps
Clock layers                                1,729 segments, 16,013.4 um     1,742 segments, 16,498.7 um
Segments under met4 straps                  104, 2.1 mm                     70, 1.5 mm
Static IR drop, worst rail                  0.662%                          0.666% (12.0 mV)
Power at tt on the workload                 84.3 mW                         83.8 mW
Rules report, other items                   pass                            pass (utilization 47.91%)
Reset checks, scan flush, model check       pass                            pass
Mutants                                     23 of 30, 19 of 20              25 of 30, 19 of 20
==========================================  ==============================  ==============================

The new tree lowered the insertion delay of rx_clk at ss by 0.48 ns and its skew at tt and ff, but its
skew at ss rose by 0.016 ns and still misses the 0.6 ns limit. The latency by level of rx_clk at ss on the
sign-off's parasitics is given below, against release 1.0 on the flow's extraction of its last repair round
(which gave the same 2.786 to 3.487 ns as r12's sign-off).

==========  ============================  ============================
Level       Release 1.0, delay (ns)       r15, delay (ns)
==========  ============================  ============================
Root        0.91 (0.68 pF)                0.53 (0.57 pF)
Spine       0.86 to 1.05 (0.24 to 0.44)   none
Trunk       none                          0.58 to 0.72 (0.27 to 0.56 pF)
Tap         0.42 to 0.64                  0.49 to 0.75
Branch      0.24 to 0.55                  0.24 to 0.54
Leaf        0.18 to 0.42                  0.19 to 0.42
Sinks       3.08 to 3.49 (late derate)    2.53 to 3.00 (late derate)
==========  ============================  ============================

The earliest and the latest rx_clk sink of r15, with the arrival at each cell input (ns, late derate)::

   earliest: root 0.156, trunk_4 0.760, tap_26 1.384, branch_61 1.939, leaf_502 2.289, delay SRAM write_data_q[0] 2.526
   latest:   root 0.156, trunk_5 0.763, tap_33 1.419, Chien search gate copy15 2.116, leaf_203 2.654, terms[140] 3.003

Cause of the remaining miss
===========================

On the extracted wires the root drives 0.57 pF, of which the six trunk inverter inputs are 0.23 pF, and
the far trunk inverters drive up to 0.56 pF, so the tap inputs see slews of 0.42 to 0.62 ns against 0.33 to
0.51 ns on the placement estimate. The latest path runs through a tap that feeds the copies of the Chien
search gate, which takes 0.70 ns. The first repair round sized the tree again on its own extraction and
brought rx_clk to 0.618 ns, but the round then routes every net anew, which moved it to 0.663 ns, and the
sign-off's extraction reads 0.717 ns. A second sizing on the wires of the second round (a scratch trial on
r15's eco-fix database, not committed) reached only 0.623 ns, because the latest path cannot be made
earlier and the early paths cannot be slowed further within the slew limits. The 5% derates take 0.27 ns
of the spread at this insertion.

The clock-layer count did not fall. Keeping clock cells clear of the straps cut the ends under met4 straps
from 104 to 70, but the jogs within the pin gcells (1,213, 6.4 mm) and the other runs on tap and branch nets
(427, 8.4 mm) stayed, since the detailed router still uses met1 to met3 in the pin gcells and where a lower
layer is shorter.

Release run
===========

``signoff run signoff/rptr.toml --release`` ran on the same build with the r15 views in views/, with its
own output folder (build/signoff/release of the r15 clone), and read::

   SIGNOFF FAIL rptr (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, levels

A release run holds no pending row, so mutants (25 of 30 against 26) fails there. rebuilt passed 4 of 4
with the r15 views, and record passed 20 of 20, so runs/signoff.csv agrees with the build.

Pictures
========

The layout is runs/images/r15_routed.png, written by ``make flow-picture`` from r15's final database and
reduced to 1,800 pixels wide with 256 colours. The clock trees at ss on the sign-off's parasitics are
runs/images/r15_rx_clk_tree.png, r15_tx_clk_tree.png and r15_ring_clk_tree.png, written by ``make
clock-pictures``.

The strap clearance moved 226 clock cells at the tree stage, by up to 114.5 um (FLW-0608), and 51 more in
the first repair round, by up to 109.9 um (FLW-0803). The longest moves are far above the 20 um that the
design review estimated (finding K19), because the move skips sites held by other clock cells and well
taps as well as straps.

Not run
=======

ATPG and a fault coverage figure, metal density fill and a density check. The routing of the clock nets
above the leaves first and alone in the detailed router was not tried again.
