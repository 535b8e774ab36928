====================================================
r09 Splitting long nets at every repair (stopped)
====================================================

r09 is ``make signoff`` on a fresh clone of commit b3d8ca4. It stopped at the global-route stage with
overflow, and decided that long nets are not split across the whole design.

Cause looked for
================

The 847 slew pins and 14 capacitance pins of r08 at ss sit on 39 nets, read from r08's final database with
the sign-off's ss parasitics. About thirty of them span 370 to 840 um between their pins, run along the
bottom edge of the macro row, and were routed at two to four times that length. Most carry stacked antenna
diodes from the global-route repair (up to 54 on one net, each on its own stub of wire). The rest are short
nets that the incremental reroutes of the repair rounds had sent far round the macros.

Change tried
============

Every ``repair_design`` of the flow was given ``-max_wire_length 350``. A trial on r08's last database,
outside the flow, had inserted 1,238 buffers at 300 um and 437 at 500 um. In the build the first repair at global route inserted 1,347 buffers in 853 nets,
and the signal pass of the global route then ended with overflow::

   [INFO RSZ-0038] Inserted 1347 buffers in 853 nets.
   Total          1491049        307245           20.61%             2 /  0 / 33
   [ERROR GRT-0116] Global routing finished with congestion.

The same split applied in the first repair round of r08's routed database (a trial outside the flow)
inserted 923 buffers and overflowed by 77. The split did not cut the antenna misses at global route either
(694 against 682). It was taken back, and the nets over their limits after the last round are now repaired
alone (record r11).

Not run
=======

Nothing after global route.
