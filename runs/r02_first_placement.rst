=================================
r02 First floorplan and placement
=================================

The RTL at commit 435d941 went through ``make place``: synthesis at depth 4, the floorplan, power grid,
scan replacement and stitching, global placement and detailed placement, with ideal clocks. It decided the
outline and showed that the designed floorplan places and globally routes with margin.

Outline
=======

The core was sized from all instance area at the first floorplan (33,165 cells of 278,376 um2, six SRAMs of
1,144,275 um2 and 26,845 taps of 33,588 um2) at 45.00% and a 4.49 : 1 aspect. The floorplan stage builds the
outline once without taps, measures the tap density of the rows left beside the macros and halos, and
solves again.

The resulting outline is listed below.

==================================  =======================
Item                                Value
==================================  =======================
Core                                3812.94 x 848.64 um
Die                                 3833.18 x 870.40 um
Utilization at the first floorplan  45.00%
Macro row bottom edge               231.20 um
South band, core edge to halo       214.88 um
North band, halo to core edge       225.38 um
West and east zones, to halos       266.46 um
Rows with a reserved met3 track     165
==================================  =======================

Placement
=========

The flow's own report gives the figures below (placement parasitics).

==================================  =======================
Figure                              Value
==================================  =======================
Standard cells placed, taps aside   34,180
Timing-repair buffers               2,452
Scan flops, eight chains            5,256
Padded cells (177 masters)          6,292, no violation
Utilization after placement         46.3%
Setup WNS / TNS                     +3.388 ns / 0.000 ns
Global-route probe overflow         0 (met1 23.8%, met2 21.2%, met3 19.1%, met4 5.9%)
Setup WNS on global-route RC        +2.19 ns
==================================  =======================

The worst paths are about 30 gate levels of Chien correction logic, and the recovery paths of the reset
tree. The line from the flow's setup report for the reset tree reads::

   u_aligner0/lock_lost$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_4)   4.731 arrival   7.474 slack (MET)

Units and density
=================

``scripts/unit_map.py`` coloured the placed database by unit (images/r02_unit_map.png; Chien red, BM
orange, syndrome yellow, ring magenta, turnaround purple, encoder light green, framer green, reframe
teal, aligner cyan, deskew blue). Its table, over windows of 20 um, is listed below.

==========  ===========  ====================  ================  ============
Unit        Cells (um2)  x extent (um)         y extent (um)     Peak density
==========  ===========  ====================  ================  ============
Chien       101,489      1,184 to 2,472        8 to 696          0.64
BM          49,764       1,152 to 2,420        644 to 860        0.57
Syndrome    22,779       1,464 to 2,160        636 to 816        0.60
Aligner     29,318       12 to 820             164 to 492        0.60
Encoder     20,566       2,916 to 3,608        560 to 748        0.60
==========  ===========  ====================  ================  ============

No 20 um window has more than 70% cell area (peak 0.64), so the band under the DLY macros does not reach
the 59% average that the plan's review feared for R7, although the Chien evaluators of both lanes stand
under the two DLY macros and not under the RFM macros as the plan intended. BM sits in the north band over
DLY, as planned. The global-route probe found no overflow there. Whether detailed routing agrees is for
the routed run.

RFM read paths (R8)
===================

Slow-corner timing at the RFM read port, on the placed database with placement parasitics and ideal clocks,
is listed below. The read-data figure rests on the typical-only SRAM Liberty and is an estimate.

=====================================================  ========
Endpoint                                               Slack
=====================================================  ========
u_reframe/u_sram_lane0/u_macro/addr1[3]                +10.771
u_reframe/u_sram_lane1/u_macro/addr1[3]                +10.780
u_reframe/read_lane0_data[23] (after dout1)            +5.014
u_reframe/read_lane1_data[27] (after dout1)            +5.014
=====================================================  ========

Not run: clock tree, hold with a built tree, routing.
