lbm_part: first synthesis and placement
=======================================

We took the partition from RTL (``FMA_UNITS`` = 2) through synthesis, floorplan, power grid, scan
replacement and placement with ``make part-place``. The whole chain took 21 minutes on 8 threads, of which
placement was 14. Timing is from the placed database at SS in the functional mode, with ideal clocks and
wires estimated from the placement, so it is an estimate. The SRAM model has a single view.

.. image:: lbm_part_place.png

Synthesis
---------

Synthesis maps RVT and LVT with no adder map and ``SYNTH_ARGS = -noabc``. We compared the two ABC scripts
on one snapshot of the RTL (``FMA_UNITS`` = 1):

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - cell area (um2)
     - flops
   * - speed (kept)
     - 47,460
     - 6,570
     - 9,893
   * - area (``ABC_AREA = 1``)
     - 50,105
     - 6,760
     - 9,893

The area script gave 6% more cells and 3% more area, and we kept the speed script. Timing of the two was
not compared.

With ``FMA_UNITS`` = 2 the partition has 53,373 cells (7,463 um2) and 10,681 flops. The lane holds 21,590
of them, each multiply-add 6,756. The first run stopped at ORFS's memory check::

   Largest single memory instance: 16640 bits (module lbm_lane$lbm_part.u_lane)
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

That memory is the lane's schedule table, a 256 x 65 ROM without write ports, which becomes logic. We
raised ``SYNTH_MEMORY_MAX_BITS`` to 20,000.

Floorplan
---------

The outline is derived from the synthesized area times the growth that placement adds (1.13, measured
here), plus the SRAMs, at 56%. That gives 235.44 x 117.72 um (434 rows), against the 194.4 x 97.2 um of
the plan, so the tile would be 480.9 um square instead of 398.8 um. The strip width is 11.39 um, set by
the 2 x 138 SRAM pins that enter each strip, and the channel between the SRAMs of a column is 33.72 um.

Three stages failed on their first run:

- ``PDN-0195 Removing 7 via(s) between M2 and M5 at (173.1000 um, 0.0010 um) for VSS`` and then
  ``PSM-0069 Check connectivity failed on VSS``. With the core equal to the outline the bottom rail is cut
  in half and loses its vias. The core now stops one row short of the top and bottom edges, and both
  nets pass ``check_power_grid``.
- ``MPL-0034 Cannot place u_sram0/u_macro ... outside of the core``. The SRAMs are flush with the
  outline, so they are placed through the database and set FIRM.
- ``PDN-0179 Unable to repair all channels``. The M6 blockage for signal nets along the spine edge also
  kept the M5 to M6 vias out. It is now added after the power grid.

Placement
---------

After placement ``scan_en`` reached its 10,681 loads without a buffer, with 65 ns of slew::

   u_arb/rmw_return[7]$_SDFF_PN0_/SE     320.00 65698.01 -65378.01 (VIOLATED)

The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis, and ``repair_design`` skips such
nets. The stage now lifts the case analysis around ``repair_design``, which then inserted 447 buffers on
them.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - after the fixes
   * - cells (placed, taps included)
     - 50,237 (``FMA_UNITS`` = 1)
     - 55,897
   * - utilization
     - 55.2%
     - 55.95%
   * - WNS / TNS (ps)
     - -357 / -148,329
     - -180 / -59,463
   * - violating endpoints
     - not counted
     - 676
   * - worst hold (ps, ideal clock)
     - -6.3
     - +13.7
   * - SLVT share
     - 0%
     - 0%

The worst path runs from the port's served read address through the merge buffer's address compare,
the arbiter and the port into the walker's next address, in 25 levels::

   u_port/served_rd_addr[0]$_DFF_P_/QN ... u_merge/_5898_/Y (OR5x1) ... u_arb/_3440_/Y (AND2x4)
   ... u_addr_gen/_4665_/Y (AO32x1)   1118.2 arrival, 938.6 required, -179.6 slack

Violating endpoints by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - ``u_addr_gen``
     - 352
     - -179.6
   * - ``u_merge``
     - 176
     - -114.7
   * - SRAM inputs (ten SRAMs)
     - 99
     - -55.8
   * - ``u_lane``
     - 43
     - -30.3
   * - ``u_port``
     - 6
     - -82.9

The SRAMs of the west columns (``u_sram1``, ``u_sram2``, ``u_sram7``, ``u_sram8``) miss by the most
because the placer left the west strip empty. Their read and write logic is shared with the other SRAMs,
so nothing pulls it there.

Checks
------

The floorplan check passes on this database. On a copy with ``u_sram9`` moved 5 um down and ``u_sram5``
mirrored it failed with seven findings, among them::

   FAIL u_sram9/u_macro is flush with neither the top nor the bottom edge
   FAIL SRAMs stand in 6 columns, not five
   FAIL u_sram3/u_macro overlaps u_sram5/u_macro

``signoff run signoff/lbm_part.toml --early build/lbm_part/4_place.odb`` fails on the SDC only::

   fail derate/func: u_sram0/u_macro, ... derated 5%, with a typical view only (at least 10% each way)
   fail driver/func: clk_core: no set_driving_cell for both edges, min and max

Not checked
-----------

Clock tree, hold at FF, the shift mode, routing and the tile were not run. The cell count is over the
54,000 of the limits file, and WNS is far from zero before the tree.
