================
Butuan-RPTR runs
================

Every run that decided something is listed below, with a record of its own. Timing is at ss_100C_1v60 with
5% OCV and 0.4 ns setup uncertainty unless a record says otherwise. Hold is at ff_n40C_1v95. Figures that
rest on the typical-only SRAM Liberty are estimates.

=====  ==========  ========  ===========================  ========  ========  ========  ========  ======  ============
Run    Commit      Depth     Stage reached                WNS (ns)  TNS (ns)  Hold      Overflow  DRC     Area (um2)
=====  ==========  ========  ===========================  ========  ========  ========  ========  ======  ============
r01    435d941     2, 4, 8   synthesis                    n/a       n/a       n/a       n/a       n/a     278,376 (D4)
r02    435d941     4         detailed placement           +3.388    0.000     ideal     0         n/a     1,458,588
r03    514313d     4         detailed route, GDS          +2.065    0.000     +0.011    0         0       1,531,365
r04    f48ce43     4         repair round, sign-off       +2.307    0.000     -0.010    0         627     1,518,105
r05    e7212db     4         repair rounds, sign-off      +2.659    0.000     +0.097    0         0       1,523,529
r06    879d641     4         detailed route (stopped)     as r05    as r05    as r05    0         0       as r05
r07    b100a2f     4         detailed route (stopped)     -2.887    -9.838    +0.041    0         0       n/a
r08    e193c63     4         repair rounds, sign-off      +1.831    0.000     +0.078    0         0       1,518,495
r09    b3d8ca4     4         global route (stopped)       n/a       n/a       n/a       33        n/a     n/a
r10    4ac5b31     4         first repair round, stopped  n/a       n/a       n/a       0         n/a     n/a
r11    884df4d     4         slew round, sign-off         +2.256    0.000     +0.091    0         0       1,516,249
r12    dc5e59c     4         two slew rounds, sign-off    +2.273    0.000     +0.090    0         0       1,516,546
r13    dc5e59c     4         clean clone, sign-off        +2.273    0.000     +0.090    0         0       1,516,546
r14    1fea68e     4         tree trials, global route    n/a       n/a       n/a       0         n/a     n/a
r15    1fea68e     4         clean clone, sign-off        +2.242    0.000     +0.099    0         0       1,516,220
r16    a2070be     4         clock route trials           n/a       n/a       n/a       0         n/a     n/a
r17    a230f92     4         clock route (stopped)        n/a       n/a       n/a       n/a       n/a     n/a
r17b   a0e800c     4         detailed route (stopped)     n/a       n/a       n/a       0         n/a     n/a
r18    a0e800c     4         detailed route (stopped)     n/a       n/a       n/a       0         n/a     n/a
r19    69fd616     4         detailed route (stopped)     n/a       n/a       n/a       0         n/a     n/a
r20    87e1a53     4         detailed route (trial)       n/a       n/a       n/a       0         n/a     n/a
r21    87e1a53     4         clock route (stopped)        n/a       n/a       n/a       n/a       n/a     n/a
r22    dd0d87f     4         clock route (end check)      n/a       n/a       n/a       n/a       n/a     n/a
r23    f4ad3a1     4         clock route (end check)      n/a       n/a       n/a       n/a       n/a     n/a
r24    4484411     4         clock route (stopped)        n/a       n/a       n/a       n/a       n/a     n/a
r25    329affb     4         repair round (stopped)       n/a       n/a       n/a       0         n/a     n/a
r26    3a5509d     4         global route (stopped)       n/a       n/a       n/a       n/a       n/a     n/a
r27    bf323c9     4         clean clone, sign-off        +2.799    0.000     +0.084    0         874     1,508,596
r27s   bf323c9     4         detailed route (trial)       n/a       n/a       n/a       0         n/a     n/a
r28    d5f0a1c     4         detailed route (stopped)     n/a       n/a       n/a       0         n/a     n/a
r29    0a012db     4         repair rounds, sign-off      +2.646    0.000     +0.001    0         2       1,519,150
r30    5da262a     4         clean clone, sign-off        +2.820    0.000     +0.060    0         1       1,518,860
r32    50c40f5     4         repair rounds, sign-off      +2.023    0.000     +0.087    0         0       1,578,260
r33    e810c6e     4         floorplan trials             -2.479    -11.595   ideal     n/a       n/a     1,437,368
r34    fa4e80d     4         final stage, no sign-off     n/a       n/a       n/a       0         n/a     n/a
r35    ccfcba2     4         fix, sign-off                +2.097    0.000     +0.065    0         0       1,578,728
r36    fa4c8a7     4         clean clone, sign-off        +1.502    0.000     +0.031    0         0       1,577,401
=====  ==========  ========  ===========================  ========  ========  ========  ========  ======  ============

Area is the standard-cell area after synthesis for r01, and all instance area (cells, taps, macros) at the
first floorplan for r02. The records are:

- r01_trial_synthesis.rst: cell counts at interleave depths 2, 4 and 8 and the depth chosen.
- r02_first_placement.rst: the first floorplan and placement on the designed floorplan.
- r03_clock_tree_and_routing.rst: the designed clock tree, routing, GDS and the first sign-off of the layout.
- r04_layers_and_first_full_signoff.rst: signals kept off met5, the scan_out fix, the first repair round and
  the first full sign-off run.
