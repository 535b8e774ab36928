==================================================
r04 Routing layers, repair round and full sign-off
==================================================

The RTL is that of commit 7c74c3b, synthesized again because the r03 netlist predated the framer's restart
fix (gate simulation of the abandon run failed on it). The flow took the fixes below from the scan stage
on, and ``signoff run signoff/rptr.toml`` then ran in full, with every check, for the first time. The
scripts are those of commit f48ce43, except that r04's repair round still extracted the design before
writing its database (see Sign-off below); the route stage ran with its two global passes written inline,
which f48ce43 moved unchanged into flow/guides.tcl.

Scan ports
==========

Each scan_out port kept its RTL tie net after the chains were stitched, and the netlist writer joined that
net to the port as a second driver (structure failed on all eight ports in r03). The stitching now removes
the unloaded tie buffer, the tie cell and the old net. Structure passes, and the scan flush simulation
passes on all eight chains (781 flops on each rx_clk chain, 579 on each tx_clk chain, 193 on ring_clk).

Clock tree
==========

Gates with more than four registers now get a tool-built tree, because eight flops on one sdlclkp_4 gave
174 ps of clock-pin slew at tt. Leaf clusters are limited to 12 sinks within 40 um, since clusters of 20 to
25 on a clkbuf_8 gave 167 ps. The flow's log reads::

   [INFO FLW-0605] 3 clock gates drive their registers directly.
   [INFO FLW-0603] rx_clk latency after balancing: 3.468 to 4.271 ns.
   [INFO FLW-0603] tx_clk latency after balancing: 4.089 to 5.126 ns.
   [INFO FLW-0604] 578 clock delay buffers inserted.

Routing layers
==============

A probe on the r03 database showed that the global router puts signal nets on met5 whenever the clock
layer range reaches met5, with or without overflow (239 signal nets on the first route, 290 after a repair
and a second full route). The stage now routes the 826 clock nets above the leaves on their own first,
with the other nets set special, and then the other 36,755 nets on a grid that ends at met4. Each pass
keeps the other's guides. The first attempt stopped in the 3D maze router::

   [ERROR GRT-0183] Net u_deskew/lane1_read_data\[23\]: heap underflow during 3D maze routing.

after the router had begun to disable the tree's non-default rules. With those rules removed before
routing, every global route ended with no overflow. Detailed routing took 27 minutes on 8 threads and ended
with no violation. On this database the rules report gives no signal shape outside met1 to met4, but still
1,663 trunk segments (17.5 mm) on met1 to met3 beyond pin access, because the detailed router leaves the
guides of the pin gcells.

A third attempt routed the clock nets above the leaves alone in the detailed router with met4 and met5 as
its layers, before the other nets. It was stopped after three iterations at 7,543 violations (shorts and
spacing on met3 and met4 at the pin access stacks). The clock-layer rule therefore stays pending.

Repair round
============

The new ``eco`` stage reads the routed database, extracts it with the kit's maximum and minimum RC rules,
adds delay buffers on the early clock branches, repairs slew, capacitance, setup and hold, and routes the
design again with the same two global passes. Its reports read:

=====================================  ====================  ====================
Figure (flow extraction)               Before                After
=====================================  ====================  ====================
Setup WNS at ss                        -0.106 ns             -0.129 ns
Hold WNS at ff                         -0.109 ns             -0.010 ns
rx_clk latency at ss                   3.304 to 4.440 ns     3.849 to 4.616 ns
tx_clk latency at ss                   2.938 to 5.510 ns     4.618 to 5.473 ns
=====================================  ====================  ====================

Sign-off
========

The full run (build/signoff/rptr) ended in SIGNOFF FAIL with 22 checks passed. Setup slack was +2.307 ns at
ss and power 84.0 mW on the workload.

==============================  ===========================================================================
Check                           Result
==============================  ===========================================================================
lock, design, size, bench       pass (34,235 cells synthesized, 32,727 without buffers and ties)
gatesim                         pass, 24 of 24 (twelve runs on the synthesized and the final netlist)
equiv, rtl, crossings           pass
structure                       pass (its pending row for the scan_out drivers is removed)
placement, macros, grid         pass
power, ir                       pass
lvs, corners, parasitics        pass
goals, faults                   pass
sdc, constrained, exceptions    pass
coverage                        pass
slack                           fail, hold -0.010 ns at ff on 3 endpoints in the back-channel buffer
clocks                          fail, clock-pin slew at tt 245.8 ps on 258 pins (507 pins in r03)
electrical                      fail, 1,161 slew pins at ss (worst 3.328 ns on an antenna diode net)
antenna                         fail, 128 nets
routing, drc                    fail, 627 met3 minimum-area violations (m3.6 in the kit's deck)
mutants                         fail, 23 of 30 (pending)
==============================  ===========================================================================

The minimum-area violations come from the repair round, which ran its final extraction before writing the
database, and extraction drops the router's patches. The round over three antenna passes on global routes
added 2,336 diodes, and nets loaded with stacked diodes make most of the slew misses. Both are taken up in
r05.
