========================================================
 r28 to r30 Receive-path repair, leaf split, new layout
========================================================

This record covers the repair of five defects of the receive path, which changed the line format, the
acquisition rules and the RTL, the new layout that the change needed, and the flow changes made for it: a
clock buffer on each leaf net whose routed wire is too slow, and the SRAM address pins in the slew rounds.
r28 built the previous design (commit d5f0a1c) up to its route stage to try the leaf split on a routed
database. r29 is the build of the repaired design, and r30 the same flow run once from a fresh clone.

Receive-path defects
====================

Five defects were found by simulation at the ports of d5f0a1c at interleave depths 2, 4 and 8. Three lay
in the specified mechanism, so the specification (sections Line format and Frame aligner, commit 4fbab4d),
the reference model and the RTL changed together (commit da476ed). The top-level testbench gained one check
for each (commit e66775e), written from the specification by someone other than the RTL's author.

=====  ============================================  ====================================================
Item   Defect on d5f0a1c                             Change
=====  ============================================  ====================================================
1      A 16-bit burst over the WINDOW word hit two   Word 255's flag travels in WINDOW data bits 31 and 0
       copies of word 255's flag (bits 15 and 0),    (was 15 and 0). Any two copies of a flag now lie at
       so word 255 was inverted and every codeword   least 31 bits apart, so a burst of up to 31 bits
       of the frame's last group was uncorrectable.  reaches one copy (24 bits are needed at depth 8).
2      An exact FRAME_START word in lane 0's window  BLOCK_LOCK takes an exact FRAME_START only 23 words
       cycles captured acquisition for good.         after a header within one bit of WINDOW's. The word
                                                     23 before any window cycle is a payload word.
3      With every flag 0 the hunt settled one bit    The hunt counts only sync field 01. One bit late, a
       late and the lanes locked 9 to 13 frames      payload word with flag 0 reads 10.
       after a reset.
4      The hunt judged the word that the port        port_ready, cleared by the reset and set at the first
       register held at the first edge out of reset  edge out of it, holds the hunt for that edge.
       (sampled in reset).
5      The two words in the barrel at a return to    Both are judged at the loss, at the offsets and with
       HUNT were never judged.                       the counts that the hunt would give them.
=====  ============================================  ====================================================

Each item has a unit case in the aligner bench (tests/unit/rxfront) and a check in a top-level bench run:
item 1 in errors, item 2 and item 4 (func) in rxreset, item 3 in skew80, item 4 (capture) in ringreset and
item 5 in lockloss. The bench keeps its twelve runs. Each new check was run on d5f0a1c's RTL and failed
there, for example ``reset 1: STATUS reads 00000000 two frames after rx left reset, LOCK0 and LOCK1 must be
set`` (item 3) and ``frame lock lost at word 223: frame 49 not sent`` (item 5). The unit cases were also run
on five copies of the new RTL with one item undone each, and each failed on the copy with its item undone.
Item 4's case (a) at the top level fails on d5f0a1c partly through the old hunt rule, since the boundary
word there is the WINDOW word; its case (b) fails on item 4 alone.

Synthesis of the new RTL (``make synth``, helper clone, 4 threads): each aligner gained 24 flip-flops (23
for the WINDOW history, one for port_ready), 1,469 to 1,603 cells in lane 0 and 1,440 to 1,616 in lane 1;
the whole design went from 33,325 to 33,967 cells.

CI on commit 2a9dc4b (.ci/run on a fresh clone, empty HOME, FLOW_CORES=3 beside two flow runs, 05:29 to
06:05): ``test: every stage passed``; bench 17 of 17 items, coverage 3 of 3, mutants open at 25 of 30 with
the same five survivors as before (numbered 1, 4, 8, 11 and 17 in this draw) and control 19 of 20.

The leaf split
==============

r27 failed the sign-off's clock-pin slew (342 ps at tt against 150, 664 of 5,271 pins), because the leaf
cells keep the sizes that the tree chose on the placement estimate of the leaf nets, and their input wires
are frozen, so they cannot be resized. split_slow_leaves (flow/eco_common.tcl) puts a clkbuf_16 beside the
leaf cell of each leaf net whose worst clock pin is over 0.22 ns at ss_100C_1v60, and moves the net's loads
to it. The limit comes from 150 ps at tt_025C_1v80: for the same load, the Liberty tables give a clock
buffer 1.48 to 1.63 times the output slew at ss that they give at tt. The first repair round and both slew
rounds run it. The buffers are dont_touch like the other clock cells, and a net into one of them counts as a
leaf, so the frozen nets above the leaves keep their wires and cells.

