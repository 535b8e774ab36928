=========================================
r14 Clock tree trials of release 1.1
=========================================

r14 is a set of trials of the clock tree of the specification's Clocks section, all on one placement. A
build of commit d29219b (the flow of release 1.0) was run from a fresh clone on this machine to the last
repair round, and its detailed placement (6_detail.odb) fed every trial. Each trial ran the tree stage,
and some the global route, in a scratch folder from a snapshot of the working tree with one setting
changed. The figures were read with flow/clock_levels.tcl and the flow's own latency lines. The scratch
scripts that changed a setting were not committed.

Cause
=====

In the release 1.0 tree the root of rx_clk drove all six spine drivers over the whole strip (0.54 pF on the
placement estimate), which took 0.81 ns and left a 0.82 ns slew at the spine inputs. The spine drivers then
took 0.73 to 0.88 ns more. With about 3 ns of insertion, the 5% derates alone took 0.3 ns of the 0.6 ns
limit. The latency by level at ss on the estimate, after sizing, is given below for both trees (t3 is the
one built).

==========  ============================  ============================
Level       Release 1.0 tree, delay (ns)  Trial t3, delay (ns)
==========  ============================  ============================
Port        0.05                          0.16
Root        0.81 (0.54 pF)                0.47 (0.45 pF)
Spine       0.73 to 0.88                  none
Trunk       none                          0.47 to 0.60 (0.20 to 0.42 pF)
Tap         0.37 to 0.60                  0.37 to 0.59
Branch      0.23 to 0.48                  0.24 to 0.48
Leaf        0.18 to 0.42                  0.18 to 0.40
Sinks       2.64 to 3.03                  2.22 to 2.56
==========  ============================  ============================

The earliest and the latest rx_clk sink of each tree, with the arrival at each cell input (ns, late
derate), were as follows::

   release 1.0 earliest: root 0.047, spine_6 0.882, tap_38 1.618, gate 2.004, leaf_222 2.324, held[1] 2.638
   release 1.0 latest:   root 0.047, spine_5 0.881, tap_33 1.640, gate copy15 2.237, leaf_203 2.709, terms[140] 3.028
   t3 earliest:          root 0.160, trunk_6 0.653, tap_38 1.168, gate 1.581, leaf_222 1.901, held[1] 2.216
   t3 latest:            root 0.160, trunk_2 0.653, tap_12 1.238, gate copy5 1.763, leaf_19 2.228, helper[44] 2.563

Trials
======

Latency and skew at ss with the 5% derates, as report_clock_latency gives them, are listed below, at the
tree stage after sizing on the placement estimate and at the global route before any further sizing.

====  ==========================================================  ================  ================
Run   Tree                                                        rx_clk (ns)       tx_clk (ns)
====  ==========================================================  ================  ================
base  release 1.0 tree, tree stage                                0.645             0.437
base  the same, global route                                      0.775             0.481
t1    clkinv_16 root, an inverter pair at the middle, spine       0.596             0.436
      drivers of up to 4 taps within 650 um
t2    root and trunk inverters of up to 11 taps, no spine level   0.570             0.407
t3    trunk inverters of up to 8 taps, sized clkinv_4 to _16      0.546             0.378
t3    the same, global route                                      0.625             0.410
t3    the same, sized again on the global-route wires             0.588             0.408
t4    up to 6 taps a trunk inverter and gates at one leaf         0.508             0.440
t5    t3 with taps of up to 6 branch cells within 250 um          0.567             0.399
t6    t3 with up to 6 taps a trunk inverter                       0.501             0.410
t6    the same, global route                                      0.645             0.416
t7    t3 with gates at one leaf                                   0.497             0.401
t7    the same, global route                                      0.701             0.434
t8    t3 with trunk groups of equal estimated load (run from the  0.495             0.412
      middle plus 200 um a tap) instead of equal count
t8    the same, global route                                      0.606             0.466
====  ==========================================================  ================  ================

t3 was taken, because it held up best at the global route, where the clock wires take their routed layers.
Admitting clkinv_2 at the trunk level (finding K15 of the design review) was tried on t3's global route,
and its slew made tx_clk worse (0.410 to 0.568 ns after the trunk step), so it was left out. In the first
trial the strap clearance moved clock cells onto well taps (DPL-0033 in the final placement check); the
move now skips fixed cells, and every later trial left 0 of about 1,250 clock cells under a strap.

t8 gained 0.02 ns for rx_clk at the global route and lost 0.06 ns for tx_clk, so it was not taken.

t3 was then routed in detail and put through the first repair round, which sizes the tree again on the
flow's own extraction (kit max RC rules). On the extracted wires the root load rose from 0.45 to 0.53 pF
and the trunk loads from 0.20 to 0.42 pF to 0.27 to 0.56 pF, so the tap inputs saw slews of 0.50 to 0.76
ns. The round's sizing logged::

   [INFO FLW-0802] Level trunk: 2 cells resized, rx_clk 2.152 to 2.967 ns, skew 0.815 ns, tx_clk 1.648 to 2.244 ns, skew 0.596 ns.
   [INFO FLW-0802] Level leaf: 444 cells resized, rx_clk 2.332 to 2.950 ns, skew 0.618 ns, tx_clk 1.695 to 2.085 ns, skew 0.390 ns.

The same round of the release 1.0 tree on this machine went from 0.847 to 0.737 ns for rx_clk. The trial
run was stopped there, and run r15 built the same tree from a clean clone.

Repair rounds with the shared code
==================================

The five repair rounds (eco to eco-slew2) of the release 1.0 flow were run twice on the same routed
database with 8 threads: with the scripts of commit d29219b and with eco_fix.tcl and eco_slew.tcl calling
the procedures that now stand in eco_common.tcl. Every round's database was identical byte for byte, and
so were the DEF written from it, the reports, the SPEF (apart from its date line) and the log (apart from
times and one library path).

Not run
=======

The trials t1 to t8 were not routed in detail, apart from t3. No trial was extracted with the sign-off's
rules.
