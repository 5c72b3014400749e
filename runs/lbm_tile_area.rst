lbm_tile: area of the top by unit
=================================

Around the eight partitions, the top holds the exchange switch (four stops), the four face links, the NoC
bridge and the sequencer. We synthesized the RTL of this record, in which every stop holds a share of each
link's switch input instead of class buffers on its segments, once with ``make build/lbm_tile/synth.v``
(into a folder of its own, ``NUM_CORES=4``). That is Yosys through ORFS, hierarchical, with RVT and LVT cells
and the partition as a black box. We then counted every leaf cell below each unit's instance in
``synth_stat.txt``, clock gates included. Areas are the cells' LEF sizes, and the partitions add none.
The total from the design hierarchy also counts the eight ``lbm_part`` instances as cells.

Top by unit
-----------

Synthesis of the link-share RTL gives 33,387 cells and 5,181.5 um2, with 9,514 flops. The last column
gives the synthesis of 50e17f0 (class buffers) for comparison.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - um2
     - flops
     - 50e17f0 (cells, um2, flops)
   * - ``u_switch/u_stop0``
     - 2,846
     - 477.6
     - 840
     - 3,394, 557.3, 1,014
   * - ``u_switch/u_stop1``
     - 3,374
     - 556.8
     - 961
     - 5,064, 872.2, 1,658
   * - ``u_switch/u_stop2``
     - 3,421
     - 558.2
     - 961
     - 5,015, 867.6, 1,660
   * - ``u_switch/u_stop3``
     - 2,661
     - 441.8
     - 793
     - 3,254, 528.7, 967
   * - ``u_link_n``, ``u_link_s``, ``u_link_e``, ``u_link_w``
     - 3,810, 3,739, 3,739, 3,796
     - 563.1, 561.7, 561.7, 563.2
     - 1,075 each
     - 1,923 to 1,942, 289.0 to 290.8, 535 each
   * - ``u_noc_bridge``
     - 4,441
     - 714.0
     - 1,422
     - 4,572, 727.0, 1,422
   * - ``u_seq``
     - 1,501
     - 174.7
     - 216
     - 1,547, 179.6, 216
   * - reset synchronizers, the top's reset copies, partition instances
     - 59
     - 8.7
     - 21
     - 59, 8.7, 21
   * - total
     - 33,387
     - 5,181.5
     - 9,514
     - 30,649, 4,901.4, 9,098

Stops 1 and 2 come to 64% of their earlier area and 58% of their flops. The links grow by about 270 um2
each, so the top grows by 280 um2 in all.

Mapping settings
----------------