r28 (``make signoff FLOW_CORES=8`` on a fresh clone of d5f0a1c, started 03:40) was stopped after its route
stage at 05:38, to free the machine, once its routed database was written (0 violations after the 8th
stubborn-tiles iteration). A copy of its build folder then ran the first repair round of main (flow/eco.tcl,
6 threads). The first try stopped at once on ``ODB-0372 Attempt to disconnect iterm ... of dont_touch net
ring_clk_leaf_18_net``: the tree stage makes every clock net dont_touch. Commit 710e18c opens the leaf nets
for the split and closes them again with the new nets and buffers. The second try split 122 leaf nets
(FLW-0806) and routed clean.

A probe (not committed) read the register clock pins at ss on the databases and extractions of the copy.
The table below gives, for each database of the copy, the register clock pins (5,271) over 0.22 ns and the
worst of them, at ss on that database's own extraction.

=====================================  ===============  ===============  ==============================
Database of the copy                   Pins over 0.22   Worst (ns)       Leaf nets split in the round
=====================================  ===============  ===============  ==============================
r28 route stage (8_2_route)            1,115            0.563            n/a
first repair round (8_3_eco)           46               0.253            122 (limit 0.22 ns)
slew round on 8_3_eco (8_6_eco_slew)   0                0.185            85 (limit 0.185 ns)
=====================================  ===============  ===============  ==============================

The 46 pins after the first round all hang on leaves that were under 0.22 ns before the round and were
rerouted by it; the other 619 pins over 0.185 ns hang on 86 leaves. The slew round ran on the first round's
database directly, without the two rounds between them in the flow. Its first try stopped on ``ODB-0370
Attempt to disconnect term A of dont_touch instance leaf_split_114``: a net into a split buffer counts as a
leaf and was split again. Commit 99c618f leaves such nets alone. The figures of the flow after that round
(its own extraction): setup +1.400 ns, hold -0.070 ns (+1.694 and -0.001 after the first round), rx_clk
skew 0.964 ns and tx_clk 0.981 ns at ss (0.815 and 0.923 ns on r28's routed database). No later round repairs
hold, so commit 6e2b615 gives the first round the same limit of 0.185 ns, 0.035 ns below the derived 0.22 ns
for the change that its own reroute makes to the other leaf wires, and the hold rounds after it see the new
clock arrivals. The slew rounds keep the split for what is still over, and the hold that a split there moves
is not repaired. The copy with 6e2b615's first round was not run.

The slew round's copy also took the SRAM address and mask pins. Its list of pins over their limits (517
lines, 21 signal nets) held no SRAM pin, so this path of the change was not exercised.

r29
===

r29 is ``make signoff FLOW_CORES=8`` on a fresh clone of main, started at 04:24 on commit fcb85f2. It
stopped in the tree stage:

::

   [WARNING DPL-0004] Placed in rows check failed (2).
    rx_clk_branch_42
    rx_clk_tap_19
   [ERROR DPL-0033] detailed placement checks failed.

The tree stage moves clock cells along their row off the met4 straps (FLW-0608: 228 cells, by up to
104.42 um in this netlist) and did not check the row's ends, so two cells left every row. Commit 2a9dc4b
keeps each move within the row, and r29 went on from the tree stage in the same clone at 05:12 (the stages
before it were unchanged by content). The tree stage then moved the 228 cells by up to 50.14 um. Commit
710e18c, pulled into the clone while its clock route ran, changes only files that the repair rounds read.

The clock route ended with every clock net above the leaves on met4 and met5 beyond pin access (FLW-0654,
0 nets) and, after sizing on its own extraction, rx_clk 2.061 to 2.484 ns (skew 0.424 ns) and tx_clk 1.740
to 2.051 ns (skew 0.311 ns) at ss with the leaf nets estimated (r25: 0.514 and 0.451 ns). The global route
had no overflow. The detailed route of the route stage (``detailed_route -droute_end_iter 64``, 8 threads)
went from 20,684 violations after the first iteration to 11 after the 13th, and then held 4 met1 shorts
(now and then 5 to 7, one of them a met1 spacing) from the 14th iteration to the 60th and on, at 1 to 8
minutes an iteration on a machine shared with the copies above and a CI run. The stage writes its
database whatever the router leaves. Its DRC report lists the four:

::

   violation type: Short
           srcs: net:u_encoder0/net2748 net:tx_clk_trunk_3_net
           bbox = (3164.0400, 651.5400) - (3164.1800, 651.6800) on Layer met1
   violation type: Short
           srcs: net:u_encoder0/_0353_ net:tx_clk_trunk_3_net
           bbox = (3163.1200, 651.5400) - (3163.2600, 651.6800) on Layer met1

