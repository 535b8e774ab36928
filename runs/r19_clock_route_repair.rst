======================================================
r19 Clock route repair passes and the signal route
======================================================

r19 is a trial of commit 69fd616's clock-route stage on the build folder of r18, whose stages up to the
clock tree have the same inputs (content stamps matched), followed by the global route and the detailed
route. It ran from the working tree of main with ``make FLOW_CORES=8 route``.

Cause and fix
=============

In r18 a repair pass that rerouted a net named in the last pass's violations dropped the met1 keep-outs over
other nets' pins for the whole pass, so both resize passes (373 and 308 nets) routed most clock wires
without them. In 69fd616 only the pins of the violating nets go without keep-outs, a repair pass takes only
nets whose pins lie at least 3 um from those of the nets it has already taken, and repair passes repeat
until one routes nothing, at most six times.

Clock route
===========

The route passes of r19 routed the nets below, and each pass left the violations given.

==============  ====================================================  ==================================
Round           Nets routed, pass by pass                             Violations left, pass by pass
==============  ====================================================  ==================================
First route     436, then 28, 9, 6, 4, 1 and none                     0, then 4, 3, 3, 1, 0
First sizing    869 cells resized; 396, then 25, 6, 3, 2, 1, 1        2, then 0, 7, 1, 2, 2, 2
Second sizing   780 cells resized; 362, then 15, 9, 8, 1, 1 and none  3, then 5, 11, 2, 2, 0
==============  ====================================================  ==================================

The first sizing round ran out of its six repair passes with two violations left, and the second round's
route took those nets again. The repair passes deferred 6, 2, 1 and 1 nets whose pins lay beside those of
nets already taken.

At the end of the stage no clock net above the leaves had wire below met4 beyond pin access, and the
latency at ss on the extraction of the routed clock wires (leaf nets estimated) read as follows.

==============  ==============================  ==============================
Clock           r18 (a0e800c)                   r19 (69fd616)
==============  ==============================  ==============================
rx_clk          2.084 to 2.593 ns, 0.508 ns     2.080 to 2.680 ns, 0.601 ns
tx_clk          1.690 to 2.109 ns, 0.419 ns     1.690 to 2.102 ns, 0.412 ns
ring_clk        0.921 to 1.137 ns, 0.215 ns     0.913 to 1.131 ns, 0.218 ns
==============  ==============================  ==============================

The first round predicted 0.604 ns for rx_clk and routed 0.683 ns, and the second predicted 0.545 ns and
routed 0.601 ns. The resized cells are legalized and moved clear of the straps before their nets are routed
again, and in this trial 28 antenna diodes went onto clock nets in the first repair pass, against one in
r18, which loaded the root net to 0.51 pF. The sizing therefore gains less than it predicts, and rx_clk ended
at the limit, above the plan's aim of 0.50 ns.

Signal route
============

The global route with the frozen clock nets had no overflow, and after repair setup stood at +3.290 ns and
hold at +0.069 ns. Only one signal pin (the output of a leaf buffer) lay under a frozen met1 shape. The
detailed route fell from 20,172 violations to 10 by its tenth iteration and then stayed between 10 and 15::

   20172 9995 9509 1428 252 77 52 49 49 10 10 10 10 10 14 14 12 12 10 10 10 10 15 13 13 11 11 11 11

The run was stopped at its 54th iteration, where each stubborn-tile iteration took several minutes. A
detailed route of the same global-route database with 12 iterations on 14 threads gave the same counts to
its twelfth iteration and wrote the report of the 10 violations left, summarized below.

==============================================================  =====  ======================================
Violation                                                       Count  Where
==============================================================  =====  ======================================
Short, signal net into an SRAM against a frozen clock net       4      met4 at the SRAM pin rows (y 229.4 to
                                                                       230.1 um and 630.1 to 630.9 um), against
                                                                       rx_clk_trunk_7, rx_clk_branch_27 and
                                                                       rx_clk_root nets
Short, signal net against a frozen clock net                    2      met1, beside tx_clk_tap_8_net
Metal spacing, signal net against a frozen clock net            1      met1, beside rx_clk_tap_43_net
Metal spacing, signal net against an SRAM                       3      met3, one net beside the delay SRAM
==============================================================  =====  ======================================

The frozen met4 clock wires run across the pin access of the SRAM data inputs, which lie on met4 along the
macro edges, and the keep-outs protect only met1 over standard-cell pins. A fixed clock wire there leaves
the SRAM net no way in. The next step is a keep-out on met4 over the SRAM pins and their access during the
clock route, and met1 keep-outs that also cover the pins beside the two taps named above.

Not done
========

The repair passes of r19 may not repeat exactly. A repair pass takes its nets in the order of their
handles, which follows memory addresses, and a later session that ran r19's first repair pass again on the
same database, with the same scripts, deferred 4 nets and routed 30, where r19 deferred 6 and routed 28.

The repair rounds, the final stage and the sign-off did not run on the route-first flow. No run measured
the tree after the signal route, at tt or at ff. The diagnostic route used 14 threads, not the flow's 8,
and its database was not used further.
