=============================
Butuan-RPTR integration notes
=============================

.. sectnum::
   :depth: 1

Block in the chip
=================

Butuan-RPTR is a strip of 3832.26 x 870.40 um (run r12) between the two PHYs of the retimer. Its west edge
abuts the receive PHY and its east edge the transmit PHY, and the ports of each edge stand beside the unit
that they serve, so the PHYs connect by abutment without long routes. The north edge carries the register
ring, scan, test mode and the three resets. The south edge has no pins. The block is not signed off, and the
README lists its open items.

Every figure in these notes names the run that produced it. The figures of runs r12 and r15 come from the
routed database of that run, through ``make views`` and ``make model-check``, unless another source is
named. Pins, pin shapes, reserved tracks, supply straps and scan chains are the same in both runs, and
r15 is the build of release 1.1.

Hand-off views
==============

``make views`` writes the views below from the routed database into build/flow/views_out, with one openroad
run a corner. The abstract and the three timing models are also committed in views/ (``make
views-update`` copies them there). Each view but the layout, the netlist and the parasitics names its
generator in a header.

=================================  ==============================================================
File                               Content
=================================  ==============================================================
rptr.gds                           layout
rptr.lef                           abstract with pins, obstructions and the open reserved tracks
rptr_ss_100C_1v60.lib              timing model at the slow corner
rptr_tt_025C_1v80.lib              timing model at the typical corner
rptr_ff_n40C_1v95.lib              timing model at the fast corner
rptr.v                             netlist
rptr_<corner>.spef                 parasitics of each corner
rptr_func.sdc, rptr_shift.sdc      constraints of each mode
rptr_scan_chains.txt               scan chains in shift order
rptr_pins.rst, rptr_tracks.rst,    tables of sections 3 to 6
rptr_clocks.rst
=================================  ==============================================================

The mode SDCs are the project's constraints as the sign-off reads them, written out with each port delay
tied to the register that stands nearest the mean clock arrival, so they need no other file.

Pins
====

The signal pins are listed below by edge (run r12). Offsets are those of the pin centres along their edge,
from the south-west corner of the outline. A bus whose bits stand at one pitch takes one row from bit 0
(first bit) to its highest bit (last bit). flow/views.tcl writes this table as rptr_pins.rst.

===================  ======  =====  =====  ==========  ==========  =========
Port                 Dir     Edge   Layer   First bit    Last bit      Pitch
===================  ======  =====  =====  ==========  ==========  =========
rx_lane0_word[39:0]  input   west   met3      251.600     331.160      2.040
rx_clk               input   west   met4      429.640           -          -
rx_lane1_word[39:0]  input   west   met3      439.960     519.520      2.040
bcu_turn             output  west   met3      531.080           -          -
bcu_valid            output  west   met3      533.120           -          -
bcu_data[7:0]        output  west   met3      535.160     549.440      2.040
tx_lane0_word[39:0]  output  east   met3      251.600     331.160      2.040
tx_clk               input   east   met4      429.640           -          -
tx_lane1_word[39:0]  output  east   met3      439.960     519.520      2.040
bcd_turn             output  east   met3      531.080           -          -
bcd_valid            input   east   met3      533.120           -          -
bcd_data[7:0]        input   east   met3      535.160     549.440      2.040
rx_rst_n             input   north  met2      286.350           -          -
scan_in[0]           input   north  met2      288.190           -          -
scan_in[1]           input   north  met2      290.030           -          -
scan_in[2]           input   north  met2      291.870           -          -
scan_in[3]           input   north  met2      293.710           -          -
scan_in[4]           input   north  met2      295.550           -          -
scan_out[0]          output  north  met2      297.390           -          -
scan_out[1]          output  north  met2      299.230           -          -
scan_out[2]          output  north  met2      301.070           -          -
scan_out[3]          output  north  met2      302.910           -          -
scan_out[4]          output  north  met2      304.750           -          -
ring_clk             input   north  met4     1905.780           -          -
ring_in_frame        input   north  met2     1916.130           -          -
ring_in_data[7:0]    input   north  met2     1917.970    1930.850      1.840
ring_out_frame       output  north  met2     1932.690           -          -
ring_out_data[7:0]   output  north  met2     1934.530    1947.410      1.840
ring_rst_n           input   north  met2     1949.250           -          -
scan_in[7]           input   north  met2     1951.090           -          -
scan_out[7]          output  north  met2     1952.930           -          -
scan_en              input   north  met2     1954.770           -          -
test_mode            input   north  met2     1956.610           -          -
tx_rst_n             input   north  met2     3066.590           -          -
scan_in[5]           input   north  met2     3068.430           -          -
scan_in[6]           input   north  met2     3070.270           -          -
scan_out[5]          output  north  met2     3072.110           -          -
scan_out[6]          output  north  met2     3073.950           -          -
===================  ======  =====  =====  ==========  ==========  =========

