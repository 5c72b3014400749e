lbm_tile: first passes past placement
=====================================

The tile was built on the partition's views from route 3's clock tree stage (``PART_VIEW_STAGE=5_cts``,
``build/lbm_tile_on_5_cts``): the outline, pins and blockages are those of the routed partition, the
timing uses wires estimated from its placement. The top's RTL is that of 31332d2, with the NoC bridge's
request register and the one-hot FIFO head select. Timing is at SS in ``func``.

Placement (run 5)
-----------------

On the abutted floorplan (tile 502.47 um square, spine 9.99 um, channel 9.99 um) the top placed at -20.3 ps
(TNS -0.15 ns) with ideal clocks, within the -50 ps of the placement target, on 37,914 cells in the cross.
The bridge change alone, placed on the older views of run 4, gave -0.1 ps on ``clk_core`` and +2.1 ps on
``clk_noc`` (from -170.1 and -86.2 ps); there the worst NoC path, from the write pointer's synchronizer
through the Gray decode to ``out_whole_before``, keeps only 2.1 ps.

Clock trunk (run 6)
-------------------

``flow/scripts/clock_trunk.tcl`` builds the top's ``clk_core`` tree by hand: a repeater line from the clock
pin up the spine to the centre of the cross, a balanced tree over the four rows of partition clock pins,
and a balanced tree over 32 evenly spaced taps along the four arms. Flops go to their nearest tap, and a
clock gate is copied for each tap that serves four or more of its flops. The top's flops are then padded
until they arrive with the partitions' flops, at the clock pins' latency plus the internal delay that the
partition's view gives::

   trunk: clk_core groups 467.2 to 505.3 ps (u_switch/g_input\[10\].g_vc0.clock0), mean 482.7 ps
   trunk: clk_noc groups 134.8 to 152.2 ps (clock_trunk_noc_tap), mean 143.6 ps
   trunk: partition pins 339.0 ps + 419.3 ps inside, top flops 749.3 ps, 0 pads of 18.6 ps
   trunk: 63 pad buffers

That is 758 ps at the partitions' flops against 749 ps at the top's, where the stock tree had reached
1,480 ps at the end of an arm. Setup repair after the trunk ran for over an hour on the run-4 database
without leaving its first pass, and a bounded repair (``-max_iterations 60``) had reached only -174 ps after
240 iterations, so the tile's tree stage repairs hold only and leaves setup to later stages. Hold repair
added 4,642 buffers (3,510 endpoints, most on the links' receive registers), and the stage ended at -218.4
ps setup (TNS -37.9 ns) and +12.4 ps hold with both corners loaded.

Pin access
----------

Global routing stopped in pin access: ``[ERROR DRT-0073] No access point for u_part2/clk_core`` and the same
for ``u_part4``. The partition's M4 pins sit on its own M4 tracks, and the copies mirrored in y (the upper
pairs, MX and R180) keep them on the tile's tracks only when the pair's origin has the tracks' phase. With
the pairs abutted to the 9.99 um channel their pins lie 6 nm off, and the router found no access point
for the clock pin of some of those copies (two of four on route 3's views, six of eight copies on the older
views of run 4, where the lower pairs were off the grid too). The fix is to stand the upper pairs at the
tracks' phase. The floorplan now moves them down by whole rows until their pins are on the tracks, one
row here, so the channel is 9.72 um and the tile 502.47 x 502.20 um.

The placer did not settle on that floorplan:

.. list-table::
   :header-rows: 1

   * - upper pairs
     - placement
     - result
   * - 0.030 um lower (partial rows)
     - timing-driven, density 0.72 and 0.77
     - overflow held at 0.12 to 0.14, diverged (GPL-0305)
   * - one row lower
     - timing-driven, density 0.87
     - its repair step threw the placement apart (overflow back to 1.0)
   * - one row lower
     - density 0.77, no timing mode
     - diverged after its overflow fell to about 0.3
   * - one row lower
     - stopped at an overflow of 0.3
     - detailed placement failed (DPL-0036)
   * - one row lower
     - timing-driven, density 0.72 (the fill plus 0.1, as on the abutted floorplan)
     - converged at iteration 492

Partial rows under the partitions' edges and densities above the fill plus 0.1 were what the placer did not
take, so the flow keeps the timing-driven placement at the fill plus 0.1 on the row-aligned floorplan.

That placement (run 7, 7e12572) ends at -133.4 ps (TNS -14.4 ns, 1,280 endpoints) after repair, against
-20.3 ps on the abutted floorplan; the worst paths are in the switch (``u_switch/far_held_data``,
``u_switch/g_input[8]``). Spares are 59 sets, 3.21% of 36,799 instances, and the chains 4 (8,327 flops,
``clk_core``) and 5 (389 flops, ``clk_noc``). A pin-access run on its global placement passed the
partitions' pins with no DRT-0073 (it was stopped by its 15-minute limit while going through the
standard cells' pins). The tree stage with the trunk then ran on it: hold repair added 4,833 buffers
(from -126.2 ps, mostly the links' receive registers, to +15.0 ps), and the legalization after it failed on
one spare cell (DPL-0036, ``spare_43_ao221``): the cross has no room left for the hold buffers. The next
run needs room in the cross (the channel's lost row, fewer hold buffers at the link inputs through their
port budgets or a delay cell per input) before the tile can be routed.

Not run: the tile's detailed route, extraction, GDS and sign-off.
