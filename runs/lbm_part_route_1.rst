lbm_part: first pass past placement
===================================

The first pass took the partition through the new stages after placement: spare sets, the clock tree
with timing repair in both corners, and global routing. It ran as ``make part-final NUM_CORES=8
PLACE_THREADS=8`` on commit 7b7088d (with the renamed stage scripts of ca6b1d2 copied in, same content), in
a clean build folder. It did not reach detailed routing: global routing had not converged after three
rounds of 50 extra iterations (about 55 minutes), and we stopped it.

.. image:: lbm_part_cts_1.png

Clock tree and repair
---------------------

The tree was built with the sinks clustered, BUFx12f at the root and BUFx4 to BUFx12f in LVT, with clock
wires estimated on M5. Setup and the functional hold were repaired at both corners in ``func``, then
shift hold with ``scan_en`` and ``test_mode`` at 1.

::

   0.0     0.0 source latency
   165.0         network latency u_merge/gen_entry[3].gen_lane[2].lane_word[8]$_DFF_P_/CLK
           461.3 network latency u_lane/g_bank[1].g_dir[17].g_lane[2].word_q[0]$_DFF_P_/CLK
   [INFO RSZ-0046] Found 4301 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6147 hold buffers.
   worst slack max 8.1
   worst slack min 10.9
   Design area 16933 um^2 60% utilization.

The skew of about 300 ps lies between gated branches: the merge buffer's entry gates sit high in the tree
and the lane's word gates low. Most hold buffers are chains of BUFx2 in front of the SRAM inputs, which
ask for 50 ps of hold after an edge that comes no earlier than that of the arbiter's registers.

Global routing
--------------

Pin access took 12.6 minutes on 8 threads. The router then ran its extra iterations three times over
(the second and third after dropping the non-default rule of the lane's gated clock nets, GRT-0273)
without clearing the overflow. The placement picture shows why: the logic was packed east of the SRAMs,
and the band between the two SRAM rows and the strips between the SRAM columns stayed nearly empty. The
placement density had been the fill plus 0.2 (0.61 for a fill of 41%).

Two more faults showed in the router's pin access. The five SRAMs of the top row had no track through
any of their 139 pins (DRT-0419), because the row stood flush with an outline that is not a multiple of
the 48 nm M4 pitch. And the cells grew 1.26 times from synthesis to the tree stage, against the 1.13
that the outline was sized for, which gave 60% where the target is 56%.

Changes for the next pass
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - pass 1
     - next pass
   * - cell growth for the outline
     - 1.13 (to placement)
     - 1.27 (to the routed partition), outline 247.3 x 123.7 um
   * - placement density
     - fill + 0.2
     - fill + 0.1
   * - top SRAM row
     - flush with the outline, pins off the M4 tracks
     - on the M4 track grid, up to 48 nm below the edge
   * - utilization after the tree
     - 60%
     - not run yet

Not checked in this pass: detailed routing, extraction, GDS and every sign-off figure.
