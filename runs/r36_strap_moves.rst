==================================================
 r36 Clock-cell moves off the straps, and patches
==================================================

This record covers two defects reported against commit 3204794: a clean build made elsewhere in which
clock cells moved about 550 um from their nets, which broke the clock-pin slew and capacitance checks
and the skew far past its listed figure, and a rules report that did not read the router's patches. It
gives the cause of each, the fix, the planted cases that show each fix, and r36, the clean build of the
fixed flow on this machine.

Defects
=======

Clock cells moved across an SRAM
--------------------------------

``make signoff FLOW_CORES=8`` on a fresh clone of 3204794, from an empty build folder, on an 8-core
machine elsewhere (the reported build). Its placement equals r34's (place4770 at (2753.56, 669.12) um); its
clock route does not (its route stage ended with 0 violations, where r34 and r35 had four met1 shorts).
Reported result:

.. code-block:: text

   SIGNOFF FAIL rptr (not signed off): 25 passed; failed: clocks, electrical; open: mutants, rebuilt, goals
   fail slew/func/tt_025C_1v80: 174.72 ps (at most 150), u_decoder0/word_index[2]$_DFF_P_/CLK; 1 of 7135 pins over
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst rx_clk_tap_22/X 189.9 fF (at most 185.9)
   FAIL  rx_clk   ss_100C_1v60  skew 2.392 ns, latency 2.398 to 4.790 ns, limit 0.6 ns
   FAIL  rx_clk   tt_025C_1v80  skew 1.301 ns
   FAIL  rx_clk   ff_n40C_1v95  skew 0.840 ns
   FAIL  tx_clk   ss_100C_1v60  skew 0.709 ns

Both failures also stood in shift mode. Setup read +1.216 ns at ss and hold +0.032 ns at ff, and the rules
report's clock layers 182 segments (1,604.6 um) on 662 nets. Its clock-route log gave FLW-0661 moves of 49
cells by up to 548.78 um after the first sizing and of 35 cells by up to 553.38 um after the second.
Between the tree and the clock-route databases, rx_clk_branch_59 (clkdlybuf4s18_2 to clkbuf_16) moved from
x = 1377.2 to 1930.6 um, rx_clk_leaf_568 (clkbuf_2, one sink, u_decoder0/word_index[2] at x = 1386.9 um)
from 1381.8 to 1930.6 um, and rx_clk_tap_21 (clkbuf_8) from 1507.4 to 1670.7 um. These figures are the
report's; that build's databases were not at hand.

On this machine the same proc had moved cells far as well: r35's tree stage moved 211 clock cells by up to
169.74 um (FLW-0608), and its clock route 55 by up to 165.6 um and 41 by up to 80.96 um (FLW-0661).

The rules report did not read patches
-------------------------------------

The tracks, clock-layer and signal-layer items of scripts/rules_report.tcl walked each wire with odb's
path walk, which returns segments and vias but not the router's patches (RECT entries; record r34). On a
copy of a route-stage database with one met3 wire two tracks below a reserved track and a patch from it up
across the track, the tracks item passed.

Causes
======

- ``clear_of_straps`` (flow/clock_tree.tcl), called at the tree stage and after each resize in the clock
  route, took as candidates the cell's own x and the sites beside every met4 strap that crosses its row,
  over the whole die width, and accepted any row segment at the same y, although its comment said "within
  the row's ends". When no candidate in the cell's own segment was free, it took the nearest in another
  segment of the row, across an SRAM, with no bound. Nothing sized the tree again for the new wire.
- In the reported build, rx_clk_branch_59 and rx_clk_leaf_568 stood at y of about 631 to 634 um, in row
  segment ROW_229_3 (x = 1346.9 to 1426.9 um) between two SRAMs, which carries three met4 straps; with no
  free candidate there, both went to ROW_229_4 (x = 1926.9 to 1967.0 um). rx_clk_tap_22 then drove four
  branches over 746 um of met4 and met5 (189.9 fF), and the leaf net ran back about 550 um to its one flop,
  where the leaf split and the antenna repair put a clkbuf_16 and 11 diodes (174.72 ps, latency 4.790 ns).
  This comes from the report; it was not rebuilt here, since this machine's clock route differs.
- The rules report used the same path walk as ``freeze_nets`` had before commit d32c3a9.

Fix
===