The top's flops are 9,508 DFFHQNx1 (2,772.5 um2, 54% of its area) and 6 reset synchronizer flops, and
most of the rest is the multiplexing in front of them. Two syntheses of the same RTL with ABC's mapping
in place of ``SYNTH_ARGS = -noabc`` (each ``NUM_CORES=4``, into folders of their own, the flow's settings
otherwise unchanged) did not make it smaller:

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - um2
   * - ``-noabc`` (the flow's setting)
     - 33,387
     - 5,181.5
   * - ABC, default script
     - 33,419
     - 5,210.2
   * - ABC, ``ABC_AREA = 1``
     - 35,619
     - 5,272.8

So a smaller top has to come from what it stores.

What each unit stores
---------------------

Stops, 3,555 flops in all:

- Port input buffers, 2,234 flops. Each port has one flit per VC that it sends (``SWITCH_DEPTH``), as the
  crossbar had. A port's flits never need to pass each other, so one entry per VC is enough. A port
  buffer keeps no source field, because the source is the port.
- Segment buffers, 1,104 flops, one entry per VC on each segment direction that carries that VC
  (``SEGMENT_DEPTH``). A segment buffer carries half a flit a cycle per VC over the two-cycle credit round
  trip, and the busiest segment carries about a third of its capacity. A flit on a segment never waits
  for a link, so its segment needs no buffer per destination kind.
- Share counts, 32 flops: for every link and VC, how many of the link's entries the stop may still fill
  (``LINK_SHARE``, which is 1).
- Picks, round-robin masks, credit counts and the stops' reset registers, 185 flops.

Every buffer stores only the header fields that its flits can carry: a response no address, and only
flits for a link the route field. A segment flit for a link now keeps its destination, which the class
once stood for. Each entry also keeps the stop outputs that its flit can take, decoded on entry, which
keeps the decode off the path into the partitions' ``sw_in`` pins.

A port's flit leaves for a link only when its stop holds a share of that link on its VC, and the link
returns the share with a pulse to that stop when it sends the flit on. A flit for a link therefore always
has its entry reserved. On a segment it waits only for the next segment or the link port, which never
waits on the link, and a flit that arrived over a link waits for its share in its own link's port buffer.
The stop's link port therefore needs no room count, and the order of waits is the one that the turns
give, from the x link to the y link to receivers for requests and the other way for responses.

Links, 1,075 flops each in the link-share RTL, 1,363 with the link rate of ``runs/lbm_link_rate.rst``:

- Receive buffer, two messages (four link flits) per VC, with its credit counters, about 350 flops (one
  message, 181, in the link-share RTL). The credit round trip is 6 cycles, so a VC carries two messages
  every 6 cycles. An odd step moves 7,698 request messages over an x face, which needs 56% of a step at
  that rate and would need more than a step with one message.
- Input from the switch, 756 flops: four entries per VC, one share for each stop, with the same stored
  fields and decoded read, partition and tag bits per entry as the one entry before. The oldest entry
  always feeds the message build, so the link's transmit path is that of a one-entry buffer.
- Reads sent over the link, 8 entries (``OUT_ENTRIES``), and reads received, 8 tags (``TAG_ENTRIES``),
  about 190 flops together (4 of each, 93 flops, in the link-share RTL). A read over the link returns in
  about 30 cycles, and with 4 of them outstanding the linked odd step took 43,404 cycles.
- Face output register, 67 flops, and the handshake, 10 flops.

The bridge keeps its inbound FIFO of 3 words (the pointer round trip through both synchronizers), its
outbound FIFO of 9 words (a READ response of 8 words and its header), the ``sw_in`` register, the
request and skid registers, the packet state and the count of unacknowledged register writes. The
sequencer keeps one register access, the configuration and status registers and its response register.

Link rate
---------

The link rate change (two messages per VC in the receive buffer, 8 reads each way) was synthesized with
``make build/lbm_tile/synth.v`` (``NUM_CORES=3``) on the RTL that carries it. Each link grows from 3,739 to
3,810 cells, 562 um2 and 1,075 flops to 5,118 to 5,143 cells, 742 to 749 um2 and 1,363 flops, and the top
from 33,387 cells, 5,181.5 um2 and 9,514 flops to 39,028 cells, 5,940 um2 and 10,666 flops. The stops
change by at most 11 um2 each and keep their flops, and the sequencer keeps its 216 flops.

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
   * - link shares: segment buffers one per VC, link entries one share per stop and VC
     - four stops
     - 16,727, 2,825.8, 5,299
     - 12,302, 2,034.4, 3,555
     - 50e17f0, then the link-share RTL
   * - the same
     - four links
     - 7,744, 1,160.3, 2,140
     - 15,084, 2,249.7, 4,300
     - 50e17f0, then the link-share RTL
   * - the same
     - top
     - 30,649, 4,901.4, 9,098
     - 33,387, 5,181.5, 9,514
     - 50e17f0, then the link-share RTL

Module inlining removed an inverter on every buffer flop. The library's flop has only an inverted
output, and at a module boundary Yosys cannot fold that inversion into the logic behind it.

The bridge and the sequencer did not change between the two-entry synthesis and that of 50e17f0. The
bridge still came out 162 cells (14 um2) larger with the same 1,422 flops, which is within what the
mapping varies from run to run. A second synthesis of the same RTL (the netlist placed in
``runs/lbm_tile_place_5.rst``) gave 30,660 cells and 4,897.8 um2, with the stops 105 cells more and 4 um2
less. Neither unit changed for the link shares either, and they came out 131 and 46 cells smaller.

The link shares move storage out of the spine rather than remove it. The segments lose the class Y and
X buffers (1,716 flops) and the stops the class logic, and each link gains three entries per VC (540
flops). Stops 1 and 2 stand beside their ports in the spine, where the placed top had no room for them,
and the links stand at the ends of the arms and the spine. The top is now 441.3 um2 above the crossbar
top (4,740.2 um2 in synthesis of ``20b58c0``) and about 380 um2 above the 4,800 um2 that the fill of the
cross allows as a whole, so the placement must show whether the ends of the arms take the links' growth.
The bridge's late-write word (64 flops) could go now that the bridge registers ``sw_in`` first, but that
is a change of ``lbm_async_fifo``, which the inbound FIFO shares.

Timing of the stop's selection
------------------------------

A stop's input register drives the selection and the 98-bit multiplexer into a partition's ``sw_in``
pins. The top's half of the port budget for that path is about 470 ps at SS. We timed each netlist in
OpenSTA at SS with ideal clocks and no wires, with the Liberty files of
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
   * - 50e17f0, second synthesis
     - 490.5 ps
     - from the room count ``u_stop1/g_port_room[0].g_vc[0].g_count.count[1]`` through the output round
       robin and three BUFx2 to ``u_part1/sw_in_head[30]``
   * - link shares
     - 484.4 ps
     - the same kind of path, from ``u_stop2/g_port_room[1].g_vc[1].g_count.count[1]`` to
       ``u_part5/sw_in_head[0]``

The selection logic into a partition did not change in any of these, so the differences are mapping.
The share counts do not enter that path, because a port input asks for a share only at outputs that
lead to a link. All four syntheses are over the budget before wires, by 6 to 21 ps, and 75 to 110 ps of
the path is a chain of BUFx2 that drives the select of the 96 multiplexer bits. The first placement of
the top decides whether repair brings it within the budget with the wire to the pins.

What was not run
----------------

- No placement or routing of the top was run with the link-share RTL, so the figures have no wire delay
  and no repair, and the fit of the links at the ends of the arms and the spine is not known.
- The per-unit counts are from synthesis. Scan, hold and tree cells are not included.
- The bench passes with two shares per stop (``LINK_SHARE`` = 2, eight entries per VC in each link), but
  that variant was not synthesized.
