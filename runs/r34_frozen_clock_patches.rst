==========================================
 r34, r35 Frozen clock wires and patches
==========================================

This record covers a routing short and a spacing violation against frozen clock wires in a clean build of
commit fa4e80d made on other machines, their cause, the fix, and r34 and r35, the clean builds of the flow
before and after it on this machine.

Defect
======

``make signoff`` on a clean checkout of fa4e80d, run elsewhere, failed four checks on items that
signoff/pending did not list:

.. code-block:: text

   rptr:routing:rules/Metal_Spacing/met3: 1 in build/signoff/rptr/routing/violations.txt: net4751 and tx_clk_tap_5_net at 2615.770 680.000 um
   rptr:routing:rules/Short/met3: 1 in build/signoff/rptr/routing/violations.txt: net4789 and u_turnaround/g_entry[8].gated_clk at 2554.260 696.320 um
   rptr:routing:shorts: 1 shorts: net4789 to u_turnaround/g_entry[8].gated_clk on met3 at 2554.260 696.320 um
   rptr:lvs:shorts: 1 shorts: u_turnaround/g_entry[8].gated_clk [u_turnaround/g_entry[8].u_gate/u_cell/GCLK (2587.50, 667.76)] with net4789 [place4770/A (2754.94, 670.48)]
   rptr:drc:rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (2615.77, 679.89) in rptr

Both are on met3, between a signal net and a clock net above the leaves, whose wires the clock-route stage
fixes for every later router pass. r30's sign-off had found one more of the kind (record r29: m3.2,
net4273 against rx_clk_branch_41_net, which the flow's router had not reported either).

Cause
=====

For each router pass after the clock route, ``freeze_nets`` (flow/clock_freeze.tcl) detaches the wire of
every clock net above the leaves and puts copies of its shapes in a special wire, which the router treats
as fixed. It took the shapes from odb's path walk, which returns the segments and vias of a wire but not
its RECT entries: the router's patches, which fill the landings of the via stacks (r35b's final database:
961 on met3, 34 on met4 and 116 on met5 among the clock nets above the leaves). The
router therefore saw each frozen net without its patches and could lay another net on or beside one
without a violation in its report; the restored wire has its patches again, and so does the GDS.

- A wire built by odb's encoder with one patch after a segment: the path walk returned the segment alone,
  and odb's wire code held the patch as a RECT entry with four offsets from the point before it. A second
  wire with patches after a segment, after a via and after a junction: ``wire_patches`` gave the rectangles
  that write_def prints for them.
- r34's route stage (below): ``make patch-clearance`` on its database found two signal wires 0.200 um from
  met3 patches of clock nets (m3.2 asks 0.3 um), which the router's report did not list:

  .. code-block:: text

     patch decoded_lane0_data\[3\] beside rx_clk_trunk_4_net on met3, gap 0.200 um (spacing 0.300), clock shape (1849.780, 215.410) - (1850.350, 215.710) um
     patch net4997 beside u_decoder1/u_chien/search_clk_copy1 on met3, gap 0.200 um (spacing 0.300), clock shape (2293.100, 84.850) - (2293.670, 85.150) um

  The router's report of that stage held only the four met1 shorts against rx_clk_trunk_7_net near
  (2377.9, 126.3) um that r29 and r32 had there too and that the first repair round mends.

The reported layout itself was not at hand, so that its two violations touch patches is inferred from
their layer and nets and from the two above, not seen.

Fix
===

=====================  =====================================================================================
Commit                 Change
=====================  =====================================================================================
d32c3a9                ``wire_patches`` reads each RECT entry of a wire from odb's wire code, at the point and
                       layer before it (found by walking back as odb's decoder does), and ``freeze_nets``
                       adds those rectangles to the special wire.
ace27fd                The specification says so (Clocks).
46c6a99                ``make patch-clearance`` (scripts/patch_clearance.tcl), a diagnostic, not part of the
                       sign-off: every shape of another net closer than the layer's LEF spacing to a patch
                       of a clock net above the leaves, or, for a net that is not such a clock net, to any of
                       its shapes. It failed on r34's route database (4 pairs, above) and passed on later ones.
ccfcba2                The slew rounds split the nets that they take into runs of at most 70 um, not 200 um
                       (see r35a).
=====================  =====================================================================================

r34: the flow before the fix
============================

r34 is ``make cts FLOW_CORES=8`` and then ``make final FLOW_CORES=8`` on a fresh clone of fa4e80d with an
empty build folder, started at 03:57 (tree stage done at 04:10, final at 06:36). It did not give the reported
layout. Its placement matches by name (net4789 runs to place4770/A, with place4770 at (2753.56, 669.12) um),
but u_turnaround/g_entry[8].gated_clk spans x = 2571.9 to 2607.7 um and does not reach the reported short at x
= 2554.26 um. Its clock route has 17,726 shapes above the leaves, as r32's had, and the clock-route stage run
again from r34's tree database (r34rep, same clone and flow, 8 threads) wrote a database equal to r34's byte
for byte. This machine thus repeats the clock route, and the reported build's differs from it; why was not
found.

``make patch-clearance`` on each of r34's stage databases: route 4 pairs (2 beside patches, above);
first, second and third repair rounds, both slew rounds and the final database none. The rounds rerouted
those two nets, so r34's own layout ended without such a pair. r34's sign-off was not run.

r35: the flow with the fix
==========================

r35 is ``make signoff FLOW_CORES=8`` on a fresh clone of ace27fd. Its build folder started as a copy of
r34's up to the tree stage (the stages before the clock route hash no file that the fix changed; each
reported "inputs unchanged"). Clock route 04:11 to 04:35, route 05:23, final 06:46, sign-off to 07:12.

