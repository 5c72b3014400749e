Runs
====

Timing is at SS in the functional mode. Before the clock tree it uses ideal clocks and wires estimated from
the placement.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells and macros)
     - record
   * - place 1
     - lbm_part
     - detailed placement
     - -179.6
     - -59.5
     - +13.7 (ideal clock)
     - not routed
     - not routed
     - 15,437
     - lbm_part_place_1.rst
   * - place 2
     - lbm_part
     - detailed placement
     - -208.1
     - -61.6
     - -5.1 (ideal clock)
     - not routed
     - not routed
     - 15,112
     - lbm_tile_place_1.rst
   * - tile place 1
     - lbm_tile
     - global placement, failed (GPL-0301)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 8,550 in the cross, partitions aside
     - lbm_tile_place_1.rst
   * - tile trial 1
     - lbm_tile (reduced top, not committed)
     - detailed placement
     - -623.0
     - -681.2
     - -6.1 (ideal clock)
     - not routed
     - not routed
     - 6,965 in the cross, partitions aside
     - lbm_tile_place_1.rst
   * - place 3
     - lbm_part
     - detailed placement
     - +14.9
     - 0.0
     - +21.7 (ideal clock)
     - not routed
     - not routed
     - 57,049 cells, 55.43%
     - lbm_part_place_3.rst
   * - route 1
     - lbm_part
     - global route, stopped (no convergence after three rounds)
     - +8.1 (after the tree, both corners)
     - 0.0
     - +10.9 (fast corner, after the tree)
     - not converged
     - not routed
     - 16,933, 60%
     - lbm_part_route_1.rst
   * - tile place 2
     - lbm_tile
     - global route, failed (GRT-0116)
     - -398.8 (clk_core), -339.5 (clk_noc)
     - -427.6
     - -6.2 (ideal clock)
     - 47,534
     - not routed
     - 5,990 in the cross (71.5%), partitions aside
     - lbm_tile_place_2.rst
   * - tile run 3
     - lbm_tile
     - clock tree, stopped in setup repair
     - -838.9 (clk_core, before repair)
     - -191.4
     - not reached
     - not routed
     - not routed
     - tree latency 554 to 1,480 ps
     - lbm_tile_place_3.rst
   * - tile run 4
     - lbm_tile (retimed top)
     - detailed placement
     - -170.1 (clk_core), -86.2 (clk_noc)
     - -124.3
     - -6.1 (ideal clock)
     - not routed
     - not routed
     - 6,313 in the cross (71.1%), partitions aside
     - lbm_tile_place_3.rst
   * - route 2
     - lbm_part
     - global route (overflow 540, left to the detailed router); detailed route started
     - -12.6 after the tree; -97.0 on the global route, without repair there
     - -1.4 (global route)
     - +11.5 after the tree; -64.2 on the global route
     - 540
     - 4,979 after two iterations, not finished
     - 17,043, 56%
     - lbm_part_route_2.rst
   * - route 3
     - lbm_part
     - routed, extracted, GDS
     - -93.7 placed; -102.4 after the tree; -191.4 extracted
     - -14.5 (extracted)
     - +14.6 after the tree; -59.8 extracted (FF)
     - 255
     - 39 after ten iterations (37 shorts)
     - 17,188, 57%
     - lbm_part_route_3.rst
   * - tile run 5
     - lbm_tile (bridge retimed, 31332d2)
     - detailed placement, on the views of route 3's tree stage
     - -20.3
     - -0.15
     - -6.0 (ideal clock)
     - not routed
     - not routed
     - 6,279 in the cross
     - lbm_tile_route_1.rst
   * - tile run 6
     - lbm_tile (designed clock trunk)
     - clock tree; global route stopped at pin access (DRT-0073)
     - -218.4 after the tree, setup repair left out
     - -37.9
     - +12.4 after hold repair (4,642 buffers)
     - not reached
     - not routed
     - 249,661 with the partitions
     - lbm_tile_route_1.rst
   * - tile run 7
     - lbm_tile (row-aligned floorplan)
     - detailed placement, on the views of route 3's tree stage
     - -133.4
     - -14.4
     - not reported
     - not routed
     - not routed
     - 248,846 with the partitions
     - lbm_tile_route_1.rst
   * - route 4
     - lbm_part (2afedce, branch part-write-retime)
     - routed, extracted, GDS, whole sign-off run started
     - +3.9 placed; -28.1 after the tree; -68.0 extracted
     - -0.34 (extracted)
     - +14.8 after the tree; -59.3 extracted (FF, scan paths between lane banks)
     - 108
     - 2 after ten iterations
     - 17,024, 56.40%
     - lbm_part_route_4.rst
   * - tile route 2
     - lbm_tile (abba788, on route 3's views)
     - placement -44.3 (clk_noc -12.7); tree; global route; detailed route of four iterations running
     - -44.3 placed; -216.4 after the tree (setup repair left out)
     - -1.48 placed; -56.0 after the tree
     - -10.6 after hold repair (HB cells)
     - 103,150
     - 70,333 after three iterations
     - 249,669 with the partitions
     - lbm_tile_route_2.rst
   * - route 5
     - lbm_part (05a9470)
     - routed, extracted, GDS, whole sign-off run
     - -35.0 placed; -150.8 after the tree; -146.9 extracted
     - -4.90 (extracted)
     - -18.9 extracted (FF)
     - 210
     - 26 after eleven iterations
     - 17,018, 56.38%
     - lbm_part_route_5.rst
   * - tile route 3
     - lbm_tile (4309ec2, on route 5's views)
     - routed one iteration, extracted, GDS, whole sign-off run started
     - -95.6 placed (clk_noc -27.6); -228.0 after the tree; -384.2 extracted
     - -38.4 placed; -361.7 extracted
     - +12.9 after the tree; -21.1 extracted
     - 68,250
     - 96,088 after one iteration
     - 249,606 with the partitions
     - lbm_tile_route_3.rst
   * - route 6
     - lbm_part (03f95eb, pin plan of 7bc1db2)
     - routed, extracted, GDS, whole sign-off run
     - +3.9 placed; +11.6 after the tree; -7.6 extracted
     - -0.008 (extracted)
     - -4.1 extracted (FF)
     - 0
     - 12 after ten iterations
     - 17,083, 56.59%
     - lbm_part_route_6.rst
   * - tile route 4
     - lbm_tile (03f95eb, on route 6's tree-stage views)
     - routed one iteration, extracted, GDS, whole sign-off run
     - -196.4 placed (clk_noc -31.2); -250.2 after the tree; -470.7 extracted
     - -128.4 placed; -464.7 extracted
     - +11.7 after the tree; -25.2 extracted
     - 111,745
     - 156,316 after one iteration
     - 249,732 with the partitions
     - lbm_tile_route_4.rst
   * - tile place, switch 83b510e
     - lbm_tile (83b510e, on route 6's tree-stage views, scratch folder)
     - detailed placement
     - -6.1 (clk_noc +4.8)
     - -0.012
     - -6.0 (ideal clock)
     - not routed
     - not routed
     - 6,240 in the cross, partitions aside
     - lbm_tile_route_4.rst
   * - tile synthesis, gate enables
     - lbm_tile (synthesis only, partition views of route 4's tree)
     - synthesis, timed with ideal clocks
     - -638.1 (unbuffered seq_face, unchanged); clock-gate enables +244.2, from +243.0
     - -15.3 (unchanged)
     - -19.3 (ideal clock, unchanged)
     - not placed
     - not placed
     - 31,268 cells, from 31,179
     - lbm_tile_gate_enables.rst
   * - tile synthesis, RTL check
     - lbm_tile (83b510e's switch, kept reset stage, packed link arrays)
     - synthesis, sign-off ``rtl`` on the unplaced netlist
     - not timed
     - not timed
     - not timed
     - not placed
     - not placed
     - 32,643 cells, from 32,528
     - lbm_tile_rtl_check.rst
   * - bench, mutant survivors
     - lbm_part and lbm_tile (RTL bench only)
     - RTL simulation of the draws' survivors
     - not timed
     - not timed
     - not timed
     - not placed
     - not placed
     - unchanged RTL
     - bench_mutants.rst
   * - tile route 5
     - lbm_tile (83b510e, on route 6's final views)
     - routed one iteration, extracted, GDS
     - -6.1 placed (clk_noc +4.8); -5.7 after the tree; -110.8 on the global route; -224.7 extracted
     - -0.012 placed; -77.8 extracted
     - +13.9 after the tree; -47.1 on the global route; -22.6 extracted
     - 82,790
     - 115,580 after one iteration
     - 248,776 with the partitions
     - lbm_tile_route_5.rst
   * - route 7
     - lbm_part (route 6 through three ECO rounds, 68c4d9a and ff9d178)
     - routed, extracted, GDS, whole sign-off run
     - +2.6 after round 1; +5.1 after round 2; +7.8 extracted
     - 0.0 (extracted)
     - -18.1 after round 1; +8.5 after round 2; +3.5 extracted (FF)
     - 0 (incremental)
     - 0 after each round
     - 17,119, 56.72%
     - lbm_part_route_7.rst
   * - tile route 6
     - lbm_tile (17835d7, on route 7's views)
     - routed one iteration, extracted, GDS
     - -3.8 placed; -5.3 after the tree; -129.9 on the global route; -231.5 extracted
     - -0.005 placed; -93.0 extracted
     - +12.9 after the tree; -32.2 on the global route; -31.3 extracted
     - 73,778
     - 99,939 after one iteration
     - 249,536 with the partitions
     - lbm_tile_route_6.rst
   * - tile route 7
     - lbm_tile (17835d7 synthesis, flow of 623058e, on route 7's views)
     - routed one iteration, extracted, GDS
     - -0.1 placed; -1.7 after the tree; -130.4 on the global route; -249.6 extracted
     - -0.0001 placed; -87.9 extracted
     - +14.8 after the tree; -43.0 on the global route; -56.1 extracted
     - 79,448
     - 104,662 after one iteration
     - 249,303 with the partitions
     - lbm_tile_route_7.rst
   * - tile route 8
     - lbm_tile (tile route 7 with M8 and M9 pairs every 6.4 um)
     - routed one iteration, extracted, GDS
     - -0.1 placed; -1.7 after the tree; -214.9 extracted
     - -0.0001 placed; -84.5 extracted
     - +14.8 after the tree; -52.8 extracted
     - 79,177
     - 105,045 after one iteration
     - 249,303 with the partitions
     - lbm_tile_route_7.rst
   * - tile place s3
     - lbm_tile (chain of stops, class R depth 1, links unchanged; stops 1 and 2 in the channel's inner ends)
     - placed, trial global route
     - not reported
     - not reported
     - not reported
     - 111,410 (trial)
     - not routed
     - 7,083 cells in the cross (81.4%)
     - lbm_tile_place_5.rst
   * - tile place A
     - lbm_tile (chain of stops, reduced links; every stop in the spine)
     - global placement; detailed placement stopped after 45 minutes
     - not reached
     - not reached
     - not reached
     - not run
     - not routed
     - not legalized
     - lbm_tile_place_5.rst
   * - tile place B
     - lbm_tile (as A; stops 1 and 2 left to the placer)
     - placed, trial global route
     - not reported
     - not reported
     - not reported
     - 1,187,027 (trial)
     - not routed
     - 7,119 cells in the cross (81.8%)
     - lbm_tile_place_5.rst
   * - tile place C
     - lbm_tile (as A; the committed regions, stops 1 and 2 in the channel's inner ends)
     - placed, trial global route
     - -80.5 placed
     - -56.6 placed
     - -6.3 placed, ideal clocks
     - 37,010 (trial)
     - not routed
     - 6,319 cells in the cross (72.6%)
     - lbm_tile_place_5.rst
   * - tile place D
     - lbm_tile (class buffers; stops 1 and 2 each in one box over their spine stretch and arm end)
     - placed, trial global route
     - -405.9 placed
     - -723.9 placed
     - not reported
     - 361,113 (trial)
     - not routed
     - 6,392 cells in the cross (73.5%)
     - lbm_tile_place_6.rst
   * - tile place E
     - lbm_tile (link shares, 2cb3e8c before the tx_valid fix; every stop in the spine, bridge in the west arm)
     - placed, trial global route
     - -149.0 placed
     - -23.3 placed
     - not reported
     - 10,086 (trial); 4,890 at an adjustment of 0.15
     - not routed
     - 6,418 cells in the cross (73.8%)
     - lbm_tile_place_6.rst
   * - tile place F
     - lbm_tile (as E; inputs from across the centre in the arms)
     - placed, trial global route
     - -267.1 placed
     - -39.0 placed
     - not reported
     - 18,523 (trial)
     - not routed
     - 6,444 cells in the cross (74.1%)
     - lbm_tile_place_6.rst
   * - tile place G
     - lbm_tile (2cb3e8c; as F, NoC pins 45 um west)
     - placed, trial global route
     - -317.3 placed
     - -49.1 placed
     - not reported
     - 23,872 (trial)
     - not routed
     - 6,419 cells in the cross (73.8%)
     - lbm_tile_place_6.rst
   * - tile place H
     - lbm_tile (2cb3e8c; as E)
     - placed, trial global route
     - -254.0 placed
     - -46.4 placed
     - not reported
     - 10,616 (trial); 4,888 at 0.15
     - not routed
     - 6,409 cells in the cross (73.7%)
     - lbm_tile_place_6.rst
   * - tile place I
     - lbm_tile (2cb3e8c; as E, bridge in the east arm; the committed regions)
     - placed, trial global route
     - -261.5 placed
     - -42.4 placed
     - not reported
     - 9,271 (trial); 4,266 at 0.15; 2,232 at 0.10
     - not routed
     - 6,419 cells in the cross (73.8%)
     - lbm_tile_place_6.rst
   * - tile place J
     - lbm_tile (2cb3e8c; as I, bridge at the east arm end)
     - placed, trial global route at 0.15
     - -139.4 placed
     - -26.0 placed
     - not reported
     - 6,572 (trial at 0.15)
     - not routed
     - cross 73.8%
     - lbm_tile_place_6.rst
   * - tile probe port
     - lbm_tile (placement I, the bridge's 163 nets to stop 0 disconnected in a copy)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 4,667 (trial)
     - not routed
     - cross 73.8%
     - lbm_tile_place_7.rst
   * - tile probe pins
     - lbm_tile (placement I, the bridge's 135 nets to the NoC pins disconnected in a copy)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 3,138 (trial)
     - not routed
     - cross 73.8%
     - lbm_tile_place_7.rst
   * - tile probe both
     - lbm_tile (placement I, both sets disconnected in a copy)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 1,498 (trial)
     - not routed
     - cross 73.8%
     - lbm_tile_place_7.rst
   * - tile probe strip
     - lbm_tile (placement I on a copy of the partition's abstract with a 48 um M6 strip)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 4,930 (trial); 3,012 with the port nets disconnected as well
     - not routed
     - cross 73.8%
     - lbm_tile_place_7.rst
   * - tile place K
     - lbm_tile (2cb3e8c; NoC pins below the west arm, bridge in the west arm)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 14,432 (trial)
     - not routed
     - cross 73.7%
     - lbm_tile_place_7.rst
   * - tile place K2
     - lbm_tile (2cb3e8c; as K, the NoC pins' nets unbuffered)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 8,578 (trial)
     - not routed
     - cross 73.0%
     - lbm_tile_place_7.rst
   * - tile place K3
     - lbm_tile (2cb3e8c; as K2, the NoC pins spread below the bridge)
     - placed, trial global route
     - -176.7 placed
     - -36.8 placed
     - not reported
     - 5,609 (trial)
     - not routed
     - 6,346 um2 in the cross (73.0%), 39,287 cells
     - lbm_tile_place_7.rst
   * - tile place K4
     - lbm_tile (2cb3e8c; as K3, the NoC output drivers one size up; the committed scripts)
     - placed, trial global route
     - not reported
     - not reported
     - not reported
     - 5,785 (trial)
     - not routed
     - cross 73.0%
     - lbm_tile_place_7.rst
   * - tile route 9
     - lbm_tile (placement K3 through the tree stage and the global route)
     - global route; the detailed router stopped at track assignment
     - -240.4 after the tree
     - -77.2 after the tree
     - -3.5 after the tree
     - 54,478 (M6 42,702)
     - not routed
     - 848 cells added in the west arm by the tree
     - lbm_tile_place_7.rst
   * - tile probe K4 resp
     - lbm_tile (placement K4, the 73 nets from stop 0 into the bridge disconnected in a copy)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 2,829 (trial)
     - not routed
     - cross 73.0%
     - lbm_tile_place_7.rst
   * - tile probe K4 port
     - lbm_tile (placement K4, the 163 nets between the bridge and stop 0 disconnected in a copy)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 2,430 (trial)
     - not routed
     - cross 73.0%
     - lbm_tile_place_7.rst
   * - tile place K4 M6
     - lbm_tile (placement K4; the partition's abstract blocks M6 only under A0's and A1's M6 wiring; the
       committed scripts)
     - placed, trial global route
     - not reported
     - not reported
     - not reported
     - 3,434 (trial)
     - not routed
     - cross 73.0%
     - lbm_tile_place_8.rst
   * - tile place L
     - lbm_tile (the bridge at the west arm's inner end, the NoC pins below it; the partition's abstract
       as K4 M6; f6b333f)
     - placed, trial global route
     - -163.3
     - -31.5
     - -6.1 (ideal clock)
     - 2,616 (trial)
     - not routed
     - cross 72.8%
     - lbm_tile_place_8.rst
   * - tile probe L s48
     - lbm_tile (placement L; the partition's M6 wiring within 48 um of its spine edge taken out of a copy
       of the abstract)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 1,651 (trial)
     - not routed
     - cross 72.8%
     - lbm_tile_place_8.rst
   * - tile probe U s48 resp
     - lbm_tile (placement U; the 48 um strip's abstract and the 73 response nets from stop 0 into the
       bridge disconnected in a copy; through the tree stage and the global route)
     - global route
     - -103.5 after the tree
     - -17.1 after the tree
     - +6.1 after the tree
     - 1,422 (trial); 4,183 after the tree (M6 1,986)
     - not routed
     - 728 hold buffers
     - lbm_tile_place_8.rst
   * - tile route 10
     - lbm_tile (placement K4 with the new abstract through the tree stage and the global route)
     - global route
     - -250.7 after the tree
     - -66.8 after the tree
     - -3.1 after the tree
     - 37,312 (M6 27,136)
     - not routed
     - west arm at 85 to 89% after the tree
     - lbm_tile_place_8.rst
   * - tile route 11
     - lbm_tile (placement L through the tree stage and the global route, the former trunk)
     - global route
     - -204.1 after the tree
     - -66.9 after the tree
     - -18.4 after the tree
     - 21,825 (M6 13,858)
     - not routed
     - 845 hold buffers
     - lbm_tile_place_8.rst
   * - tile route 12
     - lbm_tile (placement L through the tree stage and the global route; gates drive groups of at most
       24 flops alone)
     - global route
     - -157.3 after the tree
     - -40.2 after the tree
     - -2.9 after the tree
     - 11,598 (M6 6,858)
     - not routed
     - 792 hold buffers
     - lbm_tile_place_8.rst
   * - tile route 13
     - lbm_tile (placement U: the bridge in the rest of the west arm; the trunk of tile route 12; the
       committed scripts; through the tree stage and the global route)
     - global route
     - -136.8 placed; -103.0 after the tree
     - -21.2 placed; -22.3 after the tree
     - -8.8 placed; +11.3 after the tree
     - 3,159 (trial); 6,164 after the tree (M6 3,614)
     - not routed
     - 213 hold buffers; cross 73.0%
     - lbm_tile_place_8.rst
   * - tile probe U2
     - lbm_tile (as U, the bridge's cells padded by a site on each side in global placement)
     - placed, trial global route; stopped in the tree stage
     - not timed
     - not timed
     - not timed
     - 48,083 (trial)
     - not routed
     - global placement diverged at overflow 0.193
     - lbm_tile_place_8.rst
   * - tile probe K4 M6 no stacks
     - lbm_tile (as K4 M6, the via stacks from M2 to M7 taken out of a copy of the placed database)
     - trial global route
     - not timed
     - not timed
     - not reported
     - 3,253 (trial)
     - not routed
     - cross 73.0%
     - lbm_tile_place_8.rst
   * - tile probe K4 M6 resp
     - lbm_tile (as K4 M6, the 73 nets from stop 0 into the bridge disconnected in a copy, placed again)
     - placed, trial global route
     - not timed
     - not timed
     - not reported
     - 1,543 (trial)
     - not routed
     - cross 73.0%
     - lbm_tile_place_8.rst
   * - tile tree I
     - lbm_tile (placement I through the tree stage)
     - clock tree
     - -137.2 after setup repair; -1,525.5 after hold repair and legalization
     - -691.2
     - -3.5 (after hold repair)
     - not routed
     - not routed
     - 898 of link S's cells moved up to 168 um
     - lbm_tile_place_7.rst
   * - rebuild of route 7
     - lbm_part (fresh checkout of 897d551, every stage from synthesis, 8 threads)
     - final stage and GDS
     - as route 7
     - as route 7
     - as route 7
     - 0
     - 0 after each ECO round, as route 7
     - final DEF, netlist and GDS equal to route 7's but for dates
     - lbm_part_rebuild.rst
   * - A1 ECO
     - lbm_part A1 (eco_a1.tcl on route 7's final database)
     - ECO routed, extracted, GDS, whole sign-off run
     - -261.0 extracted
     - -1.689 extracted
     - +4.1 extracted (FF)
     - 0 (incremental)
     - 0 after the fourth attempt
     - 17,119, the cells of route 7
     - lbm_part_a1_eco.rst
   * - route 8
     - lbm_part (e0bd00e, flow of 7d01331)
     - routed, first ECO round stopped (RSZ-3009)
     - +3.0 after the tree; -337.8 at global route; -370.8 extracted
     - -32.86 at global route
     - -114.3 extracted
     - 754 (M5 735)
     - 14 after ten iterations
     - 17,017 at global route, 56%
     - lbm_part_route_8.rst
   * - route 9
     - lbm_part (e0bd00e, flow of 42e311a; round 1 of 0d9b954)
     - routed, three ECO rounds, extracted, GDS, whole sign-off run
     - -14.3 after the tree; -190.5 at global route; -153.5 routed; -120.1 and -12.3 after rounds 1 and 2; -14.1 extracted
     - -0.015 (extracted)
     - -17.4 extracted (FF)
     - 584 (incremental ECO routes 0)
     - 0 after ten iterations and after each ECO round
     - 17,070, 56.55%
     - lbm_part_route_8.rst
   * - route 9, rounds 4 to 6
     - lbm_part (e0bd00e, eco.tcl of 8eb0342 on round 3's database)
     - three ECO rounds, extracted, GDS, whole sign-off run
     - -140.1 and +14.8 after rounds 4 and 5; +13.2 extracted; +4.4 in sign-off
     - 0.0 (extracted)
     - +9.9 extracted (FF)
     - 0 (incremental)
     - 0 after each round
     - 17,077, 56.58%
     - lbm_part_route_8.rst
   * - route 9, round 7
     - lbm_part (e0bd00e, eco.tcl of b494fab on round 6's database)
     - one ECO round, extracted, GDS, whole sign-off run: SIGNOFF PASS
     - +16.7 extracted; +6.2 in sign-off
     - 0.0 (extracted)
     - +9.1 extracted (FF); +9.1 in sign-off
     - 0 (incremental)
     - 0
     - 17,078, 56.58%
     - lbm_part_route_8.rst
   * - A1 ECO on route 9, round 7
     - lbm_part A1 (eco_a1.tcl of 7025c8b, every signal net routed again, on round 7's final database)
     - ECO routed, extracted, GDS, whole sign-off run: SIGNOFF FAIL (26 pass; routing and lvs fail on shorts, slack open)
     - -212.3 extracted; -212.25 in sign-off
     - -2.408 extracted
     - +9.1 extracted (FF)
     - 0 (incremental)
     - 17 after 20 iterations (17 shorts at u_sram9's pin edge)
     - the cells of route 9, 98 spare cells taken
     - lbm_part_a1_eco.rst
   * - A1 ECO on route 9
     - lbm_part A1 (eco_a1.tcl of 42e311a on route 9's final database after six rounds)
     - ECO routed, extracted, GDS, sign-off of lock, structure, equiv, frozen, routing, lvs, slack and clocks
     - -203.4 extracted; -203.4 in sign-off
     - -2.255 extracted
     - +9.9 extracted (FF)
     - 0 (incremental)
     - 349 after 20 iterations (197 shorts)
     - the cells of route 9, 98 spare cells taken
     - lbm_part_a1_eco.rst
   * - tile place 9
     - lbm_tile (bd740b4, on route 9's views after round 7)
     - global placement stopped on divergence (19.4% overflow); legalization after setup repair failed (DPL-0036, 17 cells at the spine's foot)
     - -331.8 before setup repair; -171.5 after it
     - -9.03 after setup repair
     - not timed
     - not routed
     - not routed
     - 6,969 of cells in the cross's 8,701 of rows at global placement (80.1%)
     - lbm_tile_place_9.rst
   * - A1 ECO on route 9, round 7, 64 router rounds
     - lbm_part A1 (eco_a1.tcl of 7025c8b with A1_ROUTE_ITERATIONS=64, on round 7's final database)
     - ECO routed, extracted, GDS, whole sign-off run: SIGNOFF OPEN (28 pass; slack open)
     - -212.3 extracted; -212.25 in sign-off
     - -2.408 extracted
     - +9.1 extracted (FF)
     - 0 (incremental)
     - 0 after 51 iterations
     - the cells of route 9, 98 spare cells taken
     - lbm_part_a1_eco.rst
   * - tile place 10
     - lbm_tile (5feed8f, on the partition's tree-stage views of a clean build, 6 threads)
     - placed; trial global route; tree stage stopped in its first legalization
     - -353.3 before setup repair; -175.9 after it
     - -9.24 after setup repair
     - not timed
     - 29,432 in the trial (18,435 over the partitions, M6 blocked there)
     - not routed
     - 7,341 of cells in the cross's 8,701 of rows after legalization (84.4%)
     - lbm_tile_place_10.rst