(two of each). The cell u_encoder0/_2092_ (nand2_1, pins A and B on those nets) stands between the tap
tx_clk_tap_14 and its antenna diode ANTENNA_clock_repair_2_1_4, which the clock route placed in its second
pass, and the frozen met1 wire of tx_clk_trunk_3_net from the diode to the tap's pin runs over its pins.
The first repair round locks every cell that it does not change, so it would have kept the cell there.
Commit 0a012db takes every placed cell that a frozen met1 shape overlaps out of the round's snapshot, so
that its legalization, which keeps cells off those shapes, moves it (FLW-0807). On r29's routed database
it freed two cells, u_encoder0/_2092_ and u_decoder1/u_bm/_5552_. Why the clock route's pin windows did
not keep the diode's wire off the cell's pins was not found.

The first repair round of r29 started at 07:49 with the flow of 6e2b615 and was stopped at 07:54, and
started again in the same clone with 0a012db (the stages before it unchanged by content).

The first repair round (FLW-0807: 2 cells freed; FLW-0806: 238 leaf nets split at 0.185 ns) routed clean
(20,775 violations after the first iteration, 0 after the 19th) and its antenna passes routed clean; the
flow's figures on its own extraction: setup +1.709 ns, hold +0.024 ns, rx_clk skew 0.884 ns and tx_clk
0.799 ns at ss (the frozen clock wires now carry the signals routed beside them). The second round
(eco_fix) routed clean too: setup +1.805 ns, hold +0.052 ns, skew 0.889 and 0.790 ns. r29 was in its third
round (eco_hold) at 09:15 when the machine's work stopped. Its clone and build folder were kept, and the
next session went on in the same clone from eco_hold, at commit 5da262a, whose flow files equal 0a012db's
(``make signoff FLOW_CORES=7``, 10:40; the stages before eco_hold read "inputs unchanged").

=====================  =========  =========  ============  ============  ===================================
Round                  Setup      Hold       rx_clk skew   tx_clk skew   Changes
=====================  =========  =========  ============  ============  ===================================
eco (first)            +1.709     +0.024     0.884         0.799         238 leaves split, 2 cells freed
eco_fix                +1.805     +0.052     0.889         0.790
eco_hold               +1.817     +0.090     0.878         0.807
eco_slew               +1.813     +0.001     0.912         0.804         25 nets repaired, 9 leaves split
eco_slew2              +1.750     +0.001     0.937         0.804         1 leaf split
=====================  =========  =========  ============  ============  ===================================

The figures are the flow's, in ns at ss (setup, skew) and ff (hold), on each round's own extraction. Every
round's detailed route and antenna passes ended with 0 violations. The final stage found the 15,453 clock
wire shapes above the leaves unchanged from the clock route (FLW-0901: 0 of 426 nets changed). The slew
rounds split 10 more leaves, and no round after them repairs hold: the flow's hold fell from +0.090 to
+0.001 ns there, as the r28 copy had shown (-0.070 ns there). Both slew rounds logged ``FLW-0845 Pin
bcu_data[2] not found`` and the same for bcu_data[5]: they looked up every name in the violator list as a
cell pin, so the two output ports, over their slew limit since the first round, were never repaired.

Sign-off of r29
===============

``signoff run signoff/rptr.toml --record`` on r29 (7 jobs, 29 minutes) read SIGNOFF FAIL: 23 checks
passed, clocks and faults failed, and mutants, routing, drc, electrical and rebuilt were open. The
excerpts are in runs/r29_report_excerpts.txt.

- setup +2.646 ns (func, ss), hold +0.001 ns (func, ff; +0.059 at tt, +0.260 at ss); 24,809 endpoints
  timed. LVS, equivalence, antennas, IR drop (12.8 mV, 0.71%), crossings, gate-level simulation, the bench
  (17 of 17) and coverage passed.
- clocks: every item passed, clock-pin slew 119.7 ps at tt against 150 (r27: 342 ps); the check failed only
  because the pending row for the clock-pin slew was still there, and that row is removed.
- electrical: bcu_data[2] 2.237 ns and bcu_data[5] 1.837 ns at ss against 1.5 ns (see above). r27's SRAM
  address pin at 1.8 ns is gone. The slew rounds take block ports since this record (flow/eco_slew.tcl).
- routing and drc: two met3 spacing violations (m3.2), net3824 against u_turnaround/g_entry[1].gated_clk
  at (2587.48, 671.16) um and u_turnaround/g_entry[25].held[4] against u_turnaround/g_entry[31]
  .gated_clk_copy1 at (2632.33, 696.32) um, both beside a clock gate's output net. The flow's router
  reported 0 violations at the end of eco_slew2, and the final stage after it added only fillers; the
  cause was not found. r27's 874 met3 min-area areas are gone.