- r05_repair_rounds.rst: two more repair rounds that reroute only what changed, and the second full run.
- r06_reproduction.rst: a clean checkout of the r05 flow, equal to r05 byte for byte through detailed routing.
- r07_clock_trees.rst: clock trees of one depth, sized for equal arrival, up to detailed routing.
- r08_release_build.rst: the release build from a clean clone, its sign-off and own reports.
- r09_wire_length_split.rst: splitting every net over 350 um, stopped by overflow at global route.
- r10_incremental_reroute.rst: antenna passes on a met4 grid, stopped by a crash of the incremental router.
- r11_plain_reroute.rst: plain reroutes, lifted trunk guides and the slew round, with its sign-off.
- r12_release_build.rst: r11 continued with two slew rounds, the release build, its sign-off and own
  reports (rules report in r12_rules_report.txt).
- r13_clean_clone.rst: make signoff on a fresh clone of commit 46d0d37, which reproduced r12's figures.
- r14_clock_tree_trials.rst: trials of the release 1.1 clock tree on one placement, at the tree stage and
  at global route, one of them through the first repair round, and the check of the repair rounds' shared
  code.
- r15_release_build.rst: make signoff on a fresh clone of commit 1fea68e, the build of release 1.1, with
  its release run and rules report (r15_rules_report.txt).
- r16_clock_route_trials.rst: trials of the route-first clock plan on the placement of r15, from the clock
  route alone to the signal route around the frozen clock wires.
- r18_release_attempts.rst: make signoff on fresh clones of commits a230f92 (r17) and a0e800c (r18), the
  release builds of release 1.2, and r17b, a check of the later stages that reused r17's stages up to the
  clock tree. None reached the repair rounds.
- r19_clock_route_repair.rst: the repaired clock-route passes of commit 69fd616 on the tree stage of r18,
  followed by the global and detailed route, which did not converge.
- r20_frozen_clock_cells.rst: why r19 stalled (clock gates moved off their frozen wires by the global-route
  stage's repair, clock wires at the SRAM pin rows), trial r20 of the fix, whose signal route converged,
  the release builds r21 (stopped by hand) and r22 (stopped by its clock route's end check) of release 1.2,
  scratch passes on r22, the release builds r23 (stopped by the end check), r24 (stopped by hand) and r25
  (clock and signal routes clean, first repair round stalled and stopped), and diagnostic copies of that
  round. r20, r24 and r25 reused earlier builds' stages up to the clock tree.
- r26_release_build.rst: why r25's first repair round stalled (legalization moved unchanged cells under
  the met1 jogs of frozen clock wires) and its fix, a copy of the round with the fix, the check of the
  clock route's violation filter, the release build r26 (stopped at the global route by clock gates that
  the antenna repair had moved), trial r27s (free met4 tracks beside the clock wires), the release build
  r27, the first build of the route-first flow to reach sign-off (SIGNOFF FAIL), the causes of its misses
  and the fixes made after it (report lines in r27_report_excerpts.txt).
- r29_release_build.rst: the repair of five receive-path defects (line format, acquisition rules, RTL and
  tests), the leaf split and the SRAM address pins in the repair rounds, tried on r28's routed database
  (the old design, stopped after its route stage), and r29, the first build of the new RTL, resumed in its
  clone after fixes in its tree stage and first repair round, and its sign-off (SIGNOFF FAIL; report lines
  in r29_report_excerpts.txt), and r30, the same flow run once from a fresh clone (SIGNOFF FAIL).
- r32_marker_hunt.rst: the frame aligner's hunt changed to a search for the frame marker at every offset,
  its tests, and r32, the build of that RTL (a fresh clone of 4b8c668, resumed in the same clone at e810c6e
  and at 50c40f5), its first sign-off (r32a), the SRAM output fix of the slew rounds and the sign-off after
  it (r32b; SIGNOFF FAIL; report lines in r32_report_excerpts.txt).
- r33_die_area_trials.rst: the die of the marker hunt against its goal: synthesis mappings and a smaller
  marker search, at the floorplan, and the smallest mapping at detailed placement.
- r34_frozen_clock_patches.rst: a met3 short and a met3 spacing violation against frozen clock nets in a
  clean build of fa4e80d made elsewhere; the frozen wires' missing patches as their cause; r34, the clean
  build of fa4e80d on this machine, and r35, the build of the fix from r34's tree stage on, whose first
  sign-off (r35a) failed antenna on one net and whose second (r35b, after the slew rounds' 70 um split)
  failed no check (report lines in r35_report_excerpts.txt).
- r36_strap_moves.rst: clock cells moved about 550 um across an SRAM in a clean build of 3204794 made
  elsewhere, and a rules report that did not read the router's patches; the bounded moves off the straps,
  the patches in the rules report and their planted cases; r36, the clean build of the fix from an empty
  folder (SIGNOFF OPEN, no check failed; report lines in r36_report_excerpts.txt).

From r03 on, the area is all instance area over the core after routing (from r04 on, the sign-off's cell and macro
area), and WNS, hold and DRC are sign-off's. r07 stopped before any repair round, so its WNS and hold are the
flow's own, on the routed database extracted with the kit's max and min RC rules. r32's row is r32b's
sign-off, and r35's r35b's. r33's WNS and TNS are trial s2's at detailed placement with ideal clocks, and its area the
smallest instance area at the floorplan (trial s4). The figures of the last
full run stand in runs/signoff.csv, written by ``signoff run --record``.