West and east pins are met3 rectangles of 2.00 x 0.30 um on unreserved tracks, north pins met2 rectangles of
0.14 x 2.00 um, and the clock pins met4 squares of 1.60 um, each reaching the edge (run r12).

Routing over the block
======================

Inside the block, signals use met1 to met4, and met4 and met5 also carry the power grid and the clock
trunks. The abstract therefore obstructs li1 to met5 over the whole outline, except for the reserved met3
tracks, which carry the chip's own PHY-to-PHY control and test routing. One met3 track is reserved in every
standard-cell row of the two logic bands, the track along the middle of the row, so every fourth track of
the 0.68 um met3 grid is free over the bands.

The reserved tracks are listed below (run r12), with y measured from the south edge. flow/views.tcl writes
this table as rptr_tracks.rst.

=====  ======  ==========  ==========  =========  ===========
Band   Tracks     First y      Last y      Pitch   Open width
=====  ======  ==========  ==========  =========  ===========
south      81      12.240     229.840      2.720        0.900
north      84     632.400     858.160      2.720        0.900
=====  ======  ==========  ==========  =========  ===========

Each track runs the full width of the block. The abstract leaves 0.90 um open around each centre line, which
holds a 0.30 um met3 wire with the 0.30 um minimum spacing on both sides, and the block places no shape in
that width (rules report, run r12, 0 shapes on 165 tracks). A chip wire on a reserved track must be a
minimum-width met3 wire on the centre line, and it enters and leaves the block at the west and east edges,
because every other layer is obstructed over the block. The tracks in the macro row and beside it are not
reserved, and the west and east pins stand on those rows.

Power
=====

The block has one supply net (VDD, 1.8 V nominal) and one ground (VSS). The supply pins are the ends of the
met5 straps on the west and east edges, listed below (run r12). Offsets are those of the strap centres from
the south edge, and flow/views.tcl writes this table into rptr_pins.rst.

=====  =====  =========  ======  =======  ==========  =========
Net    Layer  Edges      Straps    Width       First      Pitch
=====  =====  =========  ======  =======  ==========  =========
VSS    met5   west,east      16    3.200      24.480     54.400
VDD    met5   west,east      15    3.200      51.680     54.400
=====  =====  =========  ======  =======  ==========  =========

The grid inside the block is made of the layers below. The chip must join every strap end on both edges,
because the block's drop was analysed with current entering from both.

=====  ==========  ==========  ==================  ===========================================
Layer  Direction   Width (um)  Pitch per net (um)  Note
=====  ==========  ==========  ==================  ===========================================
met1   horizontal  0.48        5.44                standard-cell rails, VDD and VSS alternating
met4   vertical    1.60        108.80              an extra pair down each macro channel
met5   horizontal  3.20        54.40               crosses the SRAMs, supply pins at both ends
=====  ==========  ==========  ==================  ===========================================

The static IR-drop limit of 3% (54 mV at 1.8 V) holds for the whole path from the chip's bumps to the
cells, so it is shared between the levels. The block takes half of it, 27 mV, from its supply pins to its
cells, as the specification derives in section Power grid, where the met5 straps fed at both ends drop
16.4 mV at the middle of the block at 104 mW. The chip's grid must hold its own drop from the bumps to the
block's supply pins to the other 27 mV.

The sign-off measured 12.0 mV (0.666%) at 83.8 mW on the sign-off workload (run r15, sign-off ir and
power), with each net fed at its supply pins, the 30 VDD and 32 VSS strap ends.

