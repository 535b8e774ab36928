=====================================
r05 Repair rounds and second sign-off
=====================================

r05 takes the r04 layout through the repair rounds as they now stand in the flow and signs it off again.
The RTL is that of commit 7c74c3b, and the flow scripts are those committed with this record.

Causes and fixes
================

The r04 round extracted the design before it wrote the database, and extraction drops the router's patches,
which left 627 met3 minimum-area violations. Every round now writes its database first, and a later round
reads the previous round's parasitics instead of extracting again.

Two rounds follow the first one, each rerouting only the nets that changed. ``eco-fix`` upsizes clock
drivers whose registers see too much slew, adds delay buffers on early clock branches, repairs slew,
capacitance, setup and hold (30 ps margin raised to 50 ps), and buffers the nets that carry many antenna
diodes. ``eco-hold`` repeats the repair without balancing and with a 100 ps hold margin, because the clock
wires routed after a repair move the capture edges. The first sign-off after ``eco-fix`` alone read::

   fail hold/func/ff_n40C_1v95: -0.079156 ns (at least 0), u_turnaround/u_sync_read_pointer/data_out[1]$_DFF_PN0_/Q
        to u_turnaround/g_entry[27].held[5]$_DFF_P_/SCD; 10 of 11118 endpoints miss

The incremental global route of a round lets signal nets onto met5 as the full route did, and the rules
report counts 88 shapes of signal nets on met5 after ``eco-hold``. A trial that routed the changed nets of
both rounds on met1 to met4 only was stopped: the clock nets rerouted after balancing then ran on met1 to
met4 across the row, and rx_clk latency at ss rose to 3.960 to 7.358 ns (setup -2.107 ns, hold -0.994 ns
in the round's own report). The rounds were put back as they ran for the results below.

Results
=======

The table compares the full sign-off of r04, an intermediate run after ``eco-fix`` alone and the r05 run
after both rounds (build/signoff/rptr, recorded in runs/signoff.csv). r05 ends in SIGNOFF OPEN: 26 checks
pass, and antenna, clocks, electrical and mutants fail with rows in the pending list.

=================================  ====================  ====================  ====================
Figure                             r04                   after eco-fix         r05
=================================  ====================  ====================  ====================
Setup slack at ss                  +2.307 ns             +1.964 ns             +2.659 ns
Hold slack (worst corner)          -0.010 ns             -0.083 ns             +0.097 ns
Clock-pin slew at tt, pins over    258 (245.8 ps)        28 (170.7 ps)         27 (170.5 ps)
Slew pins over at ss               1,161                 488                   410
Capacitance pins over at ss        19                    7                     2
Antenna nets                       128                   132                   135
Routing and DRC                    627 met3 min area     clean                 clean
Power on the workload              84.0 mW               84.9 mW               85.0 mW
=================================  ====================  ====================  ====================

The slew misses that remain are nets with stacked antenna diodes (worst 1.842 ns on ANTENNA_8288 against
1.5 ns). The clock-pin slew misses are on the back-channel read-pointer synchronizer and a few gated
registers (worst 170.5 ps at tt). The antenna misses are met3 and met1 ratios on scan and data nets, most of
them only a few percent over (net115: 5110.65 against 4869.08).

The project's reports on the same database read::

   PASS  tracks         0 of 63351 met3 shapes on 0 of 165 reserved tracks (one in 4)
   PASS  padding        6296 cells with 4 or more inputs, 0 with a neighbour within 1 site
   FAIL  clock_layers   1237 of 1237 clock nets above the leaf level routed, 1898 segments (15739.4 um) off met4 and met5
   FAIL  signal_layers  37190 of 37190 signal nets routed, 88 shapes outside met1 to met4
   PASS  utilization    48.03% of the core (cells, taps and macros), 45% at the start
   FAIL  rx_clk   ss_100C_1v60  skew 1.405 ns, latency 3.997 to 5.403 ns, limit 0.6 ns
   FAIL  tx_clk   ss_100C_1v60  skew 1.600 ns, latency 4.672 to 6.272 ns, limit 0.6 ns

Skew is worse than in r03 (1.150 and 1.032 ns at ss). Balancing adds delay buffers whose nets are still
unrouted when the next branch is measured, and the hold buffers and upsized drivers of the later rounds move
the arrivals again. The latest registers are the gated back-channel entries and the ring's rx holding
registers, each behind its own clock gate and tree.

Congestion and SRAM read timing
===============================

Every global route of r04 and r05 ended with no overflow, in the Chien band as elsewhere, and detailed
routing ended with no violation in each round. On the r05 database with the sign-off's parasitics at ss and
5% derates, the RFM read-address pins (addr1 of both reframing SRAMs) keep +8.92 ns and +9.42 ns of setup
slack, and the RFM read data reaches its capture flops with +4.21 ns (lane 0) and +2.98 ns (lane 1). These
rest on the SRAM's typical-only Liberty and are estimates.

Not run
=======

Metal density fill was not inserted, and the sign-off's DRC did not check density. Capture-mode scan
simulation was not run.
