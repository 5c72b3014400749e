lbm_tile: the top placed in the cross
=====================================

The tile's top now places at full size on the designed floorplan: eight partitions from their placed
abstract, a 9.99 um spine and a 9.99 um channel, 30,707 top cells (4,470 um2 synthesized, 7,873 flops)
in the 8,374 um2 of cross rows. Timing and global routing still miss. Figures are at SS in ``func`` with
ideal clocks and the partitions by their slow Liberty view of the placed partition (before 7b7088d), so
they are estimates. Runs used 4 threads; the trial runs called the stage scripts directly.

.. image:: lbm_tile_place.png

Global placement
----------------

With routability mode on, the placer inflated the cells by a third and diverged::

   [INFO GPL-1012] Total routability artificial inflation: 1806.69 (+33.22%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

Routability mode reads congestion over the partitions too, where the abstract leaves the top only M7. It
is now off, and the placement converges at iteration 537 (about 5.5 minutes) with 71.5% of the cross
filled. Fences per unit were tried twice and dropped: the placer treats a fence as closed to other cells,
which pushed the rest of the cross to 81%, and it stalled. Any target above about 0.9, from inflation,
timing-driven repair or a fence, stalled it too. Without fences each unit lands where the floorplan
intends: the switch at the centre, the link controllers at the ends of their arms, the bridge at the
south end.

Global routing
--------------

The global router withholds a free top layer wherever the layer under it is obstructed. With M7 as the
top layer it kept the top off M7 over the partitions. With M8 in the range at no capacity, M7 resources
rose from 760,189 to 2,772,780, and the overflow of one placement fell from 74,597 to 51,218. An abstract
with M6 also opened in a 24 um strip along the channel edge gave 22,523 on the same placement (run F);
the two changes have not run together.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cross
     - clk_core WNS / TNS
     - clk_noc WNS
     - overflow
   * - A
     - routability off, density 0.72
     - 71.0%
     - -799.0 ps / -801.3 ns
     - -339.5 ps
     - 74,597 (3 rounds)
   * - F
     - A, M6 strip along the channel edge
     - 71.0%
     - not timed
     - not timed
     - 22,523 (3 rounds)
   * - G
     - A, M8 in the range at no capacity
     - 71.0%
     - not timed
     - not timed
     - 51,218 (3 rounds)
   * - final
     - committed scripts, repair after legalization
     - 71.5%
     - -398.8 ps / -427.6 ns
     - -339.5 ps
     - 47,534 (10 rounds)

Of the final overflow, 40,053 is on M6: in the channel, over the partitions within 30 um of it, and on
long horizontal runs over the partitions. Placed wire length is 640 mm, 47% of it on the switch's 15,221
nets. The wiring, not the area, is what does not fit.

Timing
------

The misses are structural, in the RTL:

- switch, -398.8 ps: ``g_input[4].head0[26]`` to ``g_output[8].data_held_n[8]``, about 20 cells of
  destination compare, group arbitration and mux, output arbitration and mux, with 50 to 100 um of wire
  between stages;
- NoC clock, -339.5 ps: the outbound FIFO's read mux feeds the length decode and counter in one cycle;
- crossing bound, -314 ps against 800 ps: the core side decodes the inbound FIFO's stored word straight
  into outbound write enables;
- smaller: the south link's ``tx_valid`` (-145 ps), sequencer to switch (-91 ps), and the single top
  reset register's fanout (-83 ps).

Changes
-------

- placement without routability mode, setup repair after legalization;
- M8 in the global router's range at no capacity (flow/scripts/global_route.tcl);
- the partition keeps M6 free along its channel edge as well as its spine edge;
- reset ports get input delays, so check_setup is clean in ``func``;
- RTL: the switch's group arbitration gets a register stage, the bridge registers the FIFO head word in
  the reading domain, and each top unit gets its own reset copy (in progress).

Not run: routed timing of the final placement (the stage stops at the overflow), shift mode, and the
floorplan check on the new placement.
