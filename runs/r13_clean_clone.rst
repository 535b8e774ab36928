=====================================
r13 Clean-clone build of the release
=====================================

r13 is ``make signoff FLOW_CORES=8`` on a fresh clone of commit 46d0d37, on a new machine with an empty
build folder. Every stage from synthesis to the views and the sign-off ran once, in order, and no stage
stamp was written by hand and no stage was resumed. The flow is that of commit dc5e59c and the RTL that of
commit 7f9abc0, as in r12. It took about 1 h 40 min from synthesis to GDS, and the sign-off and the
own reports about 26 min more.

Result
======

The repair rounds made the same changes as in r12. The slew rounds logged::

   [INFO FLW-0840] 39 signal nets over the slew or capacitance limit.
   [INFO FLW-0841] 909 diodes removed.
   [INFO FLW-0844] 17 drivers resized, 13 buffers added after registers.
   [INFO FLW-0840] 3 signal nets over the slew or capacitance limit.
   [INFO FLW-0844] 2 drivers resized, 0 buffers added after registers.
   [INFO FLW-0821] 0 signal nets with met5 shapes.

The sign-off read::

   SIGNOFF OPEN rptr (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, record

``signoff run --record`` left runs/signoff.csv unchanged, so every recorded figure equals r12's. The views
were rebuilt equal to the committed ones (rebuilt 4 of 4). The table compares the project's own reports.

==========================================  ==============================  ==============================
Figure                                      r12                             r13
==========================================  ==============================  ==============================
Setup slack at ss, func / shift             +2.273 / +4.108 ns              +2.273 / +4.108 ns
Hold slack at ff                            +0.090 ns                       +0.090 ns
Rules report                                4 pass, clock_layers fails      the same lines
Clock layers                                1,729 segments, 16,013.4 um     1,729 segments, 16,013.4 um
rx_clk skew at ss, tt, ff                   0.701, 0.399, 0.280 ns          0.701, 0.399, 0.280 ns
tx_clk skew at ss, tt, ff                   0.426, 0.271, 0.193 ns          0.426, 0.271, 0.193 ns
Reset check, RTL and final netlist          pass                            pass
Scan flush                                  8 chains pass                   8 chains pass
Model check                                 881 figures a corner, 0 misses  881 figures a corner, 0 misses
Mutants                                     23 of 30, 19 of 20              23 of 30, 19 of 20
==========================================  ==============================  ==============================

``make signoff`` returns an error, because the rules report (clock_layers) and the skew report (rx_clk at
ss) fail, as listed in signoff/pending.

Release run
===========

``signoff run signoff/rptr.toml --release`` ran on the same build at commit 46d0d37, with its own output
folder (build/signoff/release of the r13 clone), and read::

   SIGNOFF FAIL rptr (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, levels

mutants (23 of 30 against 26) fails there as in r12, and record passed 20 of 20.

The layout is runs/images/r13_routed.png, written by ``make flow-picture`` from r13's final database and
reduced to 1,800 pixels wide with 256 colours, as r12's was. ImageMagick's ``compare -metric AE`` counts 0
pixels that differ from runs/images/r12_routed.png.

Not run
=======

Capture-mode scan simulation, ATPG, metal density fill and a density check. The GDS and database of r12
were not kept, so r13 was compared with r12 through the recorded figures and reports only, not byte for
byte.
