lbm_tile: register names, partition views and the first tile floorplan
======================================================================

We synthesized both levels again with register names kept, rebuilt the partition through placement,
wrote its views and took the tile through floorplan, power grid and scan replacement with
``make part-views`` and ``make tile-place`` (4 threads). The tile's global placement fails on the
committed RTL because the top does not fit in the cross of the spine and the channel. All timing here is
at SS in the functional mode, with ideal clocks and wires estimated from the placement, and the partition
views rest on a clock tree built only for them, so every figure is an estimate.

.. image:: lbm_tile_place.png

Register names
--------------

Equivalence matches registers by name, and the first netlists had flops with generated names: 13 in the
walker (``u_addr_gen/_7422_`` to ``_7434_``) and 26 in the switch. A run of the synthesis steps on the
walker alone showed where they came from::

   cell $_DFF_P_ $auto$ff.cc:337:slice$5136
     connect \D $$auto$proc_rom.cc:155:do_switch$26$rdreg[0]$d [3]
     connect \Q $195.vec [3]

A case statement (the direction table) had become a ROM, the memory passes had merged the register
behind it into the ROM's read port, and the rebuilt register stood on the other side of the ROM under a
generated name. The switch had the same with constant selections that became ROMs, and the barrier count
array with its read register. ORFS passes ``SYNTH_ARGS`` only to its second synthesis pass, so
``-nordff`` there does not help. A hook before synthesis (``SYNTH_CANONICALIZE_TCL``) now keeps case
statements and constant selections as multiplexers and maps the small arrays to registers
(``proc -norom``, ``memory -nordff``, ``bmuxmap``).

.. list-table::
   :header-rows: 1

   * - level
     - flops, before
     - without a name, before
     - flops, after
     - without a name, after
   * - ``lbm_part``
     - 10,681
     - 13
     - 9,554
     - 0
   * - ``lbm_tile`` (top only)
     - 12,867
     - 26
     - 12,841
     - 0

The partition's flop count also moved with the lane's new RTL, so the two columns of the partition do
not compare the hook alone.

The tile synthesis first stopped in ORFS's database step, twice::

   [ERROR STA-0171] .../1_2_yosys.v line 363696, syntax error
   [ERROR ORD-2013] instance u_part0 LEF master lbm_part not found.

