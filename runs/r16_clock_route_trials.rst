==============================================
r16 Clock route trials of release 1.2
==============================================

r16 is a set of trials of the route-first clock plan of the specification's Clocks section, all on the
placement and clock tree of run r15 (release 1.1). A copy of r15's build folder fed every trial. The trials
named x1 to x8 and sx1 to sx4 ran scratch scripts in a scratch folder, each a step of the stage as it was
written, and those scripts were not committed. The trials t1 and t2 ran the committed stage scripts at two
intermediate states. Figures at ss_100C_1v60 come from OpenSTA on the extraction of the routed clock wires
with the kit's maximum RC rules, which the sign-off also uses.

Cause
=====

In r15 the detailed router changed routed clock nets in every repair round. A digest of each clock net's
wire, taken after each round of r15, shows how many of the 1,251 clock nets changed.

==============  ===================================  ==============  =====================
Round           Clock nets rerouted by the script    Nets changed    rx_clk skew after (ns)
==============  ===================================  ==============  =====================
eco             all                                  all             0.663
eco_fix         none                                 20              0.662
eco_hold        all                                  878             0.645
eco_slew        none                                 16              0.699
eco_slew2       none                                 5               0.717
==============  ===================================  ==============  =====================

The flow's last figure, 0.717 ns, is the sign-off's own on the same database with the same rules. The gap
between 0.663 ns after the first round and 0.717 ns at sign-off therefore comes from the later rounds, in
which the router ripped up clock nets beside its violations, not from the extraction.

Clock route alone
=================

The clock nets above the leaves (412 nets) were routed alone in detail, every other net special for the
pass. Each pass took about a minute on 8 threads. The count is the rules report's clock_layers item.

=====  ===================================================================  ==========================
Trial  Detailed route of the 412 nets                                       Off met4 and met5
=====  ===================================================================  ==========================
x1     met1 to met5, guides of release 1.1                                  1,431 segments (14.5 mm)
x1b    met4 to met5 only                                                    not routed, stopped
x2     met1 to met3 blocked outside each cell grown by 2.42 um              309 (2.3 mm)
x3     the same outside each pin grown by 2.0 um                            128 (659 um)
x4     the same outside each pin grown by 1.2 um                            25 (128 um)
x5     met1 within 0.2 um of the pins, met2 and met3 within 1.0 um          stopped, 478 violations
x6     x4, and met1 kept free over the pins of other nets                   26 (127 um)
x7     x6, then the 20 nets left routed again alone with their own windows  0
=====  ===================================================================  ==========================

In x1b the router could not reach the li1 pins (3,448 violations left after 20 iterations). In x7 the 392
nets that were not routed again kept byte-identical wires. The remaining segments of x4 and x6 lay where the
windows of two cells of the same dense group overlapped (the back-channel entry gates), so that the router
joined them on met3.

Freezing the wires
==================

Three behaviours of the installed router shaped the freeze.

- A regular net with a wire is ripped up near a violation (the table above).
- At the end of a pass the router crashed in its database update when pins of special nets kept access
  points from an earlier pass::

     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  The access points of every pin on a special net are now cleared before each pass.
- The router dropped the wire of every special net, and of helper nets without pins that held copies
  (392 holders, none with a wire after the pass). A frozen net's wire is therefore detached from it for the
  pass and attached again in the next session.

The extractor counted the special-wire copies as well as the wire (rx_clk_tap_3_net 0.085 pF against
0.049 pF), so every extraction runs with the wires attached and the copies removed. In x8 the leaf nets
were routed alone around the frozen nets (510 violations, none after two iterations), none of the 412
frozen wires changed, and with every clock net extracted rx_clk read 0.578 ns, tx_clk 0.462 ns and
ring_clk 0.215 ns.

Sizing on the routed wires
==========================

The sizing trials sized the routed tree of t2 with the steps of the tree stage and different slew limits,
with the leaf nets routed alone for the estimate. Before sizing rx_clk read 0.613 ns and tx_clk 0.439 ns.

=====  ===============================================  ==================  ==================
Trial  Slew limits at ss (tap, branch, leaf)            rx_clk after (ns)   tx_clk after (ns)
=====  ===============================================  ==================  ==================
t1     0.35, 0.35, 0.20 (the tree stage's)              0.604               0.353
sx1    0.45, 0.45, 0.20                                 0.494               0.353
sx2    0.35, 0.50, 0.25                                 0.557               0.321
sx3    0.35, 0.45, 0.20                                 0.604               0.353
sx4    0.45 at branch inputs, 0.35 at gate CLK pins     0.494               0.353
=====  ===============================================  ==================  ==================

The latest rx_clk path ran through a gate copy of the Berlekamp-Massey work bank, whose stage took
0.47 ns against 0.24 ns for the branch buffer on the earliest path. Only the tap limit made a difference,
since a tap ahead of ungated branches could then take a slower cell. sx4 was built, because gate CLK pins
must stay within the sign-off's 150 ps at tt.

Flow trials
===========

t1 ran the first committed form of the stage. Its first sizing pass left 23 violations for 64 iterations
(shorts of clock wires against the met1 keep-outs and between two clock nets), so repair passes now also
route the nets named in the last pass's violations, without the keep-outs, and a pass stops after 24
iterations. t1 stopped at its fourth pass because its shell script was edited while it ran. Its database
after the first sizing pass then fed the signal stages. The global route with the frozen clock nets had no
overflow, and after repair setup stood at +3.10 ns and hold at +0.077 ns. The placement check failed on
154 clock cells under their own frozen wires (DPL-0010), so the check now runs with those nets regular.

t2 ran the stage with the repair passes. Its second sizing round stopped in the extraction::

   [ERROR ODB-0390] order_wires failed: net rx_clk_leaf_33_net, shorts to another term at wire point (1457050 150790)

A leaf net routed alone for the estimate lay on a pin of another net, although the router reported no
violation. The leaf nets now keep the placement estimate in the sizing (on t2's routed tree, rx_clk 0.585
ns before and 0.439 ns after sizing, tx_clk 0.411 and 0.315 ns). A repair pass on t2's last database routed
one net and then none.

Not done
========

No trial ran the repair rounds after the detailed route, and the detailed route of t1 ran on a database
that still held the 23 violations of its sizing pass. No trial measured the tree at tt or ff before the
release build, tried a wider rule for the trunk wires, or put a repeater on the root run. Splitting a
repair pass into nets whose windows lie apart was tried on one database (no net was deferred) and not
committed.
