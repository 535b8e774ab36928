==========================================================
r20 to r23 Clock cells on their frozen wires, SRAM pins
==========================================================

This record covers the work of release 1.2 after record r19: a probe of r19's databases that found why its
signal route did not converge, trial r20 of the fix, the release builds r21 and r22, which did not finish,
scratch passes on r22's clock route, and the release build r23.

Cause of r19's stall
====================

A probe script (not committed) read r19's databases at the end of the clock route (7_2_clock.odb), after the
global route (8_1_global_route.odb) and after the 12-iteration diagnostic detailed route, and listed the
cells and frozen shapes at each violation of the diagnostic route.

- The two met1 violations beside tx_clk_tap_8 and rx_clk_tap_43 were the frozen clock nets' own via1
  landings, left where the CLK pin of a clock gate had been. Between the clock route and the global route,
  21 clock gates on the nets above the leaves had changed: 15 moved (by one row, or by up to 3.7 um along
  it, some with a new orientation) and 6 more had lost their FIRM status. The global-route stage repaired
  timing and did not undo changes to clock gates, as the repair rounds do, and its legalization then moved
  the gates that repair had left PLACED. Each such gate's frozen clock wire ended at the old pin: an open
  that the detailed router cannot see on a special net, and a via on the pin of the cell that moved in.
- The four shorts at the SRAM pin rows were frozen met4 clock wires and via4 landings at 1.4 to 2.2 um
  outside the SRAM's met4 data pins (all SRAM pins lie on met4 along one edge), where the data nets' access
  ran.

Commit 87e1a53 fixed both. The global-route stage undoes every repair change to a cell on a clock net above
the leaves and sets every such cell FIRM (restore_clock_cells, now also restoring orientation); the wire
signatures that the final stage compares carry a digest of the cells on each clock net; and the clock-route
passes keep met4 free within 3 um of every macro pin on met4 (456 keep-outs, 76 for each SRAM). The new
comparison, run on r19's own databases, found 26 of 436 clock nets changed between the clock route and the
global route, and none once the restore had run on the global-route database.

Trial r20
=========

r20 ran commit 87e1a53 with ``make route FLOW_CORES=6`` in a build folder holding copies of r19's stages up
to the clock tree (content stamps matched, so the clock route was the first stage to run).

- Clock route: the repair passes routed and left the violations below (nets routed / violations). The
  first round ran out of its six passes with one short between tx_clk_tap_8 and the frozen output net of the
  gate beside it, which the 3 um rule deferred in every pass once the tap net was taken first in name
  order; the last round ended with a short between rx_clk_branch_87 and rx_clk_trunk_7 and six spacing
  violations against the one-pass blockages. Without a check at the end of the stage, r20 went on.

  ===========  ==========================================================
  Round        Passes
  ===========  ==========================================================
  First route  30/6, 9/3, 4/4, 5/1, 2/1, 2/1
  First size   26/3, 10/3, 4/11, 4/4, 2/4, 3/8
  Second size  22/5, 11/4, 2/8, 2/8, 2/8, 2/8
  ===========  ==========================================================

- Latency at ss_100C_1v60 at the end of the stage (clock wires extracted, leaf nets estimated): rx_clk 2.073
  to 2.687 ns, skew 0.614 ns; tx_clk 1.690 to 2.169 ns, 0.479 ns; ring_clk 0.894 to 1.061 ns, 0.167 ns. One
  clock net above the leaves had wire below met4 beyond pin access.
- Global route: no overflow; the restore undid 0 changes after the first repair and 28 after the antenna
  repair; setup +3.307 ns and hold +0.056 ns after repair.
- Detailed route of the signals and leaf nets: 19,952, 10,045, 9,042, 1,539, 139, 28 and 0 violations, clean
  at the seventh iteration in 11 min 45 s. The stall of r18 and r19 is gone. The router does not report a
  violation between two fixed wires, so the clock-to-clock short that the clock route left is not in this
  count, and r20 was not taken further.

Release build r21
=================

r21 was ``make signoff FLOW_CORES=8`` on a fresh clone of commit 87e1a53, started beside r20. It was stopped
by hand in its clock route once r20 had shown the deferred short, since a clock-to-clock short cannot be
mended by any later stage.

Release build r22 and scratch passes
====================================

Commit dd0d87f routes two clock nets named in one violation with each other in the same pass, and stops
the clock-route stage if the last repair pass leaves a violation. The same pass, run alone on r20's sixth
database of the first round, routed tx_clk_tap_8, the gate net and rx_clk_trunk_2 together to 0 violations.

r22 was ``make signoff FLOW_CORES=8`` on a fresh clone of dd0d87f. Its stages up to the clock tree took about
12 minutes. The clock route ran its three rounds, and the last repair pass of the second sizing round left 15
violations, so the stage stopped with "clock_route: violations left after the last repair pass" (the new
end check failing on a real case). Violations by pass (nets routed / violations):

===========  ==========================================================
Round        Passes
===========  ==========================================================
First route  30/6, 10/2, 3/3, 5/0, 1/0, 1/0
First size   26/4, 9/5, 8/2, 5/1, 3/2, 2/3
Second size  17/9, 7/13, 6/17, 6/8, 3/12, 3/15
===========  ==========================================================

Of the 15, four were shorts on met4 of tx_clk_trunk_2 against gate output nets in the turnaround sequencer
and one a short of tx_clk_branch_2 against tx_clk_tap_1; the other ten were spacing violations of a single
clock net against nothing but the blockages outside its pin windows, which exist for one pass only and are
no rule violation of the layout.

