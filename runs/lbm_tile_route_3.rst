lbm_tile: third pass, on the routed partition of route 5
========================================================

The tile was built by ``make TILE_THREADS=8 TILE_ROUTE_ITERATIONS=0 build/lbm_tile/final.gds`` on 8313658
(RTL 05a9470), on the views of route 5's routed partition (``build/lbm_part/views``, one Liberty view a
corner, each written in a session of its own). The top synthesizes to 31,187 cells (4,680 um2); the switch
is 11,718 of them and the four links 3,337 to 3,435 each.

.. image:: lbm_tile_route_3.png

A trial on the tree stage's views
---------------------------------

While the partition was routed, a trial tile (``build/lbm_tile_on_5_cts``, ``PART_VIEW_STAGE=5_cts``, 6
threads) ran on the views of the partition's tree stage, then of 2afedce with the SRAM clock buffers. It
placed at -36.2 ps on ``clk_core`` and +16.4 ps on ``clk_noc`` (TNS -0.37 ns, 42,255 cells, 72.42% of the
cross), reached -198.0 / -12.3 ps after the tree (3,033 hold cells) and a global overflow of 81,101. Its
detailed route ran beside the partition's detailed route and ECO stage and was ended twice by the
machine's memory (47 GB), the second time at 80% of the first iteration with 73,279 violations. It was
then dropped, because route 5's partition places its switch pins by the pin placer on its own netlist,
and 263 pin shapes of its abstract differ from the trial's. A partition's pins must be fixed by name
before the tile can start early on an unrouted partition.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - other figures
   * - placement (ideal clocks)
     - -95.6 (clk_noc -27.6)
     - -38.4
     - -6.1
     - 41,813 cells (flops 8,720, buffers 8,046), 72.06% of the cross, spares 59 sets (3.22% of 36,687
       instances, 17 um pitch), SLVT 0%
   * - clock tree and hold repair (no setup repair)
     - -228.0
     - -118.2
     - +12.9
     - trunk: partition pins 333.4 ps + 378.1 ps inside, top flops 711.6 ps; 3,025 hold cells for 3,355
       endpoints
   * - global route (no repair)
     - -310.1
     - -271.9
     - -70.5
     - overflow 68,250 (M2 2,841, M3 8,273, M4 6,722, M5 7,800, M6 28,943, M7 13,671)
   * - detailed route, one iteration, extracted
     - -384.2
     - -361.7
     - -21.1
     - 96,088 violations after the first iteration (``TILE_ROUTE_ITERATIONS=0``), 21 min at 8 threads,
       16.3 GB peak

The first placement stopped in legalization (DPL-0036): a buffer that repair put on a long wire over a
partition lay farther from the nearest row than the legalizer's default reach of 500 sites and 100 rows.
The placement script now gives it 2,400 sites and 240 rows.

What the figures say
--------------------

- Placement is 59 ps worse than the trial's on the same RTL (-95.6 against -36.2 ps). The worst paths run
  through the switch's arbitration, from an input's valid register to an output's data register, over
  two wire buffers of 110 to 127 ps each: the new partition pins moved the switch ports, and the switch
  spreads along the spine.
- After the tree the worst setup paths end on the clock-gate enables of the NoC bridge's outbound FIFO
  entries, decoded from the switch's output register while the gates are clocked about 190 ps ahead of
  their flops.
- The top's wiring still does not fit the cross. M6 carries 28,943 of the 68,250 overflow: the top has M6
  only in the cross and in the partitions' 24 um edge strips, and every drop from M7 to a cell in the
  spine passes it. Within the 10 um limit on channels, the top needs fewer cells and wires.

Net names and the final stage
-----------------------------

The clock trunk named each of its 81 buffers' output nets after the buffer, and Yosys refuses a Verilog
netlist with a cell and a wire of one name, so the first sign-off run stopped in every netlist check. The
trunk script now names those nets ``<buffer>_net``. For this pass the 81 nets were renamed on the routed
database by a one-off script, and the final stage and the GDS were run again by hand with the Makefile's
commands, so that the tree did not have to be built again. The sign-off run also wanted a typical
timing view of the partition, which ``make part-views`` now writes beside the slow and fast ones.

Flat timing
-----------

``checks/flat_timing.tcl`` ran for the first time on route 5 and this tile. It failed on its own script
twice (a list passed to ``get_full_name``, and an annotation summary in another wording than OpenSTA
prints); both are mended. It then ran in every mode and corner, with the Makefile rule's commands run by
hand, since the trunk script had changed after the tree:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - -384.2
     - -13.1
   * - func, FF
     - met
     - -21.1
   * - shift, SS
     - met
     - -8.6
   * - shift, FF
     - met
     - -21.1

Every case failed on 22,679 drivers without parasitics as well. Nearly all of them drive nothing: the
tree's dummy loads, the spare cells' outputs and unused tie outputs, 2,610 in each partition. The check
counts every driver, where its rule is meant for nets with a load, so it must learn to skip drivers
without loads. With a partition SPEF cut after its first 100 nets it failed on 511,263 drivers, and hold
read -193.4 ps.

Not run in this record: the tile's own checks on the final
netlists (scan shift, SLVT share, spare spread), and the end of the tile's whole sign-off run: of its
finished checks 17 pass and eight fail (runs/lbm_tile_signoff_3_partial.txt), while drc and mutants were
still running.
