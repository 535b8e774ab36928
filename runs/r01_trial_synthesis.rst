========================================
r01 Trial synthesis at depths 2, 4 and 8
========================================

The full RTL at commit 435d941 was synthesized by ``make synth-trials`` (ORFS, hierarchical, ABC area
script, ss_100C_1v60 and ff_n40C_1v95 Liberty) once for each permitted ``INTERLEAVE_DEPTH``. Cells exclude
the six SRAMs, and buffers count buffers, inverters and ties.

The counts are listed below.

=======  ========  ========  ========  ========  ============
Depth    Cells     Logic     Buffers   Flops     Area (um2)
=======  ========  ========  ========  ========  ============
2        32,613    28,249    4,364     4,346     258,782
4        33,165    28,787    4,378     5,256     278,376
8        38,317    32,713    5,604     7,070     324,148
=======  ========  ========  ========  ========  ============

An earlier trial on the RTL before commit 435d941 gave 32,718, 33,859 and 38,733 cells, with 4,346, 5,256
and 7,070 flops, and the decoders were the main difference (10,745, 10,866 and 12,869 cells a lane).

Depth 8 now comes nearest the planned 36,000 cells (2,317 above against 2,835 below for depth 4). Its
decode latency is 20 D + 6 = 166 cycles, and the latency limit of 98 cycles is stated for depth 4 only. The
design therefore stays at depth 4 until that limit has been restated for depth 8. Depth 4 gives a burst
coverage of 12 bits and depth 8 would give 24.

Not run: placement at depths 2 and 8.
