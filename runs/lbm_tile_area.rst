lbm_tile: area of the top by unit
=================================

Around the eight partitions, the top holds the exchange switch (four stops), the four face links, the NoC
bridge and the sequencer. We synthesized the RTL of this record once with ``make build/lbm_tile/synth.v``
(into a folder of its own). That is Yosys through ORFS, hierarchical, with RVT and LVT cells
and the partition as a black box. We then counted every leaf cell below each unit's instance in
``synth_stat.txt``, clock gates included. Areas are the cells' LEF sizes, and the partitions add none.
The total from the design hierarchy also counts the eight ``lbm_part`` instances as cells.

Top by unit
-----------

Synthesis of the final RTL (50e17f0) gives 30,649 cells and 4,901.4 um2, with 9,098 flops.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - um2
     - flops
   * - ``u_switch/u_stop0``
     - 3,394
     - 557.3
     - 1,014
   * - ``u_switch/u_stop1``
     - 5,064
     - 872.2
     - 1,658
   * - ``u_switch/u_stop2``
     - 5,015
     - 867.6
     - 1,660
   * - ``u_switch/u_stop3``
     - 3,254
     - 528.7
     - 967
   * - ``u_link_n``, ``u_link_s``, ``u_link_e``, ``u_link_w``
     - 1,937, 1,923, 1,942, 1,942
     - 289.7, 289.0, 290.8, 290.8
     - 535 each
   * - ``u_noc_bridge``
     - 4,572
     - 727.0
     - 1,422
   * - ``u_seq``
     - 1,547
     - 179.6
     - 216
   * - reset synchronizers, the top's reset copies, partition instances
     - 59
     - 8.7
     - 21
   * - total
     - 30,649
     - 4,901.4
     - 9,098

What each unit stores
---------------------

Stops, 5,299 flops in all:

- Port input buffers, 2,234 flops. Each port has one flit per VC that it sends (``SWITCH_DEPTH``), as the
  crossbar had. A port's flits never need to pass each other, so one entry per VC is enough. A port
  buffer keeps no source field, because the source is the port.
- Segment class R buffers, 1,050 flops. A segment input has one entry per class and VC that its
  direction can carry, so class R carries half a flit a cycle per VC over the two-cycle credit round
  trip. The busiest segment carries about a third of its capacity, so this keeps up. Two entries would
  carry a flit every cycle, and they cost the 1,038 flops that the reduction below removed.
- Segment class Y and X buffers, 1,014 and 702 flops, one entry each. A link takes a message as two
  link flits, so it never accepts more than half a flit a cycle.
- Picks, round-robin masks, credit counts and the stops' reset registers, 299 flops.

Every buffer stores only the header fields that its flits can carry: a response no address, a class Y
flit no destination (the direction fixes its link) and a class X flit one destination bit. Each entry
also keeps the stop outputs that its flit can take, decoded on entry, which keeps the decode off the path
into the partitions' ``sw_in`` pins.

Links, 535 flops each:

- Receive buffer, one message (two link flits) per VC, with its credit counters, 181 flops. The credit
  round trip is 6 cycles, so a VC carries a message every 6 cycles. An odd step moves 960 messages over
  an x face in 30,720 cycles, which is 6.25% of the flit rate.
- Input from the switch, one flit per VC, 184 flops, as deep as the stop's credit loop.
- Reads sent over the link, 4 entries (``OUT_ENTRIES``), 45 flops, and reads received, 4 tags
  (``TAG_ENTRIES``), 48 flops. One read leaves every 6 cycles at most and returns in about 30, and a
  received read holds its tag for about 14 cycles, so 4 of each keep the request VC busy.
- Face output register, 67 flops, and the handshake, 10 flops.

The bridge keeps its inbound FIFO of 3 words (the pointer round trip through both synchronizers), its
outbound FIFO of 9 words (a READ response of 8 words and its header), the ``sw_in`` register, the
request and skid registers, the packet state and the count of unacknowledged register writes. The
sequencer keeps one register access, the configuration and status registers and its response register.

Reductions
----------

Each figure comes from the hierarchical netlist and ``synth_stat.txt`` of the synthesis that is named.

.. list-table::
   :header-rows: 1

   * - reduction
     - units
     - before (cells, um2, flops)
     - after (cells, um2, flops)
     - synthesis before, after
   * - buffers written inside the stop, no module per buffer
     - top
     - 45,965, 6,350, 10,987
     - 39,591, 6,023.7, 10,987
     - first synthesis of the chain of stops, the same RTL with the buffers inline
   * - class R buffers of one entry
     - four stops
     - 20,182, 3,339.5, 6,337
     - 16,727, 2,825.8, 5,299
     - two-entry class R, then 50e17f0
   * - link receive buffer of one message per VC, 4 reads each way
     - four links
     - 13,387, 1,865.8, 3,244
     - 7,744, 1,160.3, 2,140
     - the links before and after, in the same two syntheses
   * - all of the above
     - top
     - 45,965, 6,350, 10,987
     - 30,649, 4,901.4, 9,098
     - first synthesis of the chain of stops, then 50e17f0

Module inlining removed an inverter on every buffer flop. The library's flop has only an inverted
output, and at a module boundary Yosys cannot fold that inversion into the logic behind it.

The bridge and the sequencer did not change between the two-entry synthesis and that of 50e17f0. The
bridge still came out 162 cells (14 um2) larger with the same 1,422 flops, which is within what the
mapping varies from run to run. A second synthesis of the same RTL (the netlist placed in ``runs/lbm_tile_place_5.rst``) gave 30,660 cells and
4,897.8 um2, with the stops 105 cells more and 4 um2 less.

The top is now 161 um2 above the crossbar top (4,740.2 um2 in synthesis of ``20b58c0``) and about 100
um2 above the 4,800 um2 that the fill of the cross allows. The bridge's late-write word (64 flops) could
go now that the bridge registers ``sw_in`` first, but that is a change of ``lbm_async_fifo``, which the
inbound FIFO shares.

Timing of the stop's selection
------------------------------

A stop's input register drives the selection and the 98-bit multiplexer into a partition's ``sw_in``
pins. The top's half of the port budget for that path is about 470 ps at SS. We timed the netlist of
50e17f0 in OpenSTA at SS with ideal clocks and no wires, with the Liberty files of
``LIBS_SLOW``, the partition's ``lbm_part_slow.lib`` and ``constraints/lbm_tile.func.sdc``
(``report_checks -to [get_pins u_part*/sw_in_*]``).

.. list-table::
   :header-rows: 1

   * - synthesis
     - worst arrival at a ``sw_in`` pin
     - path
   * - two-entry class R
     - 476.2 ps
     - registered pick, offered outputs, output round robin, fan-out buffers, multiplexer
   * - 50e17f0
     - 478.9 ps
     - the same path, from ``u_stop0/g_offer[2].pick[0]`` to ``u_part7/sw_in_head[0]``

The selection logic did not change, so the 2.7 ps are mapping. Both are over the budget before wires,
by 6 and 9 ps, and 75 ps of the path is a chain of two BUFx2 that drives the select of the 96
multiplexer bits. The first placement of the top decides whether repair brings it within the budget
with the wire to the pins.

What was not run
----------------

- No placement or routing of the top was run with this RTL, so the figures have no wire delay and no
  repair.
- The per-unit counts are from synthesis. Scan, hold and tree cells are not included.
