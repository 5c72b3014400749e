lbm_tile: what the trial global route of placement I is made of
===============================================================

Placement I (``lbm_tile_place_6.rst``) overflows its trial global route by 9,271, and its record names the
NoC bridge's wires as the cause. These runs measure that share before anything is changed for it. Each
starts from placement I's database after scan insertion, changes one thing, places the top again with
the committed regions and routes it globally as ``flow/scripts/tile_trial_route.tcl`` does (capacity
adjustment 0.25 on M3 to M7). The stages were run by hand with the Makefile's commands, 5 to 7 threads.

Probes
------

The first four probes remove wires that a change of the plan would remove, so they bound what that change
can give. ``flow/scripts/trial_without_nets.tcl`` cuts the nets in a copy of the scanned database, which is
then placed again; the design is never changed.

.. list-table::
   :header-rows: 1

   * - probe
     - what was changed
     - trial overflow (M6)
     - Q0, Q1, over the partitions
   * - I
     - nothing (committed placement)
     - 9,271 (5,989)
     - 776, 1,117, 6,626
   * - port
     - the 163 nets between the bridge and stop 0 disconnected
     - 4,667 (2,105)
     - 743, 522, 2,638
   * - pins
     - the 135 nets between the bridge and the NoC pins disconnected
     - 3,138 (1,951)
     - 95, 557, 2,001
   * - both
     - both sets disconnected: the bridge reaches neither the spine nor the foot
     - 1,498 (819)
     - 97, 55, 816
   * - strip
     - the partition's abstract with a 48 um M6 strip along its spine edge instead of 24 um (its LEF
       obstruction edited in a copy of the views)
     - 4,930 (2,915)
     - 499, 706, 3,101
   * - strip and port
     - both of the above
     - 3,012 (1,176)
     - 525, 247, 1,216

The bridge's two sets of wires thus make 84% of placement I's overflow, the NoC pins' nets more than the
port. A wider strip halves the overflow but leaves the bridge's cluster. What stays in ``both`` lies at the
partitions' pin banks, where the ports of two partitions enter the spine at the same height, and over
p2 to p5 in the north half.

Counting the nets named in the router's congestion report of placement I by the units that they join,
stop 1's own nets come first (7,469 entries), then the bridge's through repair buffers (4,516), stop 0's
own nets (4,368) and the partitions' ports at stop 0 (p7 3,525, p0 3,412). The south half of the spine
is full: Q0 and Q1 hold cells at 89.6% and 85.4% of their rows.

NoC pins below the west arm
---------------------------

The NoC pins need not stand at the spine's foot: the requirements place the port on the south edge, and
the router sits at the south-west corner. Placements K and K2 put the 132 NoC pins on the south edge
below the middle of the west arm (x 114.6 to 131.4 um) and the bridge in the west arm beside link W, so
that the pins' nets rise on M7 over p0 and p1 straight to the bridge. The sequencer moves to the east
arm's inner end.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - fill Q0, Q1, west arm, east arm
     - trial overflow (M6)
   * - K
     - NoC pins below the west arm, bridge in the west arm
     - 89.8, 84.3, 78.0, 46.3%
     - 14,432 (29,158 in the M6 total)
   * - K2
     - as K, with the NoC pins' nets left unbuffered
     - 86.4, 84.0, 77.0, 46.4%
     - 8,578 (6,391)
   * - K3
     - as K2, with the NoC pins spread below the bridge's stretch (x 98.5 to 207.5 um, 0.832 um apart)
     - 86.8, 83.6, 76.9, 46.2%
     - 5,609 (3,543)
   * - K4
     - as K3, with the NoC output pins' drivers one size up (the committed scripts)
     - 86.8, 83.6, 76.9, 46.2%
     - 5,785 (3,744)

In K the timing-driven global placement put 1,810 buffers on long nets, those of the NoC pins among them,
and the legalizer moved the pins' buffers into the spine's foot, the rows nearest the pins (``wire1810``
at 248, 3 um for ``noc_in_data[0]``). Each pin's net then ran east over p0 to the foot and back up to the
west arm, on M6 over p0 where the partition leaves none, and the overflow rose to 14,432 over p0 and p1.
K2 keeps the pins' nets out of buffering (``flow/scripts/noc_nets.tcl``: ``set_dont_touch``, released
around scan stitching and every ``repair_timing``, which stop with ODB-0372 on a dont_touch net, with any
buffer that the repair puts on them taken off again). Its overflow then gathered where the 132 pins, 17 um
of edge, fed flops spread over the bridge's 118 um of the arm: each net ran sideways over p0 next to the
pins. K3 spreads the pins over the bridge's stretch, and the overflow fell to 5,609, 40% below placement I.

.. image:: lbm_tile_place_7.png

.. image:: lbm_tile_place_7_congestion.png

The floorplan check (``checks/floorplan_check.tcl``) now wants the NoC pins on the south edge below the
west column. On placement I's database it fails on the 29 NoC pins that stand over the spine, and on
K3's only on the outline, which is one row wider than high (``tile_outline`` in ``signoff/pending``).

