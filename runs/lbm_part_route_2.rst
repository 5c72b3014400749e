lbm_part: second pass, the outline for the routed partition
===========================================================

The second pass ran the partition with the changes that route 1 called for: an outline sized for the
routed partition (growth 1.27, 247.3 x 123.7 um), the placement density at the fill plus 0.1, and the top
SRAM row on the M4 track grid. It ran as ``make part-final NUM_CORES=6 PLACE_THREADS=6
PART_CELL_GROWTH=1.27`` on ca6b1d2 with the scripts of eb4fe74 and 41b1356 copied in, through the clock
tree. The M6 keep-out along the channel edge (44ad145) was added at the start of global routing in this
run, where the committed flow adds it in global placement; it only blocks routing, so the placement is
the same.

Placement and clock tree
------------------------

::

   placement: cells fill 37.3% of the free core, density 0.47
   spares: 89 sets, 1780 cells at a 17.0 um pitch, 3.21% of 55450 instances
   Design area 16003 um^2 53% utilization.          (detailed placement)
   [INFO RSZ-0032] Inserted 6035 hold buffers.
   worst slack max -12.6
   worst slack min 11.5
   Design area 17043 um^2 56% utilization.          (after the tree and repair)

The logic now spreads into the band between the SRAM rows. The tree's skew is still about 280 ps between
gated branches (192.6 ps at the merge buffer's entry gates, 476.5 ps at the lane's word gates), and hold
repair again added about 6,000 buffers.

The project's checks on the tree stage's database (``checks/spare_spread.tcl``, ``slvt_share.tcl``,
``utilization.tcl``)::

   spare sets 89, cells 1780, share 2.74% of 64905 instances
   worst point (71.0, 123.0) um, 15.5 um from set 79, over 5796 sample points
   slvt 433 of 64895 cells (0.7%)
   utilization 55.97% (cells 10021 um2, macros 7022 um2, core 30450 um2)

Global routing
--------------

The first global route of this pass, with the tree's non-default rule on its 674 trunk nets, behaved as in
route 1: round after round of 50 extra iterations, each round dropping the rule from a few more nets
(GRT-0273), for over an hour. With the rule taken off every net first, ten iterations left 540 overflows,
most of them on M5::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              415722        202072           48.61%             1 /  1 /  5
   M3              811950        375423           46.24%             1 /  2 / 21
   M4              624656        232583           37.23%             3 /  1 / 90
   M5              674235        127390           18.89%             1 /  5 / 407
   M6              358938         87133           24.28%             2 /  0 / 17
   Total          2885501       1024601           35.51%             8 /  9 / 540

The flow now routes without the rule and leaves that overflow to the detailed router. Repair on the
global route's parasitics (repair_design with incremental global routing) made no visible progress in 40
minutes, so the detailed route below started from a global route without that repair. On the global
route's parasitics the partition then reads setup -97.0 ps and hold -64.2 ps, with slew misses on the
port's response registers.

Detailed routing
----------------

The detailed router (8 threads, seed 42) started at 06:22 from that global route. Its first stop was a
script fault: ``-bottom_routing_layer`` is no longer accepted (DRT-0509), and the layers now come from
``set_routing_layers``. In the second start, pin access and track assignment took about 6 minutes and the
first iteration 25 minutes, with 23 GB of memory at its peak::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 24232.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4979.

The second iteration took about 22 minutes. We stopped the run in its third iteration, which could not
have ended in the time left, so the partition has no routed
database, extraction, GDS or sign-off figure from this pass yet. The same stages of the flow are in the
Makefile (``make part-final``), with the global route's repair in place; the run above left that repair
out after it made no visible progress in 40 minutes.

Checks seen failing
-------------------

``checks/floorplan_check.tcl`` fails on route 1's placed database, which has the top SRAM row off the M4
grid and no M6 strip along the channel edge::

   FAIL u_sram2/u_macro does not keep its M4 pins on tracks
   ...
   FAIL no M6 blockage for signal nets over the north 24 um

It passes on a clean checkout of 6b2fa38 (``make ci-place``, empty HOME): 52.93% placed, outline 246.240 x
123.120 um from that commit's synthesis, four chains of 2,705 to 2,707 flops.

Not checked: extraction, GDS, every sign-off figure of a routed database, flat timing.
