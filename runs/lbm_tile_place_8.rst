lbm_tile: M6 between the partition's wires
==========================================

On placement K4 (``lbm_tile_place_7.rst``) the trial global route overflows by 5,785, of which 3,744 on M6,
and most of the rest lies over the partitions beside the spine and the west arm. The partition's abstract
then blocked M6 over the whole outline except the two 24 um strips that the partition keeps free for the
top. The routed partition (route 7) uses far less of the layer than that.

What the partition leaves free
------------------------------

``write_abstract_lef -bloat_factor 0`` on route 7's final database gives the partition's own shapes layer
by layer. Its M6 wiring is 5,091 rectangles; A1's ECO (``runs/lbm_part_a1_eco.rst``) keeps all of them and
adds 18, at x 200 to 222 um and y 67 to 83 um beside the resolver. Counted on the 0.064 um tracks with the
supply straps, in bands of 16 um from the outer end (x = 0) to the spine edge (x = 246.24 um):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0-16
     - 32-48
     - 64-80
     - 96-112
     - 128-144
     - 160-176
     - 192-208
     - 224-240
   * - M6 taken
     - 13.0%
     - 30.8%
     - 34.0%
     - 34.4%
     - 21.3%
     - 27.5%
     - 42.9%
     - 12.9%

Over the whole partition 27.7% of M6 is taken, and the abstract blocked all of it but the strips.

Change
------