- The clock route went as r34's up to the third repair pass after its first sizing round, where it found a
  met4 short between u_turnaround/g_entry[2].gated_clk_copy1 and g_entry[6].gated_clk_copy1 that r34's same
  pass did not report; the next pass mended it. 17,612 shapes above the leaves.
- Route: the same four met1 shorts against rx_clk_trunk_7_net as r34; patch-clearance found those two
  nets and none beside a patch. Every later round ended with 0 violations in the router's report, and
  patch-clearance passed on the three repair rounds' databases, on r35a's first slew round's and on the
  final databases of r35a and r35b (it was not run on the others). FLW-0901: 0 of 453 nets changed since
  the clock route.

Sign-off r35a
-------------

SIGNOFF FAIL: 26 passed; failed: antenna; open: mutants, rebuilt, goals. Routing (6 of 6), DRC (3 of 3)
and LVS (10 of 10) passed. Antenna:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net5398 on met1 at u_reframe/u_sram_lane0/write_data_q[4]$_DFF_P_/D (ratio 599.75, at most 400.00)

net5398 ran 187 um from wire5407, a buf_8 that the first slew round's repair had put on a long net, to that
flop, in seven met1 runs of about 175 um in all. The second slew round took it as a net over the antenna
ratio, but repair did not split it (187 um, under the wire-length limit of 200 um) and the driver was a buf_8
already; its three antenna passes then added three diodes beside the flop, which the router joined through
met2, so none stood on the gate's met1 island. Commit ccfcba2 sets the limit to 70 um: a run all on met1 has
0.7 um2 of side a micron (0.35 um thick), and the library's smallest gate area, 0.126 um2, allows 72 um at
met1's ratio of 400. Only the rounds' target nets are open to that repair.

Sign-off r35b
-------------

The clone, fast-forwarded to ccfcba2, ran ``make signoff FLOW_CORES=8`` again from the first slew round
(every earlier stage "inputs unchanged"). The first slew round found 10 long wires and put 92 buffers on
them (r35a: 30), and its antenna passes ended after the second with 0 violating pins.

Its second slew round took one net over a limit, put 7 buffers on it and resized one driver. Every round ended
with 0 violations in the router's report, patch-clearance passed on the final database, and FLW-0901 read 0 of
453 nets changed since the clock route (17,612 shapes). The sign-off read SIGNOFF OPEN (not signed off): 27
passed; open: mutants, rebuilt, goals. No check failed.

=====================================  ==============================================================
Item                                   r35b
=====================================  ==============================================================
Setup at ss                            +2.097 ns (func), +5.290 ns (shift)
Hold at ff                             +0.065 ns (both modes)
Clock-pin slew at tt                   120.8 ps (clocks 22 of 22)
Routing, DRC, LVS                      6 of 6, 3 of 3 (density not checked), 10 of 10 (SRAMs as black
                                       boxes)
Antennas                               1 of 1
Slew and capacitance                   19 of 19
IR drop, power                         0.72% (13.0 mV), 95.7 mW at tt on the workload
Bench, coverage, gate-level, faults    17 of 17, 3 of 3, 24 of 24, 7 of 7
Die                                    3,442,614 um2 against at most 3,350,000 (open)
Mutants                                25 of 30, control 19 of 20, the same survivors (open)
Rebuilt                                release 1.1's views committed (open)
=====================================  ==============================================================

The project's own reports on the same build (``make signoff``): reserved tracks, padding, signal layers
and utilization (48.32%) pass, clock layers fail with 218 segments (1,765.1 um) of clock nets above the
leaves off met4 and met5 beyond pin access (r32: 225); the skew report reads rx_clk 1.022, 0.570 and
0.368 ns at ss, tt and ff, tx_clk 0.741, 0.418 and 0.276 ns, limit 0.6 ns, so 4 of 6 pass (r32: 3), and
polarity passes on all three clocks; the reset checks on the RTL and on the final netlist, the scan flush
of all eight chains and the timing-model check pass. The report lines are in r35_report_excerpts.txt and
the layout picture is images/r35_routed.png (the final database, the flow's picture script at 2400 px,
reduced to 1800 px and 64 colours).

Not run
=======

- The reported build's own databases were not at hand; its violations were not seen on this machine.
- r34's sign-off, and a sign-off of any build with the fix but not ccfcba2 other than r35a.
- The release run (``--release``), density fill, ATPG.
