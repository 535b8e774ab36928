=========================================
Butuan-RPTR integration notes
=========================================

.. sectnum::
   :depth: 1

Placement in the chip
=====================

The block is a strip of 3833.18 x 870.40 um (run r02) that abuts the receive PHY on its west edge and the
transmit PHY on its east edge. The ports of each edge face the unit they serve, so the PHYs connect by
abutment without long routes. The north edge carries the register ring, scan, test mode and the three
resets. The south edge has no signal pins.

The pin placement is summarized below.

=======  ================  ==========================================================================
Edge     Layer             Pins
=======  ================  ==========================================================================
West     met3, met4 clock  rx_clk, rx_lane0_word, rx_lane1_word, bcu_turn, bcu_valid, bcu_data
East     met3, met4 clock  tx_clk, tx_lane0_word, tx_lane1_word, bcd_turn, bcd_valid, bcd_data
North    met2, met4        ring_clk, ring_in_*, ring_out_*, rx_rst_n, tx_rst_n, ring_rst_n,
                           scan_en, test_mode, scan_in, scan_out
=======  ================  ==========================================================================

West and east pins sit on met3 tracks that are not reserved. The chip's own PHY-to-PHY control and test
routing may use every fourth met3 track (the one nearest the middle of each standard-cell row) over the
logic bands north and south of the macro row, along the full length of the block. The block places no shape
on those tracks.

Routing over the block
======================

Signals inside the block use met1 to met4. met4 and met5 also carry the power grid and the clock trunks.
The chip may route over the block on met5 only between the block's met5 straps, and on the reserved met3
tracks.

Power
=====

The block has one supply net (VDD, 1.8 V nominal) and one ground (VSS). Its supply pins are the ends of the
met5 straps on the west and east edges. The static IR drop inside the block is held to the block's share of
the 3% limit, and the chip's drop up to those pins adds to it, so the chip grid must keep its own share. The
block's power on the sign-off workload, and its measured drop, are given in the run records once measured.

Clocks and resets
=================

rx_clk must come from the upstream PHY's clock recovery and tx_clk from the chip's jitter-cleaning PLL. The
two are asynchronous, and the reframing buffer absorbs up to about 3,500 ppm between them. ring_clk runs at
10 MHz and is asynchronous to both. Each reset may be asserted at any time for at least one cycle of its
clock, and each domain recovers on its own as the specification's reset table states.

Test
====

In scan shift, scan_en and test_mode are 1 and all three clocks run at 20 MHz. Chains 0 to 4 are clocked by
rx_clk, chains 5 and 6 by tx_clk and chain 7 by ring_clk, on scan_in[i] and scan_out[i]. A chip-level test
controller must hold scan_en and test_mode at 0 in functional mode. With test_mode at 1 the reset
synchronizers are bypassed, so rx_rst_n, tx_rst_n and ring_rst_n reach every flop's asynchronous reset
directly and must be held inactive (high) while the chains shift. The SRAMs are not accessed during shift
and have no built-in self-test in this block.

Views
=====

``make views`` builds the hand-off views from the routed database under build/flow/views_out: GDS, the LEF
abstract, a Liberty timing model at each of the three corners (each written in a session of its own),
the netlist, SPEF and the SDC of each mode. They are generated, not committed, and not yet signed off. The
SPEF comes from OpenRCX with the platform's rules, while sign-off extracts its own parasitics.
