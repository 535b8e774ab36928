================================================================
 r26 and r27 Legalization beside the clock wires, release build
================================================================

This record covers the work of release 1.2 after record r20: a probe of the first repair round on r25's
routed database, which found why the round's full reroute stalled, the fix, a copy of the round with the fix
on the same database, the check of the clock route's violation filter, the release build r26, which stopped
at the global-route stage, and the release build r27.

Cause of the repair round's stall
=================================

A probe script (not committed) ran the first repair round's repair and legalization steps (flow/eco.tcl of
commit ff38bca up to its last legalization, 6 threads) on r25's routed database, 8_2_route.odb, and listed
every cell of the two nets of the last three violations of the diagnostic copies (record r20), with its
place before the round.

- net3391 against rx_clk_tap_44_net, two met1 shorts at (2311.14, 730.01): the inverter
  u_decoder1/u_bm/_5839_ (inv_1), a cell the round did not change, stood at (2310.58, 726.24) MX before the
  round and at (2310.58, 728.96) R0 after it, one row up. Its pin A lies under the met1 pin jog of the tap.
- net3481 against rx_clk_tap_36_net, met1 spacing at (2166.69, 762.92): u_decoder1/u_bm/_6434_ (o21ai_0),
  also unchanged by the repair, moved from (2166.14, 764.32) MX to (2166.14, 761.60) R0, one row down, under
  the jog of the other tap.

Both cells were moved by legalization, not added by repair: the round legalized every placed cell after
its repair and again after its antenna diodes (the probe's log shows 39,844 cells in the first legalization
and 41,734 in the last, with moves of up to 9.1 um), and the antenna repair runs its own legalization at
each of its iterations. The legalizer did not keep the two cells from under the jogs. The placement check
counts a cell under a special wire as blocked only on the cell's own layers (DPL-0010), and a cell of this
library has met1 only in its rails; that the legalizer reads special wires in the same way is an inference
from these two moves, not from its source. The first cause given in record r20 (new repair cells beside the jogs) was wrong in this detail.

A second script (not committed) checked on the database after the first legalization that the detailed
placer keeps cells off a hard placement blockage (dbBlockage): a cell under a blockage was moved out by
89.7 um, cells that were LOCKED under it stayed, and the blockage could be destroyed after the
legalization.

The fix
=======

Commit 3a5509d adds legalize_beside_clock (flow/clock_freeze.tcl, FLW-0705). It locks every placed cell
whose place, orientation and master are those of a snapshot taken before the step that it legalizes, and
puts a hard placement blockage over each met1 shape and each via with a met1 layer of the frozen clock
wires, widened by 0.5 um on the left and right; the blockages stand for that legalization alone. It
replaces the plain legalizations of the global-route stage (after repair, after the antenna diodes and
after the slew repair that follows them) and of the first repair round (after repair and after the antenna
diodes), and the locked legalizations of the later rounds and of the antenna passes on routed wires. On
r25's databases it put 3,672 blockages at each legalization, and locked 34,180 cells at the global route's
first legalization (242 cells moved, by up to 24.5 um) and 39,819 at the repair round's first (25 cells
moved, by up to 19.2 um).

Copy of the first repair round with the fix
===========================================

A copy of the first repair round (flow/eco.tcl of 3a5509d, 6 threads, build folder outside the project)
ran on r25's routed database from 15:55 to 16:27. Its full reroute fell from 20,481 violations after the
first iteration to 0 after 12 iterations, where r25's own round had stayed at 3 to 14 from iteration 13
to 53. Its three antenna passes on the routed wires added 126, 12 and 5 diodes, each routed
clean, and 2 nets stayed over the antenna ratio, which the slew rounds take up. No signal net had a met5
shape. The flow's own figures after the round (its extraction): setup +1.874 ns, hold +0.023 ns.

The same copy showed two further faults:

- The antenna repair had moved 19 clock gates off their frozen wires (see Release build r26 below), which
  commit bf323c9 mends.