``flow/scripts/part_m6_shapes.tcl`` writes the M6 rectangles of a routed partition, without its own
blockages of the strips and without its supply pins, which the abstract keeps as pins. It stops on a
database without routes (seen on route 7's clock tree stage: 0 routed nets, 38 rectangles).
``flow/scripts/part_views.tcl`` then blocks M6 in the abstract only under the union of A0's and A1's
rectangles, 5,109 in all. M1 to M5 stay blocked over the whole outline. The A1 tile is the A0 top with the
A1 partition, so the top keeps clear of A1's new wires as well. The abstract's reader stops on an unread
line of a shape file (seen on a file with a non-numeric field). Liberty views are unchanged (the same
bytes), and the abstract differs from the former one only in its M6 rectangles.

The placement does not read M6's blockages: placement K4 with the new abstract is the same, cell for
cell (the same checksum of every instance's location). Only the routing differs.

Trial global route
------------------

Placement K4, 8 threads, ``flow/scripts/tile_trial_route.tcl`` (capacity adjustment 0.45 on M2 and 0.25
on M3 to M7), as in ``lbm_tile_place_7.rst``:

.. list-table::
   :header-rows: 1

   * - run
     - abstract
     - overflow (M6)
     - Q0, Q1, Q2, Q3, west arm, over the partitions
   * - K4
     - M6 blocked but the strips
     - 5,785 (3,744)
     - 183, 479, not kept, not kept, 965, 3,672
   * - K4 M6
     - M6 blocked under the partition's wires
     - 3,434 (1,678)
     - 197, 425, 151, 251, 686, 1,707
   * - K4 M6, no stacks
     - as K4 M6, with the tile's via stacks from M2 to M7 taken out of a copy of the placed database
     - 3,253 (1,622)
     - 201, 386, 114, 246, 631, 1,658
   * - K4 M6 resp
     - as K4 M6, with the 73 nets from stop 0 into the bridge disconnected in a copy, placed again
     - 1,543 (not kept)
     - 138, 175, 145, 163, 114, 794

The new abstract takes 41% off K4's trial overflow. M6 still overflows by 1,678, in places where the
partition's own wires fill a gcell's tracks: over p1 at x 180 to 226 um and y 160 to 222 um, 438 of the
overflowing gcells have no horizontal capacity at all. By the units that their nets join (entries of the
congestion report): the bridge and the placement's repeaters on its long nets (291), repeaters alone (88),
repeaters and stop 0 (82), the bridge and the NoC pins (61).

The probe without the via stacks was run because the arm's overflowing gcells show a horizontal capacity
of 3 against 21 in their neighbours. Taking out every stack under the M7 straps (16,775 vias) changed the
overflow by 5%, so the stacks are not the cause. Those gcells are over the partitions' edge strips, next
to the channel, where the partitions' M6 supply straps run along the edge.

Where the rest lies
-------------------

The congestion report of K4 M6 keeps the west arm cluster round the bridge at x 140
to 152 um, the column over p1 where the bridge's port turns down, and the spine's four pin banks. Counted
by the units that the nets in each cluster join:

- west arm: the bridge's own nets (4,162 entries), stop 1's through placement repeaters (723), link W's
  (302);
- over p1 beside the spine: the bridge and its repeaters (291), the bridge's port to stop 0 (82 + 11);
- the spine: stop 1's own nets (4,515), stop 2's (1,476), the ports of p4, p3, p7 and p0 at their stops
  (1,260, 1,236, 1,024 and 893), link N (1,035) and link S (745).

Without the bridge's responses from stop 0 (K4 M6 resp) the west arm falls to 114 and what is left is
the spine's pin banks, where the ports of two partitions enter the spine at one height (vertical overflow
at y 80, 200, 290 and 410 um, 40 to 90 each side), and the spine's foot (the south edge pins, 255).

Placement L: the bridge at the arm's inner end
----------------------------------------------

In K4 the bridge stood after link W (x 93.9 to 212.2 um) and left 24 um of the arm empty before stop 1's
W link input at the inner end, while its port to stop 0 came down over p1 through the gcells that the
partition's M6 fills. Placement L (committed in f6b333f, then replaced by U below) takes the bridge's
stretch from the arm's inner end, after stop 1's W link input (x 118.3 to 236.6 um), and the NoC pins
follow it (x 118.22 to 227.22 um, 0.832 um apart), so that the pins' nets still rise straight to the
bridge. The floorplan check still
passes its NoC rule (pins below the west column). Same threads and settings:

.. list-table::
   :header-rows: 1

   * - run
     - overflow (M6)
     - Q0, Q1, Q2, Q3, west arm, over the partitions
   * - K4 M6
     - 3,434 (1,678)
     - 197, 425, 151, 251, 686, 1,707
   * - L
     - 2,616 (1,595)
     - 156, 343, 151, 149, 134, 1,667

The fill by region is within 1% of K4's (Q0 85.9, Q1 83.5, centre 83.6, Q2 78.8, Q3 85.6, west arm 76.8
and east arm 46.3%; the cross 72.8%, 6,334 um2 of cells). The west arm's overflow fell from 686 to 134.
Over p1 the column beside the spine stays (822 at x 190 to 226 um, y 160 to 222 um): by the units that
its nets join, the bridge and the placement's repeaters on its long nets (401), repeaters alone (325),
the NoC pins and the bridge (165), repeaters and stop 1 (160). Those nets leave the full arm as early as
they can and run across p1 on M6 where the partition's wires leave no track.

Placed with ideal clocks (``flow/scripts/report.tcl``), L is at -163.3 ps setup at SS (TNS -31.5 ns) and
-6.1 ps hold. The worst path runs from ``noc_out_ready`` to the outbound FIFO's read pointer over the
pin's unbuffered net; within clk_core it is -82.8 ps, from stop 1's input buffer to link W's switch input.


A probe bounds what a wider strip in the partition would add. In a copy of the views, every M6
rectangle of the partition's wiring within 48 um of its spine edge was taken out of the abstract (1,231
rectangles dropped, 611 cut at x = 198.24 um), as if the partition kept M6 free there; the partition was not
routed again, so the probe does not show whether it could give up those tracks (its M6 takes 43 to 60%
of the band between 24 and 48 um). Placement L from the floorplan, 6 threads:

.. list-table::
   :header-rows: 1

   * - run
     - overflow (M6)
     - Q0, Q1, Q2, Q3, west arm, over the partitions
   * - L
     - 2,616 (1,595)
     - 156, 343, 151, 149, 134, 1,667
   * - L s48
     - 1,651 (not kept)
     - 136, 252, 131, 142, 120, 861

So the strip would halve what lies over the partitions, and leave the spine's own overflow (about 660)
where it is.

Both plan changes together, on placement U with the committed trunk (probe U s48 resp, 6 threads): the
abstract of the 48 um strip, and the 73 response nets from stop 0 into the bridge disconnected in a copy
of the scanned database, then placed again, routed in trial, through the tree stage and the global route:

.. list-table::
   :header-rows: 1

   * - run
     - trial overflow
     - after the tree: setup, TNS, hold
     - global route after the tree (M6, M2, M4)
   * - U (tile route 13)
     - 3,159
     - -103.0 ps, -22.3 ns, +11.3 ps
     - 6,164 (3,614, 503, 753)
   * - U s48 resp
     - 1,422
     - -103.5 ps, -17.1 ns, +6.1 ps
     - 4,183 (1,986, 479, 668)

Even with both changes the wiring does not fit the cross.

The tree on the new abstract
----------------------------

Tile route 10 took placement K4 with the new abstract through the tree stage and the global route with
the Makefile's settings, 6 threads, overflow allowed, to see what the tree adds:

- The tree stage ended at -250.7 ps setup and -3.1 ps hold at SS (TNS -66.8 ns), after 852 hold buffers.
- The global route then overflowed by 37,312 (M6 27,136, M2 3,836, M4 3,531), against 54,478 on K3 with
  the former abstract (tile route 9). Demand rose by a quarter over the trial's (1,256,693 against
  1,007,756).
- Most of it lies in one cluster of about 60 um round the bridge's west end in the arm (x 95 to 150 um),
  where the arm holds cells at 85 to 89% of its rows after the tree from x 40 to 180 um (10 um bins,
one of them at 57%).

So the tree needs room in the arm that the bridge and link W leave it only at about 75% before the tree,
whatever the routing.

Clock tree
----------

On tile route 9 (``lbm_tile_place_7.rst``) the tree stage added 1,302 clock buffers to the top. The tree
builder gives every net that it builds below the trunk (each tap, each clock gate and each copy of a gate)
the trunk's BUFx12f as its root: 248 of them, with 215 load cells for balancing. Of the 249 nets that it
built on K4, 80 have at most 16 flops and 120 at most 32, and the builder still gave a net of 11 flops a
root and two buffers below it (its log: 110 nets with 3 buffers, 90 with 5, 40 with 9).

``flow/scripts/clock_trunk.tcl`` now lets a clock gate, or a copy of it beside its flops, drive a group of
at most 24 flops itself as ``ICGx4``, and builds trees only for the other nets. The balancing step pads the
ungated groups as before. Tile routes 11 and 12 took placement L through the tree stage and the global
route, 3 threads each, with the former and the new trunk:

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - after the tree: setup, TNS, hold at SS
     - hold buffers
     - global route overflow (M6, M2, M4)
   * - tile route 11
     - every net below the taps built by the tree builder
     - -204.1 ps, -66.9 ns, -18.4 ps
     - 845
     - 21,825 (13,858, 2,892, 2,673)
   * - tile route 12
     - 104 gates drive their flops alone
     - -157.3 ps, -40.2 ns, -2.9 ps
     - 792
     - 11,598 (6,858, 1,568, 1,581)

On tile route 12 the slowest clock at a flop behind such a gate switches in 55.2 ps at TT on wires estimated
from the placement (``u_link_w/g_in_vc[1].g_entry[0]``), against the tile's 60 ps limit, which the routed
wires may still exceed. What overflows after the tree lies in the bridge's stretch of the west arm and over
the partitions beside it (x 125 to 175 um, 6,780 of the 11,431 that the report lists), which holds cells at 85
to 89% of its rows, while the 30 um between link W and the bridge hold 4 to 23%: the bridge's stretch had been
sized at 80% and its cells stay in it after the regions are lifted.

