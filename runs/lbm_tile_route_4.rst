lbm_tile: fourth pass, on partition route 6
===========================================

The tile was built on 71a70dd (RTL 03f95eb) in ``build/lbm_tile_on_5_cts``, on the views of partition
route 6's tree stage (``PART_VIEW_STAGE=5_cts``, 6 threads), while the partition was routed. The
partition's pins now come from its pin plan, so its tree-stage abstract and its routed abstract are the
same file byte for byte, and the tile stands on the routed partition. The stages after placement were run
with the Makefile's commands by hand, one at a time. Detailed routing stopped after its first iteration
(``ROUTE_ITERATIONS=0``), since global routing overflowed.

.. image:: lbm_tile_route_4.png

Two flow faults showed on this first tile built from scratch since 4309ec2, and are mended:

- The clock trunk looked up each tap's buffer by its net's name, which since 4309ec2 differs from the
  buffer's (``invalid command name "NULL"`` in the tree stage). It now takes the net's driver.
- Legalizing the tree stage's 2,459 hold buffers in the cross stopped on DPL-0036, as placement had in
  route 3. The tree stage now takes the placement's reach (2,400 sites, 240 rows) at the tile.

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
     - -196.4 (clk_noc -31.2)
     - -128.4
     - -6.1
     - 42,793 cells (flops 8,797, buffers 8,849), 73.47% of the cross, spares 59 sets (3.17% of 37,180
       instances), SLVT 0%
   * - clock tree and hold repair (no setup repair)
     - -250.2
     - -216.5
     - +11.7
     - trunk: partition pins 341.3 ps + 407.4 ps inside, top flops 748.8 ps; 2,459 hold buffers
   * - global route (no repair)
     - -335.1
     - -273.1
     - -21.0
     - overflow 111,745 (M2 6,238, M3 12,150, M4 14,557, M5 11,253, M6 50,461, M7 17,086)
   * - detailed route, one iteration, extracted
     - -470.7
     - -464.7
     - -25.2
     - 156,316 violations after the first iteration, 40 min at 6 threads, 16.4 GB peak; 825,974 um of
       wire

The worst placed paths run through the switch's allocation in one cycle, about 20 cells from an input
buffer's valid flag through VC selection with the output's credit check, the group arbiters and the
grants back into the output credit counters (``u_switch/g_input[8].valid1`` to ``credit_count[23]``,
-196.4 ps). Route 3's worst placed paths (-95.6 ps) also started at the switch's input valid registers.

Placement on the new switch
---------------------------

The switch's allocation was then taken apart over flops (83b510e): VC selection alternates without the
credit compare, a held group flit leaves in the next cycle with its output to itself, and the credit flags
are registered. The same tile flow through placement, on the same partition views, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - switch
     - clk_core WNS (ps)
     - clk_noc WNS (ps)
     - TNS (ns)
     - hold (ps, ideal clocks)
     - cells
     - cross
   * - 03f95eb (this route)
     - -196.4
     - -31.2
     - -128.4
     - -6.1
     - 42,793
     - 73.47%
   * - 83b510e
     - -6.1
     - +4.8
     - -0.012
     - -6.0
     - 41,850
     - 71.71%

The worst placed path is now ``u_switch/g_input[4].valid1`` to ``g_output[3].head_held_n[31]`` (-6.1 ps), and
the switch maps to 13,027 cells (from 11,731). Timed with the routed partition's slow view in place of the
tree stage's, the same placement gives the same figures. It was made with the same stage scripts in a
scratch folder (floorplan, grid, scan, placement and report, 4 threads) and was not carried further.

.. image:: lbm_tile_place_4.png

Sign-off and own checks
-----------------------

``signoff run signoff/lbm_tile.toml -D tile=build/lbm_tile_on_5_cts -j 8 --record`` ran on this database
from a checkout of 71a70dd, and ended SIGNOFF FAIL after 1 h 45 min with 20 checks passing (bench,
coverage, crossings, equiv, gatesim, mutants, power, structure, sdc and constrained among them). drc fails
on the router's leftovers in the cross (M4 spacing 3,061, M5 bends 1,424 and others), and levels because
the partition's own run is not a pass. Seven checks are open on their pending rows (``runs/lbm_tile_signoff_4.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - tile route 3
     - tile route 4
   * - crossings
     - 795 crossings without an entry
     - pass, with the NoC bridge's synchronizers, FIFO words and the constant status bit listed
   * - slack
     - setup -384.2 ps, hold -0.1 ps at SS
     - setup -470.7 ps; hold -98.0 ps at SS, -50.5 ps at FF (partitions into the switch)
   * - ir
     - VDD 4.12%, VSS 14.3%
     - VDD 4.16%, VSS 26.5% at the east end of the middle channel
   * - lvs
     - 1,402 shorts
     - 1,242 shorts
   * - rtl
     - 2,036 registers differ
     - 2,040 registers differ, 46 RTL registers without a partner

Own checks on the final netlists: scan shift PASS (six chains, four of 21,776 to 21,800 stages through the
partitions, 8,402 top flops on ``clk_core`` and 389 on ``clk_noc``), spare spread PASS (worst point 12.3 um
from a set), SLVT 93 of 44,161 cells (0.2%). The scan check first failed on this netlist for two faults of
its own, both mended: it read every pin of the clock gate's model as an output, so the ``clk_noc`` chain
shifted without its clock (10,901 of 21,731 bits wrong), and it stopped on a bit select of an escaped net.

Flat timing (``checks/flat_timing.tcl``, both final netlists and both SPEFs) fails in every case: setup
-470.7 ps and hold -116.5 ps in the functional mode at SS, hold -62.8 ps at FF, and hold -86.4 and -35.9 ps
in shift. Every net with a load is annotated (the 23,249 drivers without parasitics drive nothing).

What the figures say
--------------------

- The switch's one-cycle allocation set the placed slack. With 83b510e it places at -6.1 ps, within the
  target, and the tile should be routed again on it.
- The tile's hold repair ran on the partition's tree-stage views, while flat timing and sign-off see the
  routed partition's flops at 711 ps and the switch's gated input registers at 949 ps. The trunk balances
  the partitions' pins against the top's mean, not against the switch's gated branches, and the hold
  repair after routing is left out. Hold into the switch needs repair on the routed tile against the final
  views (an ECO stage that keeps unchanged wires), and the trunk's pads should take the gated branches'
  extra delay into account.
- VSS drop is worst at the ends of the middle channel, where the rails run from the last M7 strap to the
  tile's edge. The grid needs straps at the channel's and spine's ends.
- The cross still overflows (111,745, half of it on M6). Within the 10 um limit on channels, the top needs
  fewer cells and wires.
