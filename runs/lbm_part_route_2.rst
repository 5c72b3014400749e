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

Not checked yet: detailed routing, extraction, GDS and every sign-off figure.
