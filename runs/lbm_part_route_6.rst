lbm_part: sixth pass, routed to GDS
===================================

The sixth pass ran ``make PLACE_THREADS=8 NUM_CORES=8 build/lbm_part/final.gds`` on 7bc1db2, whose RTL is
that of 03f95eb, and wrote the three timing views with the final database and SPEF, each corner in a
session of its own. Against route 5 it carries two changes:

- RTL: no clock-gate enable of the switch port depends on an input port. A port buffer that holds no flit
  is clocked every cycle. Route 5's worst paths ran from ``sw_in_head`` into those enables (-157.9 ps at
  sign-off).
- Pins: every pin is placed by name from ``flow/lbm_part/pin_plan.tcl``, which
  ``flow/scripts/write_pin_plan.tcl`` wrote from route 5's final database. The pin placer no longer
  reorders them on a new netlist, so the tile could start on this pass's tree-stage views while the
  partition was routed, and its abstract keeps route 5's pin shapes.

The floorplan fails on a plan that leaves out a pin (33 pins dropped from the plan: ``Error: pin plan
plan_missing.tcl: 33 pins not planned``) or that puts a pin off this outline (one pin moved 4.32 um west:
``rst_n at (241.8780, 80.4120) is off the east edge's pin region``).

.. image:: lbm_part_route_6.png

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
     - +3.9
     - 0.0
     - -5.7
     - 59,910 cells (flops 10,899), 53.16%, spares 103 sets (3.69% of 55,844 instances), SLVT 0%
   * - clock tree and repair
     - +11.6
     - 0.0
     - +14.5
     - 4,469 hold buffers
   * - global route (no repair)
     - -19.2
     - -0.02
     - -1.8
     - overflow 0 (route 5: 210); M2 49.9%, M3 42.7%, M4 38.6%, M5 19.3%, M6 34.1%
   * - detailed route, extracted
     - -7.6
     - -0.008
     - -4.1
     - 12 violations after ten iterations (all M4 shorts at the pins of ``u_sram6`` and ``u_sram9``),
       47 min 47 s at 8 threads, 26.5 GB peak; 57% (design area 17,083 um2)

The tree stage's log was overwritten by an interrupted rerun before it was copied; its figures above were
read from it before. The other stages' logs are in ``build/lbm_part``.

Own checks on the final database (same commands as ``make own-checks``): utilization 56.59% (cells 10,060
um2, SRAMs 7,022 um2, core 30,184 um2), SLVT 121 of 63,720 cells (0.2%), spare spread PASS (worst point
16.4 um from a set), scan shift PASS, four-state PASS, normal registers PASS.

What the figures say
--------------------

Placement met the target at +3.9 ps (route 5: -35.0 ps) once the port's gate enables no longer hang on
input ports, and global routing ran without overflow (route 5: 210). The extracted setup miss of 7.6 ps is
one endpoint, ``u_lane/run`` into the enable of a lane bank's clock gate, which the tree clocks early by the
delay of its gated branch.

The tree stage added 4,469 hold buffers (route 5: 114). Where they sit, functional or shift paths, was
not broken down in this pass. With them utilization rose from 53.16% to 56.59%, just over the 56% target.

The 12 router violations are M4 shorts where the SRAM's left-edge pins meet the strap rails beside
``u_sram6`` and ``u_sram9``; sign-off LVS reads them as two shorts.

Sign-off
--------

``signoff run signoff/lbm_part.toml -j 6 --record`` on this database (RTL and configuration of 71a70dd)
ended SIGNOFF FAIL with 23 checks passing, among them rtl, equiv, gatesim, drc, ir, power, bench,
coverage, mutants and crossings (``runs/lbm_part_signoff_6.txt``). The one failure, record, is the pending
row of route 5 that this run made stale; with the row removed and the figures recorded in
``runs/signoff.csv`` the misses left are those listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - route 5
     - route 6
   * - slack
     - setup -157.9 ps (145 endpoints), hold -16.3 ps
     - setup -7.6 ps (1 endpoint), hold -3.1 ps at FF (6 scan-in pins)
   * - clocks
     - slew 103.4 ps at TT on 122 pins, port skew 54.7 ps
     - slew 70.7 ps at TT on 16 pins, port skew passes
   * - electrical
     - 87 pins over the slew limit at SS (worst 443 ps)
     - 53 pins at SS (worst 364 ps)
   * - lvs, routing
     - two shorts, 26 router violations
     - two shorts, 12 router violations
