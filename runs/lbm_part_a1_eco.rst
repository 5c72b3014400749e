lbm_part A1: metal-only ECO on partition route 7
================================================

Revision A1 of the partition is built from route 7's routed database (``build/lbm_part/final.odb``) by
``flow/scripts/eco_a1.tcl`` and then through the A0 flow's final stage, GDS rule and views (``make a1``,
rules in ``eco.mk``). The A1 RTL is ``eco/lbm_a1.patch`` on a copy of ``rtl/`` in ``build/a1/rtl``, and it is
synthesized with the partition's own ORFS settings into ``build/a1/lbm_part/synth.v`` for the equivalence
proof. No cell is added, moved or resized: the patch rewires spare cells and six input pins of A0 gates, and
the touched nets are routed again.

The change
----------

Both functions are in ``u_addr_gen``:

- Free slip. A lane that meets a free-slip wall where the reflection holds keeps only the normal component
  of its velocity in the even step and only the tangential ones in the odd step. The resolver's target
  offset and target array thus depend on the lane being written back. The qualification and normal axis of
  each lane were registered in A0 already (``slip_qual``, ``slip_axis_low``, ``slip_axis_high``).
- Saturation. Bit 3 of the status word is a sticky register, set from the lane's overflow and cleared by a
  status read, except that the read in the cycle after an overflow keeps it: the sequencer samples the word
  a cycle before its read pulse arrives, so that read did not return the overflow. The bench's
  ``a1_saturation`` run found the loss with the plain ``D = overflow or (Q and not clear)``.

Against A0's ``synth.v`` the synthesized A1 netlist differs in two modules, attributes aside: the resolver,
in the cones of ``target_offset`` and ``target_array``, and the address generator, which has one register
more (``seq_status[3]``). The register cones that change are those of ``wr_addr``, ``wr_dest``,
``wr_route``, ``wr_remote`` and ``wr_mask``, through the target, and ``seq_status[3]``.

What A0 offers
--------------

The specification ("Spare cells and respin hooks") expects a gate or two per lane, on the assumption that the
target array is formed from the velocity in the netlist. It is not. A0's target is the same for all four
lanes, and synthesis folded ``dir_index(parity ? -c : c)`` into one function of ``r2_dir`` and the parity (46
cells), so no velocity component reaches the array. Only the target offset keeps the velocity form: each of
its six bits ends in one gate that takes the inverted parity, and those pins now take the keep mask of their
component.

A1's array is found from A0's with E = array + 1, which numbers each plane of diagonals 4k to 4k + 3: the
direction with its second component flipped is E ^ 2, with the first flipped E ^ 3 and with both flipped
E ^ 1, minus one. The patch forms that from A0's array, the lane's case (no reflection, or the normal axis)
and the nonzero components of the direction, which the offset cone already decodes.

The lane is the first pending one, but ``wb_lane`` arrives about 730 ps into the cycle, at the end of a
19-load net. The patch selects the lane's qualification and axis one-hot from the pending-lane terms instead.

