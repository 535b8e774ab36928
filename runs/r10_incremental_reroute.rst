==================================================
r10 Antenna passes on a met4 grid (stopped)
==================================================

r10 is ``make signoff`` on a fresh clone of commit 4ac5b31. It stopped in the first repair round, and
decided that the repair rounds stop using the incremental global router.

Changes against r08
===================

- The routed antenna passes reroute clock nets and signal nets in separate incremental global routes, the
  signal pass on a grid that ends at met4. On r08's last database the incremental router had given 69 of
  396 rerouted test nets met5 guides with the clock range up to met5, and none with the grid ending at
  met4.
- ``clear_met5_signals``, which never changed a guide, is gone.
- Trunk guides below met4 are lifted to met4 or met5 after the global route (record r11).
- The new eco-slew stage repairs the nets still over their slew or capacitance limit after the last round.

Result
======

Synthesis to detailed routing reproduced r08 (the same repair counts at global route). In the first repair
round, after the sizing of the tree and the full reroute, the first antenna pass found 137 violating pins,
and the incremental global route then aborted::

   [INFO FLW-0830] Pass 1: 137 violating pins on routed nets.
   Assertion '__n < this->size()' failed.
   7# grt::GlobalRouter::removeWireUsage(odb::dbWire*)
   10# grt::GlobalRouter::endIncremental(bool)

A trial of eco-slew on r08's last round, run outside the flow with the incremental router, had shown the
other fault of that router: it sent a net of 0.2 mm (net1236) through 3.1 mm of guides round the decoder1
SRAM, and the net stayed over the slew limit. A plain global route, which skips every routed net, gave
the same net 0.6 mm of guides. r11 reroutes by plain global routes only.

Not run
=======

Everything after the first antenna pass of the first repair round.