=====================  =====================================================================================
Commit                 Change
=====================  =====================================================================================
fa4c8a7                ``clear_of_straps`` searches the cell's own row segment and the segments of the rows
                       above and below for the nearest strap-clear site by x and y distance together, at
                       most 20 um away, with the nearest free site at the cell's x, at a segment end or at an
                       edge of a strap, a fixed cell or another clock cell; a cell that changes rows takes the
                       row's orientation, and a cell with no such site stays and is returned as left under a
                       strap. The clock-route stage logs how far each resized cell moved in all, its
                       legalization included (FLW-0661). ``make strap-clearance-check`` and its fault join
                       ``make test``.
22beb31                The rules report sources flow/clock_freeze.tcl for ``wire_patches`` and reads each
                       wire's patches in its tracks, clock-layer and signal-layer items; the clock-layer line
                       says how many of its segments are patches. ``rules_report.sh --faults`` gains the case
                       ``track_patch``.
063d6c1                The specification says both (Clocks; the rules paragraph).
=====================  =====================================================================================

Planted cases
=============

``make strap-clearance-check`` (scripts/strap_clearance_check.tcl) plants three clkbuf_16 cells centred on
met4 straps in the power-grid database and calls ``clear_of_straps`` on them: one in a band row below the
macros with free sites (open), one in a row segment between two SRAMs whose other sites are all taken by
planted fixed cells (channel), and one whose every site within 20 um is taken (boxed). A moved cell must
stand in a row segment, in the row's orientation, clear of the straps and of every fixed or planted cell,
within 20 um; the channel cell must leave its row, and the boxed cell must stay and be returned. Run on r35's
power-grid database, and in CI on its own:

=============================  =================================================================
Flow file                      Result
=============================  =================================================================
clock_tree.tcl of 3204794      1 passed, 2 failed: channel moved 531.76 um along its row, boxed
                               524.40 um
clock_tree.tcl of fa4c8a7      3 passed: open 5.98 um, channel 5.98 um in x and 5.44 um in y,
                               boxed stays
fault (reach 2000 um)          boxed fails alone (5.52 um in x, 21.76 um in y); the fault target
                               ``strap-clearance-check-fault`` passes
=============================  =================================================================

``rules_report.sh --faults`` case ``track_patch``: a met3 wire on a band row, 1.36 um (two tracks) below
the reserved track at the row's middle, with a patch from its end up across the track (0.28 by 1.64 um).
On r35's detail database, 3204794's report read ``PASS tracks 0 of 26194 met3 shapes on 0 of 170
reserved tracks``; the fixed report reads ``FAIL tracks 1 of 26195 met3 shapes on 1 of 170 reserved tracks
(one in 4): 1 patch, at patch (846.70 225.62)``. The eight fault cases passed on r35's and on r36's
detail databases. On r35b's final database the fixed report gave the same figures as before (tracks 0 of
73,563 shapes, clock layers 218 segments, 0 of them patches).

r36: the fixed flow from an empty folder
========================================

r36 is ``make signoff FLOW_CORES=8`` on a fresh clone of fa4c8a7 with an empty build folder, started at
11:25 (tree stage done 11:40, clock route 12:08, route 12:53, final 14:09, sign-off and the project's
reports to 14:40). During its clock-route stage the clone was fast-forwarded to 063d6c1, whose commits
change only scripts/rules_report.*, scripts/strap_clearance_check.tcl and the specification, none of them
read by a flow stage, so its sign-off and reports ran with the fixed rules report.

- Tree stage: 211 clock cells moved off the straps by up to 12.42 um, 0 of 1474 left under a strap (r35:
  211 by up to 169.74 um).
- Clock route, first sizing: 912 cells resized, 52 moved off the straps by up to 10.04 um, 0 left; the
  farthest resized cell moved 37.18 um in all, its legalization included. Second sizing: 1,028 resized, 46
  moved by up to 7.32 um, 0 left, farthest 19.28 um (r35: 55 by up to 165.6 um, 41 by up to 80.96 um).
  The last sizing predicted rx_clk 0.516 ns and tx_clk 0.360 ns at ss (r35: 0.561 and 0.347 ns).
- Route: eight met1 shorts between three signal nets and rx_clk_tap_45_net, and between one signal net and
  rx_clk_root_net; patch-clearance listed those four pairs and none beside a patch. The first repair round
  and every later round ended with 0 violations in the router's report; patch-clearance passed on the final
  database, and FLW-0901 read 0 of 453 nets changed since the clock route (17,603 shapes).

Sign-off and reports
--------------------

SIGNOFF OPEN (not signed off): 27 passed; open: mutants, rebuilt, goals. No check failed.