The patch
---------

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - lane select (qualification and axis of the first pending lane)
     - 17
   * - keep mask of the three components, into the offset gates
     - 10
   * - normal cases
     - 5
   * - nonzero components of the direction
     - 16
   * - array masks
     - 5
   * - target array
     - 38
   * - saturation flag (4 gates, the inverter to the port's buffer and one SDFH)
     - 6
   * - total
     - 97 (96 gates, 1 flop) in 12 spare sets

Each gate takes the free spare of its kind nearest to the cells on its nets. The list of the 98 spare cells
that A1 of route 9 uses, with their places and functions, is ``lbm_part_a1_spares.csv``.

Routing
-------

The stage takes the guides that the database keeps (``global_route -start_incremental`` and
``-end_incremental``), destroys the wires of the touched nets and runs ``detailed_route`` on four threads. The
router also rips up neighbours of the new wires, and it has access points only for the pins of the nets it
routes, so a neighbour that kept its wires stops it (the DRT-1231 trap). Four attempts, all on route 7's
database:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets without wires
     - violations after rounds 1, 2
     - end
   * - 1
     - 143 touched
     - 407, 8
     - DRT-1231 in round 3 (40 min, 25.6 GB): ``u_addr_gen/u_resolver/win[8]`` pin SE, net6898
   * - 2
     - as 1, with ``pin_access`` first
     - 407, 8
     - the same pin again, so ``pin_access`` does not cover the pins of routed nets
   * - 3
     - 143 and every signal net with a pin within 5 um of the patch (7,593)
     - 7,056, 497
     - DRT-1231 in round 3 on ``u_lane/g_bank[1].g_dir[13].g_lane[0].word_q[4]`` pin SI (net8935), 14 um
       outside that margin
   * - 4
     - 143 and the two nets above
     - 417, 73 at 80% of round 2
     - 0 violations (``6_eco_drc.rpt`` empty), 42 min

The stage keeps attempt 4's list and, should a new net stop the router, takes its pin from the stage's log,
destroys that net's wires and routes again (at most three times). The log of attempt 4 was overwritten by a
second start of the stage, which was stopped at once; the figures above for it were read while it ran.

Results
-------

The final stage of the A0 flow (``final.tcl``) on the ECO's database, extracted at SS::

    worst slack max -261.0
    worst slack min 4.1
    tns max -1688.9

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (route 7)
     - A1
   * - setup WNS, func, SS (ps)
     - +7.8
     - -261.0
   * - setup TNS (ps)
     - 0
     - -1,688.9
   * - hold WNS, FF (ps)
     - +3.5
     - +4.1
   * - router violations
     - 0
     - 0
   * - cells
     - 64,035
     - 64,035, none added, moved or resized
   * - spare cells in use
     - 0
     - 97 of 2,060 (in 12 of the 103 sets)

The failing paths all end at the write-back registers through the patch. The worst runs from the parity
register through A0's array cone, whose output arrives about 1,006 ps into the launch clock, and then
through seven spare gates to ``wr_addr[11]``; others start at ``r2_dir`` and go through the decode of the
direction's components. A0's array had 345 ps of slack at its output, and each spare gate with its wire
takes 40 to 160 ps. Two patches were timed before routing on wires estimated from the global route: with the
lane selected one-hot and the keep mask formed from it (the patch that was routed), the offsets ended at
-19 ps and the array at -211 ps; with each lane's case formed before the selection (107 gates), the extra
loads on the lane registers made both worse (-150 ps and -234 ps).

The whole sign-off run (``signoff run signoff/lbm_part_a1.toml -j 4``, started on the final database at
15:12) had given these results when this record was written::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  frozen       7 of 7 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  crossings    2 of 2 items passed, 500 s
    PASS  grid         7 of 7 items passed, 981 s
    PASS  parasitics   3 of 3 items passed, 1355 s
    PASS  electrical   13 of 13 items passed, 1356 s
    FAIL  slack        35 of 36 items passed, 1357 s
            fail setup/func/SS: -0.26095 ns (at least 0), u_addr_gen/parity$_SDFFE_PN0P_/QN to u_addr_gen/wr_addr[11]$_DFFE_PP_/D; 20 of 22604 endpoints miss, by 1.689 ns in all
    PASS  corners      11 of 11 items passed, 1357 s
    PASS  macros       7 of 7 items passed, 1387 s

``equiv`` proves the A1 netlist equivalent to the synthesized A1 RTL, register by register, in the functional
mode. ``frozen`` holds ports, placement, base layers (the same cells in the same places, fill included, so the
XOR of the layers through V0 against A0 is empty), pins, pin order, outline and clock tree against route 7's
database. slack fails only on setup in the functional mode at SS: 20 of 22,604 endpoints, all write-back
address registers (``wr_addr[11]`` -261.0 ps, ``wr_addr[9]`` -231.7, ``wr_addr[10]`` -226.1, ``wr_addr[8]``
-106.9 and ``wr_route[3]`` -95.5 ps through the keep mask). Hold, the shift mode and the other corners pass,
and electrical finds no slew, capacitance or fanout over its limits. A random-vector check of our own (16,384
vectors on the final netlist's target cones against the A1 rule) agreed with equiv.

Open
----

- Setup misses by up to 261.0 ps on the write-back address registers. Closing them needs the target to be
  formed per lane before the selection, or a register stage after it, neither of which the spare cells can
  give at this size.
- Free slip takes 91 spare gates against the 30 of the requirements, because A0 holds the target array in its
  index form and the target did not depend on the lane.
- The rest of the whole sign-off run (bench, coverage, exceptions, constrained, clocks, sdc, routing, power,
  drc, gatesim, rtl, ir, mutants, goals) had not ended when this record was written. The bench, gatesim and
  mutants run the A1 bench on the tile RTL copied into ``build/a1/rtl`` at 15:04, while the tile's
  remote-read checker was being rewritten.
- ``make a1`` depends on route 7's database. Its stage databases are dated out of order at present
  (``5_cts.odb`` is newer than ``6_1_global_route.odb``), so a plain make would rebuild route 7 first; the
  A1 stages here were run outside make or with ``-o build/lbm_part/final.odb``.
- The tile's A1 configuration (``signoff/lbm_tile_a1.toml``) is only validated, and the A1 tile GDS rule in
  ``eco.mk`` has not been run.

On partition route 9
--------------------

Route 9 is the partition of e0bd00e, synthesized afresh, so the numbered nets that the patch taps have
other numbers. ``flow/scripts/net_match.py`` simulated route 7's synthesized netlist (rebuilt from
3479855) and route 9's tree-stage and round-2 netlists with the same random values on every register and
port, and matched each of the 20 numbered nets by its logic function. Nineteen have a net of their own in
route 9, most of the resolver's under the same name. The lane-1 pending term (``_1377_``, an AND2 of
``_0059_`` and ``redirect[1]``) was merged by synthesis into an AO21, so the patch makes it from those two
nets with one more spare AND2. The parity check now accepts a pin on a buffered copy of the parity net.

