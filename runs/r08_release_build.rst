==========================================
r08 Release build and third full sign-off
==========================================

r08 is ``make signoff`` on a fresh clone of commit caaea30, run with an empty HOME in its own folder. Three
faults of the new repair-round code stopped it or would have, and each fix was pulled into the clone before
the stage that needed it: c3a6206 before the first repair round, 9b8f269 (sizing the tree again on
extracted wires, diodes on clock nets) before the same round, and e193c63 (unique diode names) after
``eco-fix`` had stopped on it, which made ``make`` run the first repair round again. The flow of the build
is therefore that of commit e193c63, and no stage stamp was written by hand. The RTL is that of commit
7f9abc0, with the ring-node reset fixes.

What changed against r05
========================

- Clock trees of one depth, built by grouping and sized for equal arrival (record r07), sized once more on
  the extracted wires of the routed design in the first repair round, and left alone after it.
- The SRAM input pins carry the gate area of the kit's netlist of the macro (0.600 and 0.222 um2).
- The supply pins are the strap ends on the west and east edges only, so the drop analysis feeds the grid
  there.
- After each round's detailed route, every antenna miss on the routed wires gets a diode at its pin, and the
  net is routed again, in up to three passes. The last round routes every net anew.

Results
=======

The table compares the full sign-off of r05 with that of r08 (build/signoff/rptr of the r08 clone), and the
project's own reports on the same databases.

==========================================  ==============================  ==============================
Figure                                      r05                             r08
==========================================  ==============================  ==============================
Setup slack at ss, func / shift             +2.659 / +3.795 ns              +1.831 / +4.480 ns
Hold slack at ff                            +0.097 ns                       +0.078 ns
rx_clk skew at ss, tt, ff                   1.405, 0.751, 0.481 ns          0.828, 0.465, 0.310 ns
tx_clk skew at ss, tt, ff                   1.600, 0.846, 0.539 ns          0.471, 0.288, 0.207 ns
rx_clk insertion at ss                      4.0 to 5.4 ns                   2.5 to 3.4 ns
Clock-pin slew over 150 ps at tt            27 pins                         0
Antenna nets                                135                             1
Slew / capacitance pins at ss               410 / 2                         847 / 14
Clock layers (rules report)                 1,898 segments, 15.7 mm         1,773 segments, 21.2 mm
Signal shapes on met5 (rules report)        88                              335 (48 nets)
Static IR drop                              0.113%, fed along the straps    0.664%, fed at the strap ends
Power at tt                                 85.0 mW                         84.6 mW
Cells after synthesis / placed              34,235 / 47,457                 33,462 / 45,024
Die area                                    3,342,806 um2                   3,335,599 um2
Mutants                                     23 of 30, 19 of 20              23 of 30, 19 of 20
==========================================  ==============================  ==============================

The sign-off of the build read::

   SIGNOFF FAIL rptr (not signed off): 24 passed; failed: clocks, rebuilt, faults; open: mutants, antenna,
   electrical

clocks failed only on the pending row of the clock-pin slew, which now passes and is removed. rebuilt
compared the views with the r05 copies in views/, which now hold r08's. faults failed on 5 of 6 entries
because ``make signoff`` ran the sign-off with the flow's exported paths, so each fault in the sign-off's
copy of the project read or wrote the real build folder; the scan chain fault left its swapped description
there, and the own scan flush then failed on chain 3. The Makefile now runs the sign-off without those
paths, and ``make signoff`` at commit 4fd317b in the same clone reused
every flow stage, built the views again equal to the committed ones, and gave::

   SIGNOFF OPEN rptr (not signed off): 27 passed; open: mutants, antenna, electrical

with faults 6 of 6, rebuilt 4 of 4 and clocks passing, and runs/signoff.csv unchanged.

The repair rounds gave, on the flow's own extraction (max and min RC rules)::

   eco       setup +1.530 ns, hold +0.023 ns, rx_clk 0.737 ns, tx_clk 0.426 ns at ss
   eco-fix   setup +1.446 ns, hold +0.054 ns, rx_clk 0.738 ns, tx_clk 0.435 ns at ss
   eco-hold  setup +0.633 ns, hold +0.078 ns, rx_clk 0.828 ns, tx_clk 0.471 ns at ss

Sizing the tree on the extracted wires of the first round brought rx_clk from 0.910 to 0.775 ns at ss
before that round's full reroute, and each full reroute moved it again. The antenna passes took the misses
on the routed wires from 160 pins to 2 in the first round and to 1 net at the end. They put 52 signal nets
on met5 in the first round and 48 in the last, whose full reroute had left none. The slew misses at ss grew
against r05: the global-route antenna repair stacked up to 19 diodes on a net, and the last round's repair
found about 45 such nets and resized one driver.

The clock trees at ss on the sign-off's parasitics are drawn in runs/images/r08_rx_clk_tree.png,
r08_tx_clk_tree.png and r08_ring_clk_tree.png, against r05's in runs/images/r05_*_tree.png. The layout is
runs/images/r08_routed.png.

``signoff run signoff/rptr.toml --release`` on the same build, before the views and the Makefile were
changed, gave 25 passes and failed mutants, antenna, clocks, electrical, rebuilt and faults, with the
causes above.

Not run
=======

Capture-mode scan simulation, ATPG, metal density fill and a density check. The fix for the signal nets on
met5 and fewer antenna iterations at global route were not run.
