Choice of FMA_UNITS
===================

The plan chooses ``FMA_UNITS`` by the placed cell count nearer 27,000, with one or two FMAs accepted. The
step's throughput decided it instead, because one FMA cannot meet the locked goal of 80 cycles per cell.

With one FMA the lane issues a cell every 80 cycles, so 128 groups take 40,960 cycles. The step also holds
the lane's fill (about 380 cycles from the first commit to the first result), the last group's write-back
and the barrier, so the partition unit bench measured 41,200 cycles a step, 80.5 cycles per cell, and the
tile bench measured ``FIGURE cycles_per_cell 80.60`` (workload, two steps). Any step overhead puts one FMA
over the limit. With two FMAs the same run measured 60.60 (``signoff run signoff/lbm_tile.toml --only bench``,
``bench_cycles_per_cell=60.61``).

.. list-table::
   :header-rows: 1

   * - ``FMA_UNITS``
     - cycles per cell (tile bench, workload)
     - partition cells, synthesized
     - partition cells, placed
   * - 1
     - 80.60
     - 47,460
     - 50,237
   * - 2
     - 60.60
     - 53,373
     - 55,897

Both counts are about twice the 27,000 of the plan. The lane alone is 21,590 cells with two FMAs, each FMA
6,756, and the staging banks of the lane are 4,864 flops. ``FMA_UNITS`` = 2 is the default of ``lbm_part``
and the tile instantiates it without an override. The partition outline follows from the placed area at
56% (``runs/lbm_part_place_1.rst``).