Dry runs of the script up to its routing, on route 9's tree database and on its round-2 database, took
98 spare cells (92 gates for free slip, 5 for the saturation bit and one SDFH) and touched 146 nets. The
run on route 9's final database reached its detailed route and was then killed by the kernel for memory
(25.8 GB, ``Out of memory: Killed process ... (openroad.bin)``) while route 9's sign-off run went on beside
it. It was not run again, so A1 of route 9 has no database, and its equivalence and timing are not known.

A1 on route 9
-------------

``eco_a1.tcl`` names route 9's nets (found by logic function with ``flow/scripts/net_match.py``) and takes
98 spare cells, 92 of them gates for free slip, and touches 146 nets. Its first run was killed for memory
beside route 9's sign-off run. It ran again on route 9's database after six ECO rounds (A1 stages with the
``eco.mk`` commands outside make, since the A0 chain's stamps changed with ``eco.tcl``). The first route
stopped with DRT-1231 on ``u_lane/g_bank[1].g_dir[6].g_lane[1].word_q[10]`` pin SE (net6488), and the
stage routed again without that net's wires. The second route plateaued at 349 violations from its fourth
round to its twentieth (197 shorts, 89 end-of-line keep-outs, 29 spacing, 18 cut spacing, 18 end-of-line),
on M2 to M5.

The final stage reports::

    worst slack max -203.4
    worst slack min 9.9
    tns max -2254.6

Sign-off runs on this database, each with ``--only``:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, structure, equiv, frozen, routing
     - pass (equiv 6 of 6, frozen 7 of 7)
   * - lvs
     - pass, 7 of 7
   * - slack
     - setup -203.4 ps at SS from ``u_addr_gen/u_resolver/redirect[0]`` to ``u_addr_gen/wr_addr[11]``, 25 of
       22,606 endpoints, -2.268 ns in all; hold +9.9 ps at FF
   * - clocks
     - clock slew 194.98 ps at TT on the four pins that A0 misses (A0's row ``lbm_part:clocks``)
   * - drc
     - pass, 3 of 3, on the 65 of 325 windows that the deck sampled, so the router's markers may lie outside them

The rest of the whole run (bench, coverage, gatesim, mutants, ir, power and the others) was not run on
route 9's A1.

A1 on route 9's round 7: every net routed again
-----------------------------------------------

Route 9's round 7 changed four clock sinks and added three buffers, so A1 was built again on its final
database. The routing step changed as well: in place of the touched nets alone, every signal net loses
its wires and is routed again on its guides, as in the A0 rounds. The earlier stage's first route had
stopped with DRT-1231 on an untouched neighbour, and its second route, which started from the first one's
wires, plateaued at 349 violations. The patch took the same 98 spare cells (``spares_used.csv`` is the same
file) and touched 146 nets; 61,846 nets were routed again.

The router's violation count over its 20 rounds::

    25872 5099 3825 198 34 32 32 20 20 17 17 17 17 17 28 28 17 17

It took 45 minutes on 8 threads (27.2 GB at its peak) and left 17 shorts, all on M4 at the pin edge of
``u_sram9`` (x = 106.0 to 106.45 um, y = 106 to 121 um), between nets to the macro's pins and the macro's
own shapes or the supply. The A0 rounds on the same placement ended with none. They were not repaired
in this run.

The final stage reports::

    worst slack max -212.3
    worst slack min 9.1
    tns max -2407.8

.. list-table::
   :header-rows: 1

   * - figure
     - A1 on round 6, touched nets routed
     - A1 on round 7, every net routed
   * - setup WNS, final stage (ps)
     - -203.4
     - -212.3
   * - hold WNS, final stage (ps)
     - +9.9
     - +9.1
   * - router violations
     - 349 (197 shorts)
     - 17 (17 shorts)

The whole sign-off run on this database (``signoff run signoff/lbm_part_a1.toml -j 4 --record``, on
7025c8b with ``lbm_part_a1:clocks`` taken out of ``signoff/pending``, ``runs/lbm_part_a1_signoff_3.txt``)::

    PASS  frozen       7 of 7 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 169 s
    FAIL  lvs          6 of 7 items passed, 289 s
            fail shorts: 2 shorts: VDD to u_sram9/net11497 to u_sram9/net11639, VSS to net4846 to net4878 to u_sram9/net11042
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.21225 ns (at least 0), u_addr_gen/u_resolver/redirect[0]$_DFF_P_/QN to u_addr_gen/wr_addr[11]$_DFFE_PP_/D; 25 of 22606 endpoints miss, by 2.418 ns in all
    PASS  clocks       10 of 10 items passed, 2376 s
    FAIL  routing      4 of 6 items passed, 4251 s
            fail rules/Short/M4: 17 in .../routing/violations.txt
            fail shorts: 8 shorts: VDD to u_sram9/net11639 on V4 at 106.140 106.092 um, ...
    PASS  drc          3 of 3 items passed, 6047 s
    PASS  gatesim      24 of 24 items passed, 6442 s

The run ended ``SIGNOFF FAIL lbm_part_a1 (not signed off): 26 passed; failed: routing, lvs; open: slack``
in 135 minutes; mutants passed with survivors 105 and 107 in control, as in A0. Equivalence, the frozen
base layers, clocks, gatesim and the other checks pass. lvs and routing fail on
the shorts at ``u_sram9``'s pin edge, which the router left, and slack stays open on the write-back
address. drc passes on the 65 of 325 windows that its deck sampled. The
hand-off files of A1 (``make handoff-a1-part HANDOFF_REBUILD=0``) were written from this database.


A1 on route 9's round 7: the router's full schedule
---------------------------------------------------

The 17 shorts were not the patch's: its 98 spare cells stand at x = 200 to 240 um, and ``u_sram9``'s pin
edge is at x = 106.45 um. Each short is a wire that comes down on M5 over the macro, at x = 106.09 to
106.14 um, and turns onto M4 inside the macro's outline to reach a track east of it, where the M4 and M3
tracks at the pin edge were taken. Route 9's round 7, on the same placement, had held 20 violations from
its twelfth round to its seventeenth and ended with none in its nineteenth. The A1 stage stopped the router
after 20 rounds (``A1_ROUTE_ITERATIONS``), where the A0 rounds run the router's default 64.

``eco.mk`` now gives the A1 router 64 rounds. The stage ran again on round 7's final database (``eco_a1.tcl``
unchanged, 8 threads). The first 20 rounds repeated the earlier run exactly, and the rest went::

    17 17 17 23 20 20 16 16 16 16 16 19 18 15 15 15 15 13 13 15 14 14 14 14 13 13 13 18 0

The router ended with 0 violations in its 51st round, a round on the guide tiles, after 57 minutes on 8
threads (27.0 GB at its peak). The wires changed only round ``u_sram9``'s pin edge. The partition's M6
shapes for the tile's abstract (``m6_shapes.txt``) gained 9 rectangles between y = 95 and 100 um, and the
views were written again.

The final stage reports the same timing as before::

    worst slack max -212.3
    worst slack min 9.1
    tns max -2407.8

The whole sign-off run on this database (``signoff run signoff/lbm_part_a1.toml -j 6 --record``, from a
work tree equal to 1843d46 but for this change's ``eco.mk`` and ``signoff/pending``, from which
``lbm_part_a1:lvs``, ``lbm_part_a1:routing`` and ``a1_route_violations`` were taken out,
``runs/lbm_part_a1_signoff_4.txt``)::

    PASS  lvs          7 of 7 items passed, 294 s
    OPEN  slack        35 of 36 items passed, 1266 s
            fail setup/func/SS: -0.21225 ns (at least 0), u_addr_gen/u_resolver/redirect[0]$_DFF_P_/QN to u_addr_gen/wr_addr[11]$_DFFE_PP_/D; 25 of 22606 endpoints miss, by 2.418 ns in all
    PASS  routing      6 of 6 items passed, 3875 s
    PASS  drc          3 of 3 items passed, 4025 s
    PASS  gatesim      24 of 24 items passed, 4119 s
    PASS  mutants      2 of 2 items passed, 5410 s
    SIGNOFF OPEN lbm_part_a1 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - whole run 3 (20 router rounds)
     - whole run 4 (64 router rounds)
   * - routing
     - FAIL, 17 M4 shorts and 8 supply shorts
     - PASS, 6 of 6
   * - lvs
     - FAIL, 2 shorts
     - PASS, 7 of 7
   * - slack
     - OPEN, -212.25 ps
     - OPEN, -212.25 ps
   * - checks passing
     - 26
     - 28

The run took 90 minutes. Setup on the write-back address is the only miss left, and the mutant draw leaves
105 and 107 in control, as A0's does. drc passed on the 65 of 325 windows that its deck sampled.
