lbm_tile: first pass to a routed database
=========================================

The tile was carried from synthesis through detailed routing on the views of the routed partition of
route 3 (``build/lbm_part/views``, one Liberty view per corner, each written in a session of its own). The
top is the RTL of 31332d2, synthesized on abba788, where synthesis keeps the RTL's state encoding. The
stages ran by hand in a worktree of abba788 with the Makefile's environment, since make there would have
rebuilt the partition: floorplan to placement at 6 threads, the tree stage at 8, routing at 10.

The picture is the tile after the tree stage: the top's cells fill the cross.

.. image:: lbm_tile_route_2.png

Placement
---------

Synthesis gave 31,643 cells for the top. On the row-aligned floorplan (502.47 x 502.20 um, spine 9.99 um,
channel 9.72 um) the top placed at -44.3 ps on ``clk_core`` and -12.7 ps on ``clk_noc`` with ideal clocks
(TNS -1.48 ns, 42,656 cells, 72.86% of the cross), within the placement target of -50 and -40 ps. The
same floorplan and settings had given -133.4 ps (run 7) and -149.4 ps on the synthesis with one-hot state
recoding. The worst path is in the switch, from an input buffer's valid through the arbitration to an
output's data register.

Clock tree
----------

The trunk balanced the top's flops to the partitions' pins plus their internal delay::

   trunk: partition pins 341.4 ps + 379.5 ps inside, top flops 712.2 ps, 0 pads of 18.6 ps
   trunk: 70 pad buffers

Before the change to the hold buffers, hold repair on the run-7 placement added 4,833 BUFx2 and
legalization then failed in the full cross (DPL-0036). Most misses are the face links' receive registers,
which stand next to their pins, take data straight from them, and are clocked about 60 ps after the
reference register of the port budget at the fast corner. Two trials on that placement:

.. list-table::
   :header-rows: 1

   * - hold repair
     - cells added
     - result
   * - BUFx2 (the platform's dont-use list)
     - 4,833
     - legalization failed (DPL-0036)
   * - hold buffers HB*xp67 allowed
     - 3,407
     - legalized; hold -17.8 ps left (RSZ-0064)
   * - a delay chain per link input pin, then hold repair
     - 470 chain cells, then 3,085 endpoints still to repair
     - setup fell to -299.9 ps on the link inputs; not adopted

The flow now lets hold repair use the HB cells at both levels. On this pass the stage ended at -216.4 ps
setup (TNS -56.0 ns) and -10.6 ps hold with both corners loaded. The worst setup paths end on the clock-gate
enables of the NoC bridge's outbound FIFO entries, decoded from the switch's output register in the same
cycle, while the gates are clocked about 150 ps before their flops. Setup repair is left out of the stage
(it did not converge after the trunk in earlier runs).

Global route
------------

The global route left an overflow of 103,150 (M2 4,017, M3 13,151, M4 10,307, M5 15,065, M6 37,339, M7
23,271), on a total wire length of 963,696 um. It is spread over the whole tile: in the spine and the
channel, and over the partitions, where the top has only M7 and the partitions' M6 edge strips. The top's
wiring does not fit the cross, as the placement records already showed.

Detailed route
--------------

With that overflow the detailed router was given three iterations (``TILE_ROUTE_ITERATIONS=3``), so that the
pass reaches a database and a GDS in one evening; the router counts from iteration 0, so it runs four. The
first three took 2 h 50 min at 10 threads, 17.6 GB at the peak, and the violations fell from 145,177 to
84,428 and 70,333, on 823,484 um of wire.
The third iteration's markers: shorts 24,014 in all (M6 7,240, M7 4,964, M3 4,297, M2 2,909), end-of-line
keep-out 24,983, cut spacing 7,672 (V6 3,869), metal spacing 7,449. They lie where the global route
overflowed, in the cross and over the partitions' edge strips.

What the figures say
--------------------

- The top does not fit a cross of a 9.99 um spine and a 9.72 um channel: 31,643 cells and about 3,400 hold
  cells fill 73% of its rows, and its wiring overflows every layer. The architecture's 800 wires across
  the spine need M7 over the partitions, and the drops from M7 to the cells in the spine crowd M6. Within
  the 10 um limit on channels, the fix lies in fewer top cells and wires: the switch alone synthesizes to 12,106
  cells, against the plan's 17,000 for the whole top.
- The clock-gate enables of the bridge FIFOs now come from registers on the branch ``tile-gate-enables``
  (f01263c: outbound entry enables from 13 logic levels to one inverter, bench passing on its own); the
  switch's input gates fed by the links still see 8 to 13 levels inside ``lbm_link``.
- A retimed switch output stage (branch ``tile-switch-retime``, 95d7a49) placed at -93.7 ps against -149.4 ps
  on the same synthesis, but it drops the register on the switch-to-receiver side of the partition ports,
  which the plan requires, and is not merged.

Not run in this record: the tile's ECO stage, its final stage and GDS (still running when this record was written), its
whole sign-off run and the flat timing on the final netlists (see ``signoff/pending``).
