lbm_tile: first placements of the chain of stops
=================================================

The switch is now a chain of four stops along the spine (``doc/specification.rst``, Exchange). These runs
place the new top on partition route 7's views with the regions of ``flow/scripts/tile_place.tcl`` and
route it globally once, as ``flow/scripts/tile_trial_route.tcl`` does before the clock tree is built. The
stages were run by hand with the Makefile's commands, 4 to 6 threads, each in a folder of its own. No run
reached the clock tree: every trial global route overflowed.

.. image:: lbm_tile_place_5.png

The trial check itself was first run on tile route 7's placement of the crossbar, where it must fail. It
did: total overflow 68,818 (M6 32,712, M7 11,219, M4 7,815), ``FAIL trial global route``.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - netlist
     - what it is
     - cells, um2 synthesized
   * - crossbar (tile route 7)
     - 17835d7
     - 32,294, 4,740
   * - first stops
     - four stops with two-entry class R buffers, each buffer a module of its own
     - 45,965, 6,350
   * - stops, buffers inline, class R one entry (placement s3)
     - as it says, links unchanged
     - 36,465, 5,590
   * - reduced links (placements A, B and C)
     - the link with one message per virtual channel and 4 reads each way
     - 30,660, 4,900

Placements
----------

.. list-table::
   :header-rows: 1

   * - placement
     - regions
     - cross after scan
     - cross placed
     - trial global route
   * - s3
     - stops 1 and 2 in the channel's inner ends, the rest as in C; units at 80% of their stretches
     - 74.1%
     - 81.4%
     - 111,410 (M6 90,839)
   * - A
     - every stop in the spine beside its ports, the bridge and the sequencer in the arms; units at 90%
     - 65.3%
     - not legalized
     - not run
   * - B
     - stops 1 and 2 left to the placer, the rest in regions
     - 65.3%
     - 81.8%
     - 1,187,027 (M6 476,907)
   * - C
     - the committed script: stops 1 and 2 in the channel's inner ends, units at 75%
     - 65.3%
     - 72.6%
     - 37,010 (M6 33,154)

- A: the spine's south half must hold link S, stop 0 and stop 1, 1,954 um2 of cells after scan in 2,184
  um2 of rows. Global placement diverged in one region and went back to its best snapshot, and the
  detailed placer had not legalized the spine after 45 minutes, so the run was stopped.
- B: with stops 1 and 2 free, the placer spread them along the spine and into both arms. Repair after
  the spare sets found 2,051 slew violations on 1,942 nets and inserted 5,205 buffers (C: 435 in 22 nets),
  the cross ended 81.8% full, and the global route asked for 71% of all resources.
- C: the first placement whose regions all fit at 75%. Placed at -80.5 ps (TNS -56.6 ns) with ideal
  clocks. The worst paths run from a stop's credit register through the next stop's arbitration into the
  valid of the first stop's segment buffer, two crossings of the 200 um between stop 0 in the spine and
  stop 1 in the west arm within one cycle.

Fill by region, placement C (``fill`` lines of ``4_place.log``):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells (um2)
     - fill
     - trial overflow (reported gcells)
   * - Q0
     - 1,087
     - 892
     - 82.0%
     - 145
   * - Q1
     - 1,097
     - 736
     - 67.0%
     - 241
   * - centre
     - 96
     - 18
     - 18.4%
     - 0
   * - Q2
     - 1,097
     - 831
     - 75.7%
     - 194
   * - Q3
     - 1,087
     - 870
     - 80.0%
     - 0
   * - west arm
     - 2,118
     - 1,497
     - 70.7%
     - 508
   * - east arm
     - 2,118
     - 1,476
     - 69.7%
     - 524
   * - over the partitions
     -
     -
     -
     - 12,184

Diagnosis
---------

In C 90% of the overflow is on M6 and 94% of it is horizontal, and 88% of the reported gcells lie over
the partitions, in two clusters diagonal to the centre: over p1 (x 175 to 250, y 150 to 225 um) and over
p5 (x 250 to 325, y 250 to 325 um). The nets there are the top's own: segments 0-1 and 2-3 and the port
buses of p1, p6, p2 and p5, which run from the stops in the channel's inner ends to stops 0 and 3 and to
ports on the spine. Over a partition the top has M6 only in the 24 um strips along the spine and the
channel, so every one of these L-shaped routes competes for the strips' few horizontal tracks. The
regions of the cross themselves overflow little (1,612 of 13,796 reported). The crossbar's route 7
placement overflowed 68,818 on the same trial; the chain halves it but does not remove it.

Each layout tried trades one limit for another. Stops 1 and 2 beside their ports in the spine (A) need
89% of the spine's rows. In the channel's inner ends (s3, C) they fit, but their wiring to the spine
crosses the partitions where the top has no horizontal layer. Left free (B) they scatter and repair
doubles the wiring. Three well-founded layouts (s3, A and C, with B as a check of the free placement)
leave the top without a legal, unoverflowed placement, and the tile is not routed further here.

What the figures ask for: stops 1 and 2 of about half their present size, so that they stand in the spine
beside their ports (with per-stop shares of each link's credits instead of class buffers, a segment input
needs two buffers, not six, which takes stop 1 from 18 buffers to 10), or credits that leave the stop's
arbitration one cycle later, which costs the segment's rate. Both are changes to the switch, for the
plan's review.

Not run: the clock tree, detailed routing, extraction and sign-off of the new top.