Placement U: the bridge in all the room that the arm has
--------------------------------------------------------

After the tree the bridge's stretch of L is full while the 24 um between link W and the bridge stay
empty. Placement U (the committed scripts) gives the bridge all of the arm that link W and stop 1's W
link input leave (x 93.9 to 236.6 um, 66% of its rows at the units' sizes after scan) and keeps the
trunk of tile route 12. A probe U2 also padded the bridge's cells by a site on each side for global
placement. Each from the floorplan, 6 threads:

.. list-table::
   :header-rows: 1

   * - run
     - placed: setup, TNS, hold (ideal clocks)
     - trial overflow
     - after the tree: setup, TNS, hold
     - hold buffers
     - global route after the tree (M6, M2, M4)
   * - L (tile route 12)
     - -163.3 ps, -31.5 ns, -6.1 ps
     - 2,616
     - -157.3 ps, -40.2 ns, -2.9 ps
     - 792
     - 11,598 (6,858, 1,568, 1,581)
   * - U (tile route 13)
     - -136.8 ps, -21.2 ns, -8.8 ps
     - 3,159
     - -103.0 ps, -22.3 ns, +11.3 ps
     - 213
     - 6,164 (3,614, 503, 753)
   * - U2, padded bridge
     - not timed
     - 48,083
     - stopped
     - stopped
     - stopped

The trial, which sees no tree, is 21% worse on U than on L, since the bridge's west cells lie further
from the spine; after the tree U's global route has half of L's overflow, and its hold is met without
the 580 hold buffers more that L needed. The global placer still leaves x 90 to 120 um nearly empty (5 to
23% of the rows after the tree) and packs the bridge's cells into x 130 to 230 um (81 to 90%): its target
density (0.79, the cross's fill plus 0.1) holds for the whole cross. With the bridge's cells padded, the
placer's iterations diverged (GPL-0323) and it went back to a snapshot at overflow 0.193, and the
trial overflowed by 48,083; U2 was stopped in its tree stage. Every tile placement here (K4, L and U)
ends the same way, going back to its iteration 326 to 328 at an overflow of 0.19 after a divergence,
which ``lbm_tile_place_5.rst`` first recorded.

After the tree on U, the overflow lies over p1 beside the spine (x 170 to 225 um, y 150 to 210 um), where
the bridge's long nets cross p1 on M6, in the arm at x 125 to 185 um and at the spine's pin banks.

Placement U's cells by unit, its trial's overflow and the global route's after the tree, by gcell
(horizontal in orange, vertical in blue), drawn as in ``lbm_tile_place_6.rst``:

.. image:: lbm_tile_place_8.png

.. image:: lbm_tile_place_8_congestion.png

.. image:: lbm_tile_place_8_tree.png

What follows
------------

- The committed flow writes the partition's abstract with the M6 wiring of both revisions, gives the
  bridge the rest of the west arm, and lets small clock gates drive their flops alone. The tile's trial
  on placement U is 3,159 (2,616 on L), still not zero, so ``make`` does not build its tree, and the tile
  was not routed. After the tree U's global route overflows by 6,164.
- Serving the bridge's responses at stop 1, a change of the plan, would leave 1,543 on K4 with the new
  abstract, nearly all at the spine's pin banks and foot. A 48 um strip in the partition would leave 1,651
  on L. Both on U leave 1,422, and 4,183 after the tree. Neither reaches zero, and the tree then adds about a quarter to the demand and fills the west arm
  to 85 to 89%: the cross holds the top's cells at 73% before the tree, and the top (33,387 cells
  synthesized) is about twice the plan's 17,000.