Clocks
======

rx_clk must come from the upstream PHY's clock recovery and tx_clk from the chip's jitter-cleaning PLL,
both at 80 MHz and asynchronous to each other. The reframing buffer absorbs up to about 3,500 ppm between
them. ring_clk runs at 10 MHz and is asynchronous to both. In scan shift all three clocks run at 20 MHz.

The insertion delay of each clock from its port to the clock pins of the block's registers is listed below
in ns (run r15). The Min and Max columns are the model's minimum and maximum clock tree paths at the rising
edge. flow/views.tcl writes this table as rptr_clocks.rst.

==========  =============  =======  =======  =======
Clock       Corner             Min     Mean      Max
==========  =============  =======  =======  =======
rx_clk      ss_100C_1v60     2.059    2.371    2.752
tx_clk      ss_100C_1v60     1.501    1.723    1.921
ring_clk    ss_100C_1v60     0.886    1.004    1.121
rx_clk      tt_025C_1v80     1.146    1.313    1.510
tx_clk      tt_025C_1v80     0.831    0.969    1.082
ring_clk    tt_025C_1v80     0.474    0.552    0.598
rx_clk      ff_n40C_1v95     0.774    0.882    1.000
tx_clk      ff_n40C_1v95     0.559    0.658    0.739
ring_clk    ff_n40C_1v95     0.313    0.370    0.408
==========  =============  =======  =======  =======

The port budgets of the block count from the mean arrival, so the chip balances the PHY registers that
exchange data with the block to the Mean column of each corner. The spread within the block, 0.717 ns for
rx_clk at ss (run r15, skew report), misses the 0.6 ns skew target and stands among the open items. tx_clk
spreads 0.443 ns at ss, and both clocks stay within 0.6 ns at tt and ff. The root of rx_clk and tx_clk is a
clkinv_16, so each of these clock pins loads the chip's clock driver with 0.038 pF (0.041 pF rising). The
spread is already inside the setup and hold figures of the models, so the chip needs no further margin for
it.

Timing model
============

The timing models describe the functional mode, with scan_en and test_mode held at 0. Each is written in
an openroad run of its own from the routed database with the parasitics of its corner, extracted with
the PDK's calibre-derived OpenRCX rules as listed below.

=============  =============================  ==================================
Corner         Cell library                   Extraction rules
=============  =============================  ==================================
ss_100C_1v60   sky130_fd_sc_hd ss_100C_1v60   rules.openrcx.sky130A.max.calibre
tt_025C_1v80   sky130_fd_sc_hd tt_025C_1v80   rules.openrcx.sky130A.nom.calibre
ff_n40C_1v95   sky130_fd_sc_hd ff_n40C_1v95   rules.openrcx.sky130A.min.calibre
=============  =============================  ==================================

Every data input has setup and hold arcs to the rising edge of its clock, and every output a table of
clock-to-output delay against its load. The three resets have setup arcs only, which are the recovery
checks of their reset synchronizers, since assertion is asynchronous. scan_en and test_mode have no arcs in
this mode, and the supply pins appear without timing. The models are written from the functional SDC
without its port driver, so the arcs hold for an ideal input edge and carry no OCV derate and no clock
uncertainty. The chip adds its own driver, derate and uncertainty. Each output carries only the latest
arrival at its corner, so a chip hold check at a block output reads a late figure. The block's own sign-off
holds every output to an earliest arrival at or after the mean clock arrival (the 0 ns minimum output delay
of the port budgets), which the chip can use for hold instead.

The worst figure of each port group is listed below in ns (run r15). Setup and hold count from the clock
edge at the block's clock port, so a negative setup lets data arrive after that edge. Clock-to-output is
taken with no load beyond the block's own port net. ``make model-check`` writes this table with
scripts/model_check.py.

