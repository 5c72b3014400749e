lbm_tile: placements of the chain of stops with link shares
===========================================================

Placement C (``lbm_tile_place_5.rst``) showed that stops 1 and 2 with class buffers (872 um2 each) fit
neither beside their ports in the spine nor in the channel's inner ends without overflowing the trial
global route. The switch now holds per-stop shares of each link's input instead (2cb3e8c). Stops 1 and 2
came down to 557 um2 and the links grew from 290 to 562 um2 (``lbm_tile_area.rst``). These runs place that
top on partition route 7's views and route it globally once, as ``flow/scripts/tile_trial_route.tcl`` does
before the clock tree. The stages were run by hand with the Makefile's commands, 4 to 6 threads, each in a
folder of its own. No run reached the clock tree, since every trial global route overflowed. The committed
regions (``flow/scripts/tile_place.tcl``) are those of placement I, pictured here.

.. image:: lbm_tile_place_6.png

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - regions
     - fill after placement (Q0, Q1, centre, Q2, Q3, west arm, east arm)
     - trial overflow (M6)
   * - D
     - class buffers (placement C's)
     - stops 1 and 2 each in one box that covers their spine stretch and their arm's inner end
     - Q1 85.9%, Q2 89.2%, centre 97.9%
     - 361,113
   * - E
     - shares, first synthesis (33,439 cells)
     - every stop in the spine beside its ports, the W and E link inputs of stops 1 and 2 in the arms'
       inner ends, the bridge in the west arm, the sequencer in the east arm; 80%
     - 89.8, 85.6, 82.1, 78.9, 85.8, 77.1, 46.8%
     - 10,086 (6,978)
   * - F
     - as E
     - as E, with stops 1 and 2's inputs from across the centre in the arms too; 76%
     - 86.9, 83.6, 66.2, 75.9, 83.3, 81.0, 50.3%
     - 18,523 (12,554)
   * - G
     - shares, committed RTL (33,387 cells)
     - as F, with the NoC pins 45 um west of the spine
     - 87.3, 82.4, 67.1, 76.1, 83.2, 80.5, 49.9%
     - 23,872 (18,157)
   * - H
     - committed RTL
     - as E
     - 90.0, 85.4, 80.8, 79.2, 85.8, 76.9, 46.4%
     - 10,616 (7,186)
   * - I
     - committed RTL
     - as E, with the bridge in the east arm and the sequencer in the west arm
     - 89.6, 85.4, 80.9, 79.0, 85.9, 46.7, 77.4%
     - 9,271
   * - J
     - committed RTL
     - as I, with the bridge at the east arm's inner end, before stop 2's E link input
     - 89.7, 85.0, 84.2, 79.3, 85.8, 46.7, 77.8%
     - 6,572 with the adjustment of 0.15 (below)

Trials of the same placements with other router settings:

.. list-table::
   :header-rows: 1

   * - placement
     - setting
     - trial overflow (M6)
   * - E
     - 60 rounds of rip-up and reroute in place of 10
     - stopped after 21 rounds in 40 minutes
   * - E
     - capacity adjustment 0.15 on M3 to M7 in place of 0.25
     - 4,890 (4,178)
   * - H
     - 0.15
     - 4,888
   * - I
     - 0.15
     - 4,266 (3,333)
   * - I
     - 0.10
     - 2,232

Placed timing, with ideal clocks and the placement's wire estimate after repair: E -149.0 ps (TNS -23.3 ns),
H -254.0 ps (-46.4 ns), I -261.5 ps (-42.4 ns). The worst paths run from ``noc_out_ready`` through the
bridge's outbound logic (about 250 um from the pin), then from stop 1 to link W and stop 2 to link E across
the arms.

Diagnosis
---------

With every stop in the spine (E, H) the overflow falls to a quarter of placement C's. What is left is
horizontal, on M6, and three quarters of it lies over p1 (x 175 to 245 um, y 125 to 225 um), beside stops
0 and 1 (congestion map below). The nets there are mostly the NoC bridge's: its port to stop 0 and the NoC pins at
the foot. About 330 wires leave the bridge in the west arm, turn at the junction and run down the spine's
band to stop 0 and the foot. Over a partition the top has M6 only in the 24 um strip along the spine, so
routes that come down on M7 west of that strip have no horizontal layer on which to reach the spine. The
router reads the route through the strip as full, because the strip also carries the wiring of stops 0 and
1, which fill 85 to 90% of the spine's rows there.

.. image:: lbm_tile_place_6_congestion.png

The map is placement I's trial, drawn from the router's congestion report by
``flow/scripts/congestion_map.py`` (orange horizontal, blue vertical overflow, 2 um a pixel).

The checks of that reading:

- Moving the bridge to the east arm (I) moves the cluster over p6 and leaves the west side clean.
- Moving the NoC pins west of the spine (G) adds a cluster over p0, since the pins' buffers are legalized
  into the spine's foot.
- Moving stop 1's input from stop 2 into the arm (F) doubles the overflow in the west arm.
- With 15% of M3 to M7 withheld instead of 25% (Eadj, Hadj, Iadj) the overflow halves, but the cluster
  stays, since it lies where the partitions leave no capacity at all. At 0.10 it is still 1,868 over the
  partitions. The flow keeps 0.25, because a lower figure only moves the overflow into detailed routing.
- The bridge at the east arm's inner end (J) crowds the arm's junction with the E link's bus and does
  worse than I at the same setting (6,572 against 4,266).

The bridge cannot stand in the spine. Link S, stop 0 and stop 1 take 1,739 um2 after scan of the south half's 2,232
um2 of rows (78%), and the bridge alone is 818 um2 after scan. Stop 1 in the arm in its place would bring the same
number of wires down the same band as its segment to stop 0.

What the figures ask for: fewer wires between an arm and the spine's south half, or more horizontal layer
beside it. The NoC bridge's port to stop 0 and its NoC pins carry about 330 wires through one strip. Each
of these would remove the cluster at its cause, and each is a change to the plan or to the signed-off
partition:

- A wider M6 strip along each partition's spine edge (a partition change and a new partition sign-off).
- The bridge served at stop 1 or 2, beside the arm where it stands, with the order of LOADs and the run
  command kept by acknowledging LOADs too (the ordering rule of configuration writes changes).
- A narrower bridge port, for example payload flits of 32 bits between the bridge and stop 0.

Not run: the clock tree, detailed routing, extraction and sign-off of this top.
