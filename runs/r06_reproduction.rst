======================================
r06 Reproduction from a clean checkout
======================================

r06 is ``make signoff`` on a fresh clone of commit 879d641 (the flow of r05 with the locked limits taken
again), started with an empty HOME and its own build folder. Its purpose was to show that the committed
flow rebuilds r05 with no stage stamp written by hand. r04 had written the stamps of the tree stage and of
global routing by hand after their inputs changed in form only.

Result
======

Every database from synthesis through detailed routing came out byte for byte equal to r05's, the tree
stage and global routing included. The MD5 sums of the first 12 hex digits are listed below.

=============================  ==============  ==============
Database                       r05             r06
=============================  ==============  ==============
1_2_yosys.v (synthesis)        30da46a2054a    30da46a2054a
2_floorplan.odb                b1dbc5d1bcfe    b1dbc5d1bcfe
5_global.odb                   5ba1989e48c1    5ba1989e48c1
6_detail.odb                   c494b20d5d91    c494b20d5d91
7_cts.odb                      a1d2602aaa1a    a1d2602aaa1a
8_1_global_route.odb           a32c1a7e8e68    a32c1a7e8e68
8_2_route.odb                  691bba2a2072    691bba2a2072
=============================  ==============  ==============

Synthesis to detailed routing took 37 minutes on 8 threads (detailed routing 18 of them).

Not run
=======

The run was stopped in the first repair round (``eco``) to free the machine for the new clock trees of r07,
so the repair rounds, the GDS, the views and the sign-off of this checkout did not run. The repair rounds
had been rebuilt from their stamps in r05 and reproduced that database byte for byte.