K3's map (drawn as in ``lbm_tile_place_6.rst``) keeps three clusters: inside the west arm where the
bridge stands (959), over p1 beside the spine where the bridge's port to stop 0 turns down (the south
half, Q1 496), and the pin banks of the partitions' ports in the spine. Placed with ideal clocks, K3 is at
-176.7 ps (I: -261.5 ps), from stop 1 to link W and in the bridge's outbound FIFO, and 80 NoC output pins
exceed their drivers' capacitance limit by up to 10.3 fF on the unbuffered wires (56.4 fF against 46.1 fF),
so the drivers now take the next size up (``size_noc_drivers``). K4 is K3 with that sizing, placed by the
committed scripts; its trial differs from K3's by 3%.

Clock tree on placement I
-------------------------

The tree stage (``flow/scripts/cts.tcl``) was run once on placement I to see whether the south half takes
the tree. Its first legalization after the tree failed with DPL-0036 under the default reach; with the
tile's reach (``MAX_DISPLACEMENT``, now used there too) it ended, but:

- 194 new cells landed in the spine's first 25 um: 115 hold buffers (HB4xp67) on link S's face inputs,
  the south tap of the clock trunk and link S's gate clocks;
- the legalizer pushed 898 of link S's cells out of the foot, up to 168 um up the spine (``u_link_s/_5374_``
  from y 5.7 to 169.8 um), and the wire length rose by 14% and then by 20% after hold repair;
- setup repair reached -137.2 ps, and after hold repair and legalization the worst path was -1,525.5 ps,
  through link S's gates at 200 to 360 ps each on their new long wires.

So even without overflow, the south half of the spine at 85 to 90% fill does not take the tree and its
hold buffers.

Clock tree and global route on placement K3
-------------------------------------------

To see what the tree does to the wiring, tile route 9 took K3 through the tree stage and the global
route with the Makefile's settings, 12 threads, overflow allowed:

- The tree stage ended at -240.4 ps setup and -3.5 ps hold at SS (TNS -77.2 ns), after 855 hold
  buffers. The legalizer moved cells up to 55.8 um after the tree and 91.7 um after hold repair; 466 of the
  bridge's cells moved more than 20 um. The clk_core tree's latency runs from 392.4 to 811.1 ps (418.8 ps
  skew before the port budgets are re-read).
- 848 new cells landed in the west arm: 364 BUFx12f and 51 BUFx8 of the trunk's west tap and of the
  bridge's and link W's gate clocks, 164 hold buffers, 72 + 43 clones of entry clock gates. The arm, at
  77% before the tree, could not take them.
- The global route then overflowed by 54,478 (M6 42,702, M2 4,584, M4 4,313), most of it in a cluster
  about 100 um across round the bridge's west end at the channel, against 5,609 in the trial. The
  detailed router was stopped at its track assignment, since a route from that state would only repeat
  tile route 8.

So the tree needs room in the arm as well: the bridge and link W fill the west arm to 77% before the tree
adds about 850 cells, most of them large clock buffers.

Probes on K4
------------

The same cuts on K4's scanned database, placed again by the committed scripts:

.. list-table::
   :header-rows: 1

   * - probe
     - what was changed
     - trial overflow (M6)
     - Q0, Q1, west arm, over the partitions
   * - K4
     - nothing
     - 5,785 (3,744)
     - 183, 479, 965, 3,672
   * - K4 resp
     - the 73 nets from stop 0 into the bridge (its responses) disconnected
     - 2,829 (1,810)
     - 162, 231, 225, 1,812
   * - K4 port
     - all 163 nets between the bridge and stop 0 disconnected
     - 2,430 (1,803)
     - 119, 99, 63, 1,775

The responses alone make half of K4's overflow. Served at stop 1, which stands in the spine beside the
west arm's inner end, they would no longer come down the spine's south half. Requests would still enter
at stop 0, so the rule that keeps the run command behind earlier LOADs and register writes would not
change. What is left after that lies at the partitions' pin banks and over p2 to p5.

What follows
------------

- K4 is committed (``flow/scripts/tile_floorplan.tcl``, ``flow/scripts/tile_place.tcl``,
  ``flow/scripts/noc_nets.tcl``). It still fails the trial global route, so ``make`` does not build its
  tree, and the tile was not routed.
- What placement alone could still give is bounded by probe ``both`` (1,498): the bridge's port to stop 0
  is the larger part of what is left. Removing the rest needs room in the spine's south half or fewer wires
  through it, which is a change of the plan: a smaller top (33,387 cells against the plan's 17,000,
  ``lbm_tile_area.rst``), the bridge's responses served at stop 1 (probe K4 resp, 2,829), the whole
  bridge served at stop 1 with its own ordering rule for LOADs (K4 port, 2,430), or a wider M6 strip in
  the partition and a new partition sign-off. None of these reaches zero alone.
- The tree stage on placement I shows that the foot also needs room for the tree and link S's hold
  buffers, whatever the routing.
- Not run: detailed routing past track assignment, extraction and sign-off of any of these placements.