=====================================  ==================================  ==================================  ==================================
Item                                   r35b (ccfcba2, this machine)        Reported build of 3204794           r36 (fa4c8a7, this machine)
=====================================  ==================================  ==================================  ==================================
Sign-off                               OPEN, 27 passed                     FAIL, 25 passed; clocks and         OPEN, 27 passed
                                                                           electrical failed
Longest move off the straps            169.74 um (tree), 165.6 um (clock   548.78 and 553.38 um (clock route)  12.42 um (tree), 10.04 um (clock
                                       route)                                                                  route)
Clock-pin slew at tt                   120.8 ps                            174.72 ps (at most 150)             117.9 ps
Driver capacitance at ss               within limits                       rx_clk_tap_22 189.9 fF (185.9)      within limits (19 of 19)
Setup at ss (func, shift)              +2.097, +5.290 ns                   +1.216 ns                           +1.502, +5.261 ns
Hold at ff                             +0.065 ns                           +0.032 ns                           +0.031 ns
Skew rx_clk ss / tt / ff               1.022 / 0.570 / 0.368 ns            2.392 / 1.301 / 0.840 ns            1.057 / 0.591 / 0.382 ns
Skew tx_clk ss / tt / ff               0.741 / 0.418 / 0.276 ns            0.709 ns at ss                      0.893 / 0.478 / 0.316 ns
Clock layers (rules report)            218 segments (1,765.1 um)           182 segments (1,604.6 um)           203 segments (1,766.4 um), 0 of
                                                                                                               them patches
IR drop, power                         0.72%, 95.7 mW                      not reported                        0.72% (13.0 mV), 95.0 mW
Die                                    3,442,614 um2                       not reported                        3,442,614 um2
=====================================  ==================================  ==================================  ==================================

Routing (6 of 6), DRC (3 of 3, density not checked), LVS (10 of 10, SRAMs as black boxes), antennas,
slew and capacitance (19 of 19), the bench (17 of 17), coverage, gate-level simulation (24 of 24) and the
planted faults (7 of 7) passed. The project's own reports on the same build: reserved tracks (0 of 73,533
met3 shapes, patches included), padding, signal layers and utilization (48.28%) pass; clock layers fail
with 203 segments: 65 (408.2 um) on short nets from a leaf cell to its split buffer, 85 (472.1 um) in pin
gcells, 4 (45.9 um) under met4 straps and 49 (840.2 um) elsewhere. The skew report passes 4 of 6 and the
polarity of all three clocks; the reset checks on the RTL and on the final netlist, the scan flush of all
eight chains and the timing-model check pass. The report lines are in r36_report_excerpts.txt, and the
layout picture is images/r36_routed.png (the final database, the flow's picture script at 2400 px, reduced
to 1800 px and 64 colours).

The skew misses
---------------

rx_clk and tx_clk at ss stay over 0.6 ns, and both are over r35b's figures (rx_clk by 0.035 ns, tx_clk by
0.152 ns). Their growth comes after the clock route, as in r35: tx_clk read 0.387 ns on the routed clock
wires at the end of the clock route and 0.896 ns after the second repair round (r35: 0.742 ns). A path
report at ss on the sign-off's parasitics (a probe, not committed) shows the latest tx_clk pin,
u_turnaround/g_entry[9].held[1], behind the root, trunk_1 (0.318 pF, 0.534 ns slew), tap_6, the clock gate
of g_entry[9] (0.484 ns), the clkbuf_2 leaf tx_clk_leaf_94 and leaf_split_175, a clkbuf_16 that the
repair rounds' leaf split added (0.266 ns). The earliest,
u_reframe/u_sram_lane0/read_enable_q, has no gate and no split. This is the cause that signoff/pending gives
for the skew row: the leaf split adds a buffer's delay to some leaves, and the signals routed beside the
frozen clock wires add coupling that the tree was not sized for. How much the bounded moves changed the
tree is not separated from the build-to-build change of the repair rounds: no run with the old moves was
made from r36's clock-route inputs.

Not run
=======

- The reported build's databases were not at hand, so its moves were not replayed; the fix is shown on
  planted cells and on this machine's r36.
- A build of the fix on another machine.
- The release run (``--release``), density fill, ATPG.

Weaknesses
==========

- The bound holds for the move off the straps. The legalization of resized cells before it has none of its
  own: the farthest resized cell moved 37.18 um in all in r36's first sizing round.
- A clock cell with no free site within 20 um stays under a strap; none did in r36, and the clock-layer
  item then counts its jogs under the strap.
- Nothing sizes the tree again after a move; the bound keeps the added wire under 20 um a cell.
- The planted cases use one database and three cells; they do not replay the reported build.