- The latency report of the round, on the extraction of the routed layout, read rx_clk 2.314 to 3.200 ns
  (skew 0.886 ns) and tx_clk 1.815 to 2.672 ns (0.857 ns) at ss; on r25's routed database before the round,
  0.857 and 0.932 ns. At the end of r25's clock route they were 0.514 and 0.451 ns, with the leaf nets
  estimated. The level table of flow/clock_levels.tcl on both databases (rx_clk, ss, 5% derates) gives
  where it arises:

  ==========  ==========================  ==========================
  Level       Clock route (net cap pF)    After the round (net cap pF)
  ==========  ==========================  ==========================
  root        0.467                       0.563
  trunk       0.233 to 0.420              0.302 to 0.568
  tap         0.002 to 0.232              0.002 to 0.311
  branch      0.002 to 0.159              0.002 to 0.206
  leaf        0.002 to 0.026              0.002 to 0.080
  ==========  ==========================  ==========================

  The branch outputs spread over 0.375 ns at the clock route and 0.622 ns after the round; the leaf stage
  adds little to the spread at the sinks in either. A count of the coupling capacitance in the two SPEF
  files at ss (script not committed) found that the nets above the leaves couple to signal nets by 0.10 pF
  (root), 0.82 pF (trunks), 0.58 pF (taps) and 0.58 pF (branches) after the round, against at most 0.07 pF
  at the clock route, where no signal was routed; their capacitance to ground rose by 0.3 to 0.6 pF for each
  level as well. The frozen wires are unchanged, so the rise is the signals routed beside and below them: of
  the 66 mm of clock wire above the leaves, 30.0 mm lie on met4, which the signals share, and 36.3 mm on
  met5. The tree is sized on an extraction with no signal beside it, and the plan's budget has no line for
  this coupling (design review F2, unmeasured until now). A copy of the global-route and detailed-route
  stages that keeps the met4 track on each side of every clock segment free (trial r27s below) tests the
  larger share.

Trial r27s: free met4 tracks beside the clock wires
===================================================

