=====================================================
r17 and r18 Release builds of release 1.2, stopped
=====================================================

r17 and r18 were ``make signoff FLOW_CORES=8`` on fresh clones with empty build folders, the first of
commit a230f92 and the second of commit a0e800c. r17b was a check of the later stages that ran ahead of
r18: a fresh clone of a0e800c on 6 threads whose build folder was a copy of r17's through the tree stage,
whose inputs are the same in both commits (the content stamps matched). Neither build reached the repair
rounds, and release 1.2 has no build of record.

r17
===

r17 stopped in the clock-route stage, in the route pass after the second sizing round::

   [WARNING DPL-0005] Overlap check failed (10).
   [WARNING DPL-0011] Padding check failed (11).
   [ERROR DPL-0033] detailed placement checks failed.

The first sizing round had moved 29 resized cells clear of the straps (by up to 55.2 um) and left some of
them on other cells, since nothing legalized the other cells afterwards. Commit a0e800c legalizes the
other cells around the fixed clock cells after that move and checks the placement. On r17's first round
the check then passed.

r18 and r17b
============

Both ran the clock-route stage to the same figures, so the stage repeats across 6 and 8 threads. At its end
rx_clk read 2.084 to 2.593 ns (0.508 ns) and tx_clk 1.690 to 2.109 ns (0.419 ns) at ss, on the extraction of
the routed clock wires with the leaf nets estimated. One net still had wire below met4 beyond pin access,
and the last pass left one violation against its own pin windows. The global route with the frozen clock
nets had no overflow, and after repair setup stood at +3.266 ns and hold at +0.064 ns.

The detailed route of the signals then fell from 19,757 violations to 6 by its eighth iteration and stayed
at 4 to 6 through iteration 52, where r17b's stubborn-tile iterations took several minutes each. r18 was
stopped at iteration 34 and r17b at iteration 52, so neither report of the remaining violations was
written. The cause found in the scripts was that a repair pass that rerouted a net from the last pass's
violations dropped the met1 keep-outs over other nets' pins for every net of the pass, not for that net
alone. The resize passes of both rounds (373 and 308 nets) therefore routed most clock wires without the
keep-outs, and a fixed clock wire over another net's pin cannot be ripped up. Record r19 covers the fix, and
the violations that were left after it, most of them at SRAM data pins.

=========================================  ================================  ================================
Figure                                     r15 (release 1.1)                 r18, clock-route stage
=========================================  ================================  ================================
Clock nets above the leaves                412                               436
rx_clk at ss                               0.717 ns (sign-off)               0.508 ns (clock wires extracted)
tx_clk at ss                               0.443 ns (sign-off)               0.419 ns (clock wires extracted)
Nets off met4 and met5 beyond pin access   1,742 segments                    1 net
Global route overflow                      0                                 0
Detailed route violations                  0                                 4 to 6, not converging
=========================================  ================================  ================================

The RTL of these builds is that of commit f0b3e10, which drops the word read before a restart hold with
its FRAME_START. The two columns are therefore not the same netlist (r18 has 24 more clock nets above the
leaves). Nothing after the detailed route ran, so no sign-off figure of release 1.2 exists.