slang writes the partition's default ``FMA_UNITS`` onto each black-box instance
(``lbm_part #(.FMA_UNITS(...))``), which the hook now removes. The database step also needs the
partition's LEF, which only exists after the partition is placed, and the project's stages read the
netlist themselves, so ORFS now runs Yosys only, for both levels.

Partition views
---------------

The abstract is ``write_abstract_lef -bloat_occupied_layers``, which blocks M1 to M6 over the whole
partition. The view script cuts the M6 blockage back by 24 um along the spine edge and fails if it cannot
find it. M7 and above carry nothing.

The first timing views came from the placed partition as it was, and its clock pin had the whole
unbuffered clock net behind it::

   pin("clk_core") { capacitance : 2532.8071; ...
     timing_type : max_clock_tree_path;  values("1254.32788");

The view session now builds a clock tree in memory (with clock wires estimated on M5), writes the view
and discards the tree. Each corner is written in a session of its own, from a copy of the SDC that
drives only the data inputs.

.. list-table::
   :header-rows: 1

   * - view
     - ``clk_core`` capacitance (fF)
     - clock tree path, min to max (ps)
   * - slow, no tree
     - 2,533
     - up to 1,254
   * - slow, tree in the session
     - 26.5
     - 367 to 523
   * - fast, tree in the session
     - 11.7
     - 196 to 284

The spread of about 150 ps between the earliest and latest register is that of an unbalanced first
tree, and the real tree will differ.

Partition
---------

The partition with the new lane RTL has 51,054 cells after synthesis, and its outline shrank to
233.28 x 116.64 um (430 rows).

.. list-table::
   :header-rows: 1

   * - figure
     - place 1
     - place 2 (this run)
   * - cells (placed, taps included)
     - 55,897
     - 53,637
   * - flops
     - 10,681
     - 9,554
   * - utilization
     - 55.95%
     - 55.80%
   * - WNS / TNS (ps)
     - -180 / -59,463
     - -208 / -61,582
   * - worst hold (ps, ideal clock)
     - +13.7
     - -5.1

The worst path now runs in the walker, from ``u_addr_gen/wr_remote`` to ``u_addr_gen/wr_data[5]``
(-208.1 ps). The worst hold is an input port, ``sw_in_head[7]`` into ``u_port/request_second[71]``.

Tile floorplan
--------------

The outline follows from the partition: the spine is the widest whole number of sites within 10 um
(9.99 um) and the channel the widest whole number of rows (9.99 um), so the tile is
2 x 233.28 + 9.99 = 4 x 116.64 + 9.99 = 476.55 um square. The partitions are found by name and placed
as FIRM blocks in the orientations of the specification. Rows keep 0.54 um from the partitions, and the
core keeps four rows from the outline so that rails and straps end short of the pins.

The pin placer refused the north and south groups::

   [WARNING PPL-0110] Constraint has 148 pins, but only 31 available slots.
   [ERROR PPL-0111] 2 constraint(s) does not have available slots for the pins.

It blocks every slot over a block whatever layers the block uses, which leaves only the 9.99 um of the
spine, while the foot of the spine takes 288 pins. The floorplan script now places the tile's pins
itself, on every other track and in name order: link_n and link_s on M7 within the partitions' strips
beside the spine, the NoC port, clocks, resets and scan on M7 at the foot of the spine towards the
south-west corner, and link_w and link_e on M4 and M6 in the channel.

The grid has M1 and M2 rails in the cross, M7 straps of 0.544 um every 10.8 um across the tile, and M8
and M9 straps of 1.6 um every 25 um. The M7 straps land on the partitions' M6 straps through a macro grid
with only ``add_pdn_connect`` (cuts 0.078 um apart), and ``check_power_grid`` found both nets connected.

Tile placement
--------------

The top after synthesis has 52,123 cells (7,501 um2), against the 17,000 of the plan, and 12,841 flops.
With scan flops it fills the cross beyond its rows, and global placement stops at once::

   placement: cells fill 102.1% of the cross (8374 um2), density 1.00
   [ERROR GPL-0301] Utilization 118.332 % exceeds 100%.

The floorplan cannot take the top at this size without widening the spine or the channel past 10 um, so
the fix is in the top's RTL. To check the rest of the stages we placed netlists of the top with its area
reductions in progress, which are not committed:

- Trial 1 used a top of 5,449 um2 after synthesis, with the views of the previous partition placement
  (235.44 x 117.72 um, so a tile of 480.87 um). Global placement diverged once and went back to its
  best point, then legalization and repair finished::

     [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0656852, HPWL increase: 32.2889%.
     [WARNING GPL-0999] Revert to iter:  887 overflow: 0.226 HPWL: 700847059

- Trial 2 used a top of 4,454 um2 with this run's views. Global placement held at about 10% overflow for
  some 2,000 iterations while its penalty grew to 1e32, and stopped::

     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

  A target density of 0.81 in place of 0.71 stopped the same way, so the density rule was kept. The
  placer does not yet converge in a cross 9 um wide, and that is the next work on the tile's placement.

.. list-table::
   :header-rows: 1

   * - figure
     - committed RTL
     - trial 1
     - trial 2
   * - top cells after scan, before repair (um2)
     - 8,550
     - 6,203
     - 5,142
   * - cross utilization
     - 102.1% before placement
     - 82.4% after repair
     - 61.4% before placement
   * - stage reached
     - global placement, failed
     - detailed placement
     - global placement, failed
   * - WNS / TNS (ps)
     - not timed
     - -623 / -681,175
     - not timed
   * - worst hold (ps, ideal clock)
     - not timed
     - -6.1
     - not timed

Trial 1's worst path stays in the switch (``u_switch/g_input[3].head1[28]`` to ``out_data[270]``,
-623.0 ps), with its cells stretched along the spine. Its clock crossings in the NoC bridge missed the
800 ps bound by 280 ps, and ``clk_noc`` paths at the NoC port by 214 ps. The picture is of trial 1.

Checks
------

The floorplan check now holds the tile to its floorplan: square outline, the spine and both halves of
the channel at most 10 um, each partition's position, orientation and switch port side, every pin's edge
and place, routing layers M2 to M7, the partitions' chains 0 to 3 in order and the top's chains 4 and 5.
It passes on the placement of trial 1. On a copy of the floorplan with ``u_part5`` moved 5 um east,
``u_part6`` in R0 and ``link_n_tx_valid`` moved to x = 100 um it failed with 13 findings, among them::

   FAIL u_part6 is R0, not MY
   FAIL the spine is 14.990 um wide at row 2, over 10 um
   FAIL u_part6 has its switch port off the spine edge
   FAIL pin link_n_tx_valid at 100.05 480.67 um is not on the top edge at its place

The partition check, restructured around the tile's, still passes on ``4_place.odb`` and still fails on
the copy with a moved and a mirrored SRAM (7 findings).

CI target
---------

``make ci-place`` now stops after the partition's global placement, with its chains stitched, then runs
the floorplan check and ``signoff run signoff/lbm_part.toml --early``. Stage times of this run on 4
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 3 min 19 s
   * - floorplan, grid, scan replacement
     - 1 min 33 s
   * - global placement and chains
     - 12 min 32 s
   * - floorplan check
     - 7 s
   * - early sign-off
     - 1 min 57 s

That is about 19.5 minutes on 4 threads, and CI runs placement on 8. The early run gave SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed.

Not checked
-----------

- The tile's timing report, scan chains, legal placement and picture rest on trial 1, not on the
  committed RTL, which does not place, and trial 1 used the previous partition views.
- The report stage on trial 1 stops at ``check_setup``, because ``rst_core_n`` and ``rst_noc_n`` have a
  maximum delay but no input delay.
- No clock tree, routing or hold at FF at either level, and the shift mode was not timed.
- The tile's M6 use over the strips and its routes on M7 were not tried, since nothing is routed.