r27s ran the global-route and detailed-route stages of commit bf323c9 with one change (not committed): after
the clock nets are frozen, route.tcl put an obstruction on met4 on each side of every frozen met4 clock
segment longer than 2 um, from the segment's spacing to the far edge of the next track (3,832 obstructions),
which stayed for the detailed route. It ran on r25's clock-route database with 6 threads from 17:01 to
17:32. The global route had no overflow, and the detailed route was clean after 10 iterations. On the
extraction of the routed layout (flow's rules, ss):

==============================  ================  ================
Figure                          Without (r25)     With (r27s)
==============================  ================  ================
rx_clk latency and skew         2.308 to 3.165,   2.318 to 3.153,
                                0.857 ns          0.835 ns
tx_clk skew                     0.932 ns          0.840 ns
Trunk coupling to signals       0.847 pF          0.723 pF
Tap coupling to signals         0.600 pF          0.537 pF
Branch coupling to signals      0.575 pF          0.515 pF
Setup, hold (flow's own)        +2.089, +0.001    +1.861, +0.005
==============================  ================  ================

The free tracks took away 10 to 15% of the coupling to signals, so most of it does not come from signals on
the next met4 track: signals on met4 under the met5 clock wires, on met3 under the met4 ones, and further
met4 tracks remain. The skew stays far above 0.6 ns on both clocks, and the change was not taken into the
flow. Two ways remain open, and neither was tried: sizing the tree on an extraction that allows for the
signals' coupling level by level (from these figures, 15 to 35% of each net's capacitance), or routing the
signals first with the clock wires' corridors kept free on met4 and met3 under them.

Check of the violation filter
=============================

The clock route drops a violation of one net against only the one-pass blockages outside the pin windows,
unless a lasting obstruction (a reserved met3 track) lies within 0.5 um (window_violations, record r20).
Commit efb1165 adds ``make window-filter-check``: scripts/window_filter_check.tcl writes five planted router
violations beside a reserved met3 track of the floorplan and one entry whose box does not parse, runs the
filter, and compares what it kept. On r25's floorplan database it passed 7 of 7: the violation 1.1 um from
both neighbouring tracks and the one on met2 were dropped, the one 0.3 um from the track, a short between
two nets and a violation with a cell were kept, and the unparsed entry stopped the filter (FLW-0668). In
``make window-filter-check-fault`` the reach of lasting obstructions is set to 0, and the check then failed
on the case beside the track and on the counts alone (2 kept, 3 dropped). Both run in ``make test``. The
first version of the planted set put the dropped case 2.0 um above the track, within 0.5 um of the next
reserved track one row up, and the filter kept it, as it should; the case was moved to 1.1 um.

Release build r26
=================

r26 ran ``make signoff FLOW_CORES=8`` on a fresh clone of commit 3a5509d with an empty build folder, from
15:59. Its stages up to the clock route gave the figures of r25 to the last digit (clock route: rx_clk 2.072
to 2.587 ns, skew 0.514 ns; tx_clk 0.451 ns; ring_clk 0.218 ns at ss, leaf nets estimated). The global-route
stage then stopped at its placement check (DPL-0033): 9 clock gates (sdlclkp_4) overlapped other cells, and
the padding check failed on the same 9.

A debug copy of the stage (route.tcl of 3a5509d with the state of one gate and of the cell beside it printed
after each step, not committed) on r25's clock-route database, which r26's equals, showed the cause. The
antenna repair legalizes at each of its iterations, and it set the gate u_decoder0/u_bm/u_result_gate/u_cell
from FIRM to PLACED and moved it one row, from (1239.70, 677.28) MX to (1239.70, 680.00) R0. The nand2_1 beside
it then took part of its old site. The undo of changes to clock cells ran only after the slew repair that
follows, and put the gate back over that cell, which the locked legalization no longer moved; in r25 the
plain legalization had moved it away. The antenna repair had moved 30 clock gates in all. The first repair
round had no undo after its antenna repair at all. A comparison (script not committed) of the place,
orientation, master and status of the 1,386 cells on the clock nets above the leaves between r25's routed
database and the output of the copy of the first repair round below found 19 clock gates changed, all
sdlclkp_4 set from FIRM to PLACED and moved, such as u_decoder0/u_bm/u_work_gate/u_cell_copy1 from
(1198.76, 758.88) R180 to (1198.76, 756.16) R0: off their frozen wires, which the final stage's comparison
would have stopped on.

Commit bf323c9 undoes any change to a cell on a clock net above the leaves right after the antenna repair, in
the global-route stage (FLW-0703) and in the first repair round (FLW-0804), before the legalization that
moves the changed cells. The stage from bf323c9 on r25's clock-route database (6 threads) then passed its
placement check: 30 clock cells restored after the antenna diodes, 0 after the slew repair that follows.

Release build r27
=================

r27 ran ``make signoff FLOW_CORES=8`` on a fresh clone of commit bf323c9 with an empty build folder, from
17:01 to 19:34 (synthesis to the tree 10 min, clock route 16 min, global route 2 min, detailed route 11 min,
the five repair rounds 88 min, final, GDS and views 4 min, sign-off and the project's reports 22 min). It is
the first build of the route-first flow to reach sign-off.

- Clock route: the same figures as r25 and r26 (rx_clk 0.514 ns, tx_clk 0.451 ns, ring_clk 0.218 ns at
  ss, leaf nets estimated).
- Global route: 0 overflow; 30 clock cells restored after the antenna diodes (FLW-0703), 0 after the slew
  repair. Detailed route clean after 9 iterations.
- First repair round: 12 clock cells restored after its antenna diodes (FLW-0804); its full reroute clean
  after 10 iterations, where r25's had stalled. Every later round ended with 0 violations. The flow's
  own latency report read rx_clk 1.154 ns after the first round and 0.803 ns after the last, tx_clk 0.854
  and 0.858 ns.
- Final stage: 16,325 clock wire shapes after the clock route and at the end, 0 of 436 nets changed in
  wire or cells (FLW-0901), the count of E2.

``signoff run signoff/rptr.toml --record`` read SIGNOFF FAIL, 24 checks passing. Setup slack +2.799 ns,
hold +0.084 ns, power 82.97 mW, die 3.3364e6 um2, 33,319 cells after synthesis (runs/signoff.csv, written
by that run). The misses:

==========  ================================================================================================
Check       Miss
==========  ================================================================================================
routing     874 met3 areas under the minimum (Min_Area), all on clock nets above the leaves
drc         the same 874, rule m3.6 (0.240 um2)
clocks      clock-pin slew at tt_025C_1v80 342.11 ps against 150 ps, 664 of 5,271 pins over, worst
            u_deskew/out_index[2] (r15: 128.4 ps)
electrical  one SRAM address pin, u_decoder0/u_delay_sram/u_macro/addr1[5], 1.8 ns at ss against 1.5 ns
rebuilt     the committed views are release 1.1's, which r27 does not replace
mutants     open, 25 of 30 as before
==========  ================================================================================================

The project's reports on the same build: the rules report passed every item, with clock_layers at 0
segments (0.0 um) off met4 and met5 beyond pin access for the 436 nets above the leaves (r15: 1,742
segments); reserved tracks 0 shapes on 165 tracks, padding 0 of 6,314 cells, signal layers 0 shapes,
utilization 47.66%. The skew report on the sign-off's parasitics failed at ss on both clocks: rx_clk 0.803
ns (latency 2.321 to 3.124 ns; r15: 0.717 ns) and tx_clk 0.858 ns (1.819 to 2.677 ns; r15: 0.443 ns); at
tt 0.493 and 0.449 ns and at ff 0.338 and 0.299 ns pass, and polarity passes on all three clocks. Both
reset checks, the scan flush (eight chains, 782 x 5, 581, 582 and 198 flops) and the timing-model check
passed. The release run was not started, since the build has misses that no pending row held. The check
lines of the sign-off and the lines of the rules and skew reports are copied in runs/r27_report_excerpts.txt;
the pictures of the build are runs/images/r27_routed.png (``make flow-picture`` on 6_final.odb, reduced to
1,800 pixels wide with 256 colours) and r27_rx_clk_tree.png, r27_tx_clk_tree.png and r27_ring_clk_tree.png
(``make clock-pictures`` on the sign-off's parasitics at ss, 256 colours).

Causes found on r27's databases:

- The met3 areas: the first repair round extracted its own input, and an extraction drops the router's
  patches from every attached wire (on rx_clk_branch_100_net the wire went from 43 entries to 7 in a
  probe session). The clock nets were frozen after that extraction, so they kept the wires without the
  patches that fill the met3 landings of their via stacks. The signals were routed anew by the round and
  kept theirs. The final stage's comparison did not see it: the path walk that it compares returns the same
  shapes without the patches, and its reference was taken after the clock route's own extraction.
  Signatures with each wire's entry count, computed on r27's databases (script not committed), differ for
  all 436 nets between the clock-route database and the first repair round's output, and for none between
  the clock-route and routed databases.
- The clock-pin slew: the leaf nets are routed with the signals and are sized at the clock route on the
  placement estimate. On the first round's extraction the leaf nets carried 0.002 to 0.122 pF, against at
  most 0.026 pF at the clock route, and rx_clk_leaf_431, a clkdlybuf4s18_2 that the sizing chose, drove
  three registers 265 um away with a 0.93 ns edge at ss.
- The skew: the coupling of the signals to the frozen clock wires (see above) and the leaf nets.
- The SRAM address pin: the slew rounds leave the SRAM address and mask pins to the sign-off's macro pin
  list, and this one ends above the SDC's 1.5 ns.

Fixes after r27
===============

Commit 9cd30e0 moves the first repair round's extraction into the route stage, after its database is
written (reports/route_after), and the round reads it; the clock-route stage takes the signatures before
its extraction, and the signatures carry the entry count of each wire. A copy of the route stage and the
first repair round of 9cd30e0 (flow files as committed, 6 threads) on r27's global-route database ran from
19:26 to 20:13. The route stage's new extraction gave the first round the same figures as r27's round had
from its own (setup +1.497 ns, hold -0.003 ns, rx_clk 0.815 ns and tx_clk 0.923 ns in its report before
repair), the round's full reroute and its three antenna passes ended clean, and the signatures with entry
counts of its output equal those of r27's clock-route database for all 436 nets (rx_clk_branch_100_net
keeps its 43 entries). The sign-off's routing and drc checks were not run on it, and the later rounds,
the final stage and sign-off of a build with the fix are still to come.

A trial of a leaf split (not committed): in a slew round on r27's first-round database, each leaf net whose
slowest sink edge at ss exceeded 0.30 ns on the extracted wires gave its sinks to a clkbuf_8 beside its leaf
cell. It split 30 leaf nets, routed clean, and on its own extraction the worst sink edge of rx_clk at ss fell
from 0.931 to 0.296 ns and the rx_clk skew from 1.154 to 0.873 ns, while tx_clk rose from 0.854 to 0.890 ns.
At 0.30 ns at ss the limit does not follow from the 150 ps at tt, and no sign-off ran on it.

Commit 9a3770e puts the antenna step of the global-route stage and the first repair round into one
procedure (antenna_diodes_beside_clock), with no change of behaviour: the global-route stage of 9a3770e on
r27's clock-route database gave r27's counts, timing report and guides byte for byte.

No build contains these fixes, so no release 1.2 was made: the views stay release 1.1's.