- faults: the planted polarity fault ran ``make skew-report`` as its clean command, which fails while the
  skew misses its limit (rx_clk 0.619 ns at ss on placement estimates). Since this record the fault runs
  ``make skew-polarity``, the polarity part alone; ``signoff run --only faults`` on r29's database with
  that change is reported below.
- mutants 25 of 30 (control 19 of 20) and rebuilt (release 1.1's views) as before.

Two fixes after the sign-off were run on r29's databases, in copies:

- ``signoff run signoff/rptr.toml --only faults`` in r29's clone at commit da97bed (the polarity fault runs
  ``make skew-polarity``), on r29's final database: faults 7 of 7 passed (588 s), SIGNOFF PARTIAL as
  --only gives.
- Probe p1: a fresh clone of commit c9fbfa4 (the slew rounds take block ports) with a copy of r29's build
  folder, ``make eco-slew FLOW_CORES=7``, so that only the first slew round ran again, on r29's eco_hold
  database. It found 27 nets over their limits (25 in r29's round, the two ports added), and repair
  inserted 98 buffers on 27 nets (72 on 25 in r29). It routed clean (0 violations), and its report after
  the round lists no pin over its slew or capacitance limit at ss (r29's round left bcu_data[2] at 2.24 ns
  and bcu_data[5] at 1.84 ns); flow figures: setup +1.786 ns, hold +0.002 ns, rx_clk skew 0.917 ns,
  tx_clk 0.804 ns. The second slew round, the final stage and the sign-off were not run on it.

The project's reports on the same build: the rules report passed tracks (0 met3 shapes on the 165 reserved
tracks), padding, signal layers and utilization (47.85%), and failed clock_layers: 198 segments (1,679.4
um) of the 674 clock nets above the leaf level leave met4 and met5 beyond pin access. The 674 are the 426
frozen nets and the 248 nets from a leaf cell to its split buffer, such as rx_clk_leaf_611_net (leaf cell
rx_clk_leaf_611, one load, leaf_split_1). By the specification's definition (section Reserved tracks and padding) a
net that clocks no register directly is above the leaf level, so the split made those short nets subject
to the clock-layer rule, and the repair rounds route them with the signals on met1 to met3. A query on
r29's final database (not committed) put the split buffers 1.8 to 38.6 um from their leaf cells, median
8.7 um (Manhattan distance between the cells' origins), and 65 of 248 within 5 um: the round places each
buffer on its leaf cell, and the legalization moves it off. The skew
report passed polarity and tt and ff, and failed ss: rx_clk 0.937 ns, tx_clk 0.804 ns against 0.6. The
reset check, the reset check on the final netlist, the scan flush (8 chains) and the timing-model check
(881 figures a corner, 0 misses) passed.

Pictures: runs/images/r29_routed.png (the final database) and r29_rx_clk_tree.png, r29_tx_clk_tree.png
and r29_ring_clk_tree.png (clock latency at ss on the sign-off's parasitics).

r30
===

r30 is ``make signoff FLOW_CORES=8`` on a fresh clone of commit 5da262a, started at 10:28 and run in one
go beside r29's last rounds (sign-off ended about 15:30). Its flow equals the one that r29's repair rounds
used; r29's clock route had run at 2a9dc4b with an older flow/eco_common.tcl, and r29's last rounds ran
with 7 threads, so the two differ from the clock route on. The clock route reached rx_clk 0.427 ns and
tx_clk 0.326 ns of skew at ss on its own extraction, the route stage ended with 0 violations, the first
repair round freed 1 cell under a frozen met1 shape and split 218 leaves, and the slew rounds split 13
more. Flow figures after the last slew round: setup +1.736 ns, hold +0.060 ns, skew 0.860 and 0.753 ns.

Its sign-off read SIGNOFF FAIL with the same checks as r29's (23 passed; clocks and faults failed, for
the same two reasons; mutants, routing, drc, electrical and rebuilt open): setup +2.820 ns, hold +0.060
ns, clock-pin slew 121.0 ps at tt, IR drop 0.71%. Electrical: bcu_data[2] 3.743 ns and bcu_data[5]
3.139 ns at ss (over 1.5 ns at tt and ff too). Routing and drc: one met3 spacing violation (m3.2),
net4273 against the frozen clock net rx_clk_branch_41_net at (1290.97, 641.24) um, which the flow's
router had not reported either. The rules report failed clock_layers with 192 segments (1,639 um) on 657
nets above the leaf level, rx_clk_root_net among the first named; the skew report failed ss with rx_clk
0.860 ns and tx_clk 0.753 ns. The reset check, the reset check on the final netlist, the scan flush and
the timing-model check passed. Its lines are at the end of runs/r29_report_excerpts.txt. No picture of
r30 was committed; r29's stand for the new RTL.
