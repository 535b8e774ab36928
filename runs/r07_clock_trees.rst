============================
r07 Clock trees of one depth
============================

r07 is the first clean run of the clock trees that the specification's Clocks section now describes. It ran
from a fresh clone of commit 7b4f8b4, with the ring-node reset fixes of commit 7f9abc0 in the RTL, and was
resumed three times after a script fault, each fixed in its own commit (6b0195f, 05d7ca3, b100a2f). It
reached detailed routing and stopped in the first repair round on a fourth fault (c3a6206). The later
stages ran in r08.

Causes and fixes
================

The r05 trees hung tool-built subtrees of varying depth under site taps, put clock gates one gate and one
subtree below free registers, and then padded early branches with delay buffers. The r05 rx_clk paths at ss
ran through up to 12 clkbuf_2 delay cells in a row, and insertion reached 5.4 ns (tx_clk 6.3 ns). The new
trees are built by grouping (flow/clock_tree.tcl): leaves of up to 12 sinks, branch buffers or clock gates,
taps and spine drivers, so that every sink of a clock sits at the same depth. A gate drives at most two
leaves, and larger gates are copied. The cells are then sized for equal arrival, with clock delay cells
and the three gate sizes among the choices. The plan was reviewed against the requirements before it was
built (design review, third table).

Trials on the r05 placement judged each step at the tree stage on estimated wires (clock wires on met5
unless the row says otherwise). They ran the tree stage of the time in a scratch folder, and their short
measuring scripts were not committed.
The spread at ss, with the 5% derates, went as below.

==========================================================  ===============  ===============
Trial                                                        rx_clk (ns)      tx_clk (ns)
==========================================================  ===============  ===============
r05 tree after routing (sign-off parasitics)                 1.405            1.600
Under the r05 site taps, one gate to all its leaves (met3)   3.133            1.438
The same, gates copied at eight leaves                       1.295            1.262
Taps and spine drivers added, no sizing                      0.997            0.763
Sizing per level from the top                                1.170            0.916
Leaves sized for delay first, best target per level          0.723            0.459
Gates at three leaves                                        0.647            0.410
Gates at two leaves (as built)                               0.565            0.486
==========================================================  ===============  ===============

The script faults were ODB-1211 (repair could not buffer the enable net of a gate that was dont_touch, so
gates stay free), STA-0361 (set_dont_touch missed nets whose names carry escaped brackets, so the flag is
set through the database), EST-0104 (repair_design after antenna repair on global-route parasitics, so it
runs on placement estimates) and UTL-0102 (a latency report read into a variable inside a file
redirection).

Results
=======

==========================================  ==============================  ==============================
Figure                                      r05                             r07
==========================================  ==============================  ==============================
rx_clk latency at ss, tree stage            not recorded                    2.387 to 3.032 ns, 0.645 ns
tx_clk latency at ss, tree stage            not recorded                    1.903 to 2.340 ns, 0.437 ns
Setup and hold at the tree stage            not recorded                    +1.058 / +0.059 ns
rx_clk skew at ss, routed, extracted        1.405 ns (after three rounds)   0.914 ns (before any round)
tx_clk skew at ss, routed, extracted        1.600 ns                        0.491 ns
Global-route overflow                       0                               0
Detailed-route violations                   0                               0
==========================================  ==============================  ==============================

Routing moved the rx_clk arrivals by up to 0.3 ns against the estimate. The latest rx_clk sinks (the
decoder 1 syndrome snapshot) sit under one spine driver that sees a 0.94 ns input slew from the root, which
drives about 0.63 pF. Sizing the routed tree again on its extracted wires (a trial of the step now in the
first repair round) brought rx_clk to 0.743 ns and tx_clk to 0.444 ns, and left that branch as the latest.

Not run
=======

The repair rounds, GDS, views and sign-off of r07; the tree at tt and ff beyond the trial figures.