Commit f4ad3a1 leaves such blockage-only violations out (unless a lasting obstruction, a reserved met3
track, lies within 0.5 um), carries the nets that the 3 um rule deferred into the next pass, since the
router does not report a violation between two fixed wires, and allows ten repair passes. Passes with
these changes, run on r22's last database (scratch folder, 8 threads), went on as follows: 5 nets routed, 1
violation kept and 3 left out; 2 nets routed, 0 kept and 5 left out; then nothing to route. A pass of the
committed script on r22's seventh database, with one net named in the deferred list, took that net and its
partner and ended with 0 violations kept.

Release build r23
=================

r23 was ``make signoff FLOW_CORES=8`` on a fresh clone of commit f4ad3a1, started at 12:41. Its stages up
to the clock tree ended at 12:52, and its clock route stopped at 13:17 on the end check. The passes (nets
routed / violations kept / nets deferred) were:

===========  ==========================================================================
Round        Passes
===========  ==========================================================================
First route  30/4/3, 9/0/2, 2/2/1, 3/0/1, 1/0/1, 1/0/1, 1/0/1, 1/0/1, 1/0/1, 1/0/0
First size   788 cells resized; 31/3/4, 11/1/3, 6/0/1, 1/0/0, then none
Second size  705 cells resized; 21/6/2, 11/1/1, 2/1/0, then 1/1/0 seven times
===========  ==========================================================================

The last seven passes each routed the output net of one turnaround gate alone and left the same met3
spacing violation, at (2559.60, 700.93) um, against the blockages and a reserved met3 track within 0.5 um,
which the filter rightly kept: a wire on the reserved track would break that spacing. A pass routes a net
the same way from the same database, so repeating it could not help. Commit 4484411 gives the nets of the
last pass's violations pin windows of twice the reach (2.4 um); one such pass on r23's last database
routed the net with no violation.

Builds r24 and r25
==================

r24 was ``make signoff FLOW_CORES=8`` on a fresh clone of commit 4484411, in a build folder holding copies of
r23's stages up to the clock tree (content stamps matched; the stages before the clock route have the same
inputs in both commits). It was stopped by hand in its first repair pass, once r23's passes had shown a
second fault: the carried deferred net rx_clk_trunk_3 came after rx_clk_trunk_2 in name order in six
passes of the first round, and trunk_2, taken first each time, deferred it again. Commit 329affb takes the
carried nets first; the same pass on r23's fifth database of the first round took both nets with no
violation.

r25 was ``make signoff FLOW_CORES=8`` on a fresh clone of commit 329affb, with r23's stages up to the clock
tree copied in the same way, started at 13:21.

- Clock route, 13:21 to 13:36 (nets routed / violations kept / nets deferred; a pass that routes nothing
  ends a round):

  ===========  ==========================================================
  Round        Passes
  ===========  ==========================================================
  First route  30/4/3, 9/0/2, 4/0/0, 1/0/0, then none
  First size   863 cells resized (33 moved off the straps by up to 55.2 um); 26/0/2, 8/1/0, 3/0/0,
               then none
  Second size  700 cells resized (31 moved, up to 64.86 um); 18/3/2, 8/1/1, 2/0/0, 1/0/0, then none
  ===========  ==========================================================

  Every round ended clean, and no clock net above the leaves had wire below met4 beyond pin access. The
  latency at ss_100C_1v60 at the end of the stage (clock wires extracted, leaf nets estimated) read rx_clk
  2.072 to 2.587 ns, skew 0.514 ns; tx_clk 1.654 to 2.105 ns, 0.451 ns; ring_clk 0.913 to 1.130 ns, 0.218
  ns. This is the first build of the route-first flow whose clock route met both conditions for starting
  the signal route (skew of both clocks at ss at most about 0.55 ns, no wire off met4 and met5); rx_clk
  is 0.014 ns above the plan's aim of 0.50 ns.
- Global route: no overflow; the restore undid 0 changes after the first repair and 19 after the antenna
  repair; setup +3.198 ns and hold +0.062 ns after repair.
- Detailed route: 19,983, 9,911, 9,218, 1,464, 264, 72, 7, 7 and 0 violations, clean at the ninth
  iteration (13:38 to 13:50).
- First repair round (eco): 0 clock cells restored after repair. Its detailed route, which routes every
  wire but the frozen clock wires anew, fell to 3 violations by its 13th iteration and then stayed between
  3 and 14 up to its 53rd. At 14:35 a ``pkill`` meant for a scratch copy of the same round matched r25's
  process too and ended it, so r25 has no violation report and stopped in its first repair round.

A scratch copy of the first repair round on r20's routed database (6 threads) had shown the same course
before it was stopped: 20,241 violations at first, 3 by the 10th iteration, then 3 to 22 up to the 25th.
Diagnostic runs of the round (a scratch copy of the flow with ``-droute_end_iter 16 -drc_report_iter_step
4`` in route_detail, not committed) ran on r20's routed database (6 threads) and r25's (8 threads). Both
reached 3 violations, r25's at its 13th iteration and still at its 16th, and both reports name the same
nets at the same places, all on met1 against frozen clock tap nets:

==============================================  =====  ==========================================
Violation                                       Count  Where
==============================================  =====  ==========================================
Short, net3391 against rx_clk_tap_44_net        2      met1 at (2311.14, 730.01) um
Metal spacing, net3481 against rx_clk_tap_36    1      met1 at (2166.69, 762.92) um
==============================================  =====  ==========================================

The two signal nets carry the same names and places in both builds, although their clock routes differ,
so they come from the round's own repair, whose new cells were legalized beside the taps' frozen met1 pin
jogs. The met1 keep-outs of the clock route protect only the pins that existed then. The next step is to
keep new and moved cells of every repair round, and of the global-route stage, clear of the frozen met1
shapes by a blockage around them at each legalization, then a clean build. The diagnostic runs were stopped
once their reports were read.