================  =========  ===============  =============  =============  =============
Port              Clock      Figure            ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
================  =========  ===============  =============  =============  =============
ring_in_data      ring_clk   hold                    -0.389         -0.130         -0.087
ring_in_data      ring_clk   setup                    1.060          0.418          0.233
ring_in_frame     ring_clk   hold                    -0.479         -0.180         -0.117
ring_in_frame     ring_clk   setup                    1.647          0.751          0.469
ring_out_data     ring_clk   clock to output          2.095          1.115          0.731
ring_out_frame    ring_clk   clock to output          2.035          1.083          0.714
ring_rst_n        ring_clk   setup                   -1.217         -0.669         -0.441
scan_in           ring_clk   hold                    -0.643         -0.253         -0.165
scan_in           ring_clk   setup                    1.195          0.502          0.282
scan_out          ring_clk   clock to output          2.325          1.191          0.765
bcu_data          rx_clk     clock to output          6.025          3.191          2.021
bcu_turn          rx_clk     clock to output          3.751          2.052          1.364
bcu_valid         rx_clk     clock to output          5.815          3.098          1.969
rx_lane0_word     rx_clk     hold                     0.983          0.631          0.426
rx_lane0_word     rx_clk     setup                   -0.475         -0.412         -0.307
rx_lane1_word     rx_clk     hold                     1.076          0.687          0.466
rx_lane1_word     rx_clk     setup                   -0.447         -0.402         -0.305
rx_rst_n          rx_clk     setup                   -2.115         -1.144         -0.763
scan_in           rx_clk     hold                     1.675          0.954          0.663
scan_in           rx_clk     setup                    0.428          0.137         -0.017
scan_out          rx_clk     clock to output          5.535          2.962          1.897
bcd_data          tx_clk     hold                     0.375          0.243          0.181
bcd_data          tx_clk     setup                    0.536          0.247          0.059
bcd_turn          tx_clk     clock to output          4.216          2.244          1.435
bcd_valid         tx_clk     hold                    -0.201         -0.010          0.046
bcd_valid         tx_clk     setup                    0.873          0.357          0.145
scan_in           tx_clk     hold                     1.157          0.689          0.485
scan_in           tx_clk     setup                    0.660          0.198          0.075
scan_out          tx_clk     clock to output          3.269          1.778          1.167
tx_lane0_word     tx_clk     clock to output          3.217          1.756          1.162
tx_lane1_word     tx_clk     clock to output          3.213          1.753          1.160
tx_rst_n          tx_clk     setup                   -1.650         -0.907         -0.608
================  =========  ===============  =============  =============  =============

``make model-check`` times every port of the routed database at each corner with that corner's parasitics,
against one clock at a time with no derate, uncertainty, port delay or load, and compares setup, hold,
clock-to-output, clock insertion and pin capacitance with the model. A figure passes within 2 ps, and a
missing file, an arc that the check cannot read or a port without an arc fails it. In run r15 all 881
figures of each corner passed. In run r05 the slow model checked as the fast one failed 816 figures, and
one input's setup moved by 1 ns failed that figure alone (``make model-check-fault``).

Resets
======

Each domain has its own active-low reset, and each may be asserted at any time, for any length of at least
one cycle of its clock, with no order among the three. Assertion is asynchronous. Release passes a
two-flop synchronizer, so a domain leaves reset at the second rising edge of its clock after its reset input
rises, and a transfer presented for the third edge is accepted. The domain's clock must therefore run
through the release. The outcome of each reset alone, as seen at the ports, is summarized below from the
specification, section Resets, and the interface description, section Resets and ordering.

===========  ========  ==========================================================================
Reset        Clock     Outcome at the ports
===========  ========  ==========================================================================
rx_rst_n     rx_clk    bcu_turn and bcu_valid are 0. The transmitter abandons its frame within 12
                       tx_clk cycles and sends IDLE words until the first complete frame after
                       relock reaches the fill target. The back-channel buffer is emptied, and the
                       rx configuration is reloaded from the ring node.
tx_rst_n     tx_clk    Both transmit lanes send IDLE words and bcd_turn is 0. The first frame sent
                       afterwards is the first receive frame that starts after the restart. The
                       back-channel buffer is emptied, and the tx configuration is reloaded.
ring_rst_n   ring_clk  ring_out_frame and ring_out_data are 0 and incoming frames are dropped. The
                       first frame accepted has its byte 0 sampled at the third rising edge of
                       ring_clk after release or later. CONFIG returns to its reset value, which is
                       in use in rx and tx within 2 us. The counters, which live in rx, are kept.
