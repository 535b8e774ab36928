=========================================
r12 Release build and fourth full sign-off
=========================================

r12 continues r11. The r11 clone and its build folder were copied, and the copy was brought to commit
ffca62a. ``make signoff`` there found every stage from synthesis to eco-hold with unchanged inputs and ran
eco-slew again with the code of commit dc5e59c, the new second round eco-slew2, the final stage, GDS and
the views. The views were committed from that build (commit d9da28a), and ``make signoff`` ran once more in
the same clone at that commit: every flow stage reported unchanged inputs, the views were built again equal
to the committed ones, and the sign-off and the project's own reports ran. No stage stamp was written by
hand. The flow of the build is that of commit dc5e59c and the RTL that of commit 7f9abc0.

What changed against r11
========================

eco-slew gives the driver of every net that it takes drive strength 4 (or 8). A register or an SRAM output
drives a new buf_8 beside its pin instead, so that no register leaves its clock wire and the SRAM outputs,
whose Liberty limit is 0.028 pF, are no longer skipped with the SRAM address pins. A second round,
eco-slew2, takes what the first leaves, on the first round's own extraction.

The first round took 39 nets over their limits and 2 nets over the antenna ratio, removed 909 diodes,
resized 17 drivers and put 13 buffers after registers and SRAM outputs. The second round found 3 nets (2
drivers resized), and its antenna pass found no pin.

Results
=======

The sign-off of the build read::

   SIGNOFF OPEN rptr (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, record

The table compares r08 with r12, from the sign-off (build/signoff/rptr of the r12 clone, runs/signoff.csv)
and the project's own reports on the same database.

==========================================  ==============================  ==============================
Figure                                      r08                             r12
==========================================  ==============================  ==============================
Setup slack at ss, func / shift             +1.831 / +4.480 ns              +2.273 / +4.108 ns
Hold slack at ff                            +0.078 ns                       +0.090 ns
Antenna nets                                1                               0
Slew / capacitance pins at ss               847 / 14                        0 / 0
Signal shapes on met5 (rules report)        335 (48 nets)                   0
Clock layers (rules report)                 1,773 segments, 21.2 mm         1,729 segments, 16.0 mm
rx_clk skew at ss, tt, ff                   0.828, 0.465, 0.310 ns          0.701, 0.399, 0.280 ns
tx_clk skew at ss, tt, ff                   0.471, 0.288, 0.207 ns          0.426, 0.271, 0.193 ns
Static IR drop                              0.664% (11.96 mV)               0.662% (11.92 mV)
Power at tt                                 84.6 mW                         84.3 mW
Cells placed                                45,024                          44,014
Cell area                                   374,220 um2                     372,271 um2
Wire length                                 2.047 m                         2.008 m
Die area                                    3,335,599 um2                   3,335,599 um2
Mutants                                     23 of 30, 19 of 20              23 of 30, 19 of 20
==========================================  ==============================  ==============================

The clock-layer segments sort into short nets 38 (0.2 mm), jogs within a gcell of a pin area 1,192
(6.4 mm), ends under a met4 strap 104 (2.1 mm) and other runs 395 (7.4 mm), which are met1 to met3 runs of up
to 160 um on tap and branch nets, where the detailed router left the lifted guides. Tracks (0 shapes on 165 reserved
tracks), padding (0 of 6,320 cells) and utilization (47.92%) pass, as do the reset checks of the RTL and
of the final netlist, the scan flush on all eight chains and the model check (881 figures a corner, 0
misses). runs/r12_rules_report.txt holds the rules report.

The layout is runs/images/r12_routed.png, and the clock trees at ss on the sign-off's parasitics are
runs/images/r12_rx_clk_tree.png, r12_tx_clk_tree.png and r12_ring_clk_tree.png.

Release run
===========

``signoff run signoff/rptr.toml --release`` ran on the same build at commit d9da28a, with its own output
folder (build/signoff/release of the r12 clone), and read::

   SIGNOFF FAIL rptr (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, levels

A release run holds no pending row, so mutants (23 of 30 against 26) fails there. record passed 20 of 20,
so runs/signoff.csv agrees with the build.

After the documents of the release were committed (commit 4948687), ``make signoff`` ran once more in the
same clone: all 16 flow stages reported unchanged inputs, the views were built again equal to the committed
ones, the sign-off gave the same verdict (29 passed, mutants open) and left runs/signoff.csv unchanged, and
the own reports gave the same lines. The rules report's fault cases were then found to stop on a database
without a clock tree, from code added this session; commit 74d0ec8 fixed it, with all seven cases as
expected on r12's 6_detail.odb and the same report on its final database.

Not run
=======

Capture-mode scan simulation, ATPG, metal density fill and a density check. A ``make signoff`` from a fresh
clone of the final commit, which would rebuild r11's stages again, was not run after r12.