===========  ========  ==========================================================================

The models time the release of each reset against its clock as a setup arc.

Test
====

In scan shift, scan_en and test_mode are 1 and all three clocks run at 20 MHz. Full scan uses the eight
chains below (run r12), each inside one clock domain, on scan_in[i] and scan_out[i]. scripts/scan_chains.tcl
writes them as rptr_scan_chains.txt.

=====  ========  ===========  ============  =======
Chain  Clock     scan_in x    scan_out x    Flops
=====  ========  ===========  ============  =======
0      rx_clk    288.190      297.390       782
1      rx_clk    290.030      299.230       782
2      rx_clk    291.870      301.070       782
3      rx_clk    293.710      302.910       782
4      rx_clk    295.550      304.750       782
5      tx_clk    3068.430     3072.110      581
6      tx_clk    3070.270     3073.950      582
7      ring_clk  1951.090     1952.930      198
=====  ========  ===========  ============  =======

The chain description holds one line a chain (index, clock, scan_in, scan_out and length), followed by one
line a flop with its position and instance name, from position 1 at scan_in to the last flop, which drives
scan_out. Instance names are those of the netlist, without escapes. The scan flush simulation (``make
scan-flush``) traces every chain in the netlist and requires the description to give each chain's clock,
length and order exactly. It passed on the eight chains of run r05, and it failed on a description with two
neighbouring flops of chain 3 swapped (``make scan-chains-fault``).

With test_mode at 1 the reset synchronizers are bypassed, so rx_rst_n, tx_rst_n and ring_rst_n reach the
flops' asynchronous resets directly and must be held high while the chains shift. A chip test controller
must hold scan_en and test_mode at 0 in functional mode. Clock gates pass their clocks while scan_en is 1.
The SRAMs are in no chain, their chip selects are inactive while scan_en is 1, and the block has no memory
self-test. Shift is simulated by the scan flush. Capture is simulated by the testbench for the resets
and the first accesses after them (specification, section Modes and scan), but no ATPG pattern was run, so
no fault coverage figure exists.

Chip obligations
================

The chip must meet the following rules, which the block does not check itself:

- Metal density fill is not inserted in the block, and the sign-off did not check density (run r05). The
  chip fills the block's area at chip level on the merged layout, keeps the fill off the reserved met3
  tracks, and checks density there.
- The downstream PHY drives bcd_valid and bcd_data against tx_clk. A byte is accepted at each edge at which
  bcd_turn and bcd_valid are both 1, at most 16 bytes a window. The PHY keeps further bytes for the next
  window and may turn lane 0's line round only while bcd_turn is 1.
- The upstream PHY turns lane 0's line round while bcu_turn is 1 and takes bcu_data at each rx_clk edge at
  which bcu_valid is 1.
- The upstream source must send windows of exactly 24 cycles. The block sends windows of 23 to 25 cycles,
  so two blocks of this design cannot be chained.
- The PHYs connect by abutment at the pin offsets of section 3, and the chip routes over the block only on
  the reserved met3 tracks.
- Every VDD and VSS strap end on both edges is joined, and the chip's grid holds its drop up to the block's
  supply pins to 27 mV.

Estimates resting on the SRAM model
===================================

The SRAM macros have a typical-only Liberty view, which the block times at every corner with a 10% derate,
and their power is the 4 mW a macro that the requirements allow. The figures below rest on these and are
estimates.

==================================================  =========================  ======
Figure                                              Value                      Run
==================================================  =========================  ======
RFM read data to its capture flops, setup at ss     +4.21 ns (lane 0),         r05
                                                    +2.98 ns (lane 1)
RFM read-address pins, setup at ss                  +8.92 ns and +9.42 ns      r05
Block power on the sign-off workload at tt          83.8 mW                    r15
Static IR drop inside the block, as measured        12.0 mV (0.666%)           r15
==================================================  =========================  ======

Every setup and hold slack on an SRAM path at ss and ff shares this caveat. No port path of the timing
models passes through an SRAM, so the models themselves do not rest on the SRAM view.
