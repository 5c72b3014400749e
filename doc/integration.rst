Integration
===========

``lbm_tile`` is a hard block of 502.47 x 502.20 um that collides and streams an 8x8x64 column of a D3Q19
lattice. The chip carries 256 copies in a 16x16 array. Each tile talks to its four face neighbours over
64-bit valid/credit links in the ``clk_core`` domain, and to the chip's NoC over one 64-bit valid/ready
port in the ``clk_noc`` domain, whose router sits at the tile's south-west corner. Inside, eight copies of
the hardened partition ``lbm_part`` (246.24 x 123.12 um) stand in two columns of four around a 9.99 um
spine and a 9.72 um channel. The top's own cells live in that cross. The partition is handed over as well,
because flat timing and the respin need it.

Ports, packets and registers are specified in ``doc/interface.rst``, and the design in
``doc/specification.rst``. Figures below name the run that made them. Partition figures come from partition
route 7, the last partition signed off, on the RTL before e0bd00e. The partition of the present RTL is
route 9 (``runs/lbm_part_route_8.rst``), laid out anew from synthesis and taken through six ECO rounds, and
its hand-off views and reports were not written for these notes. Tile figures come from tile route 8
(tile route 7 with the current power grid), whose top is the crossbar that the chain of stops has since
replaced. The top of the present RTL is placed but not routed (``runs/lbm_tile_place_5.rst``), so the tile
figures describe the outline, pins, grid and clock plan, which the new top keeps, and its timing will
change with the tile's next route. Every timing and IR figure here is an estimate, because the SRAM has a typical-only
model and the tile is timed on the partition's abstract and Liberty views.

Tile pins
---------

Signal pins are 0.032 x 0.4 um on every other track (0.128 um apart on M7), the NoC pins excepted.
Positions are pin centres along the edge, measured on tile route 8's database, and for the NoC pins on
the present floorplan (placement K3). The tile's origin is its south-west corner and the
spine runs from x = 246.24 to 256.23 um.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position (um)
   * - face link N
     - ``link_n_*`` (138)
     - north
     - M7
     - x = 242.38 to 259.92
   * - face link S
     - ``link_s_*`` (138)
     - south
     - M7
     - x = 250.51 to 268.05
   * - face link W
     - ``link_w_rx_*`` (69) on M4, ``link_w_tx_*`` (69) on M6
     - west
     - M4, M6
     - y = 246.35 to 255.06, inside the channel
   * - face link E
     - as link W
     - east
     - M4, M6
     - y = 246.35 to 255.06
   * - NoC port
     - ``noc_*`` (132)
     - south
     - M7
     - x = 118.22 to 227.22 in the present floorplan, 0.832 um apart (233.10 to 249.87 on tile route 8)
   * - clocks
     - ``clk_noc``, ``clk_core``
     - south
     - M7
     - x = 250.13, 250.26
   * - resets
     - ``rst_noc_n``, ``rst_core_n``
     - south
     - M7
     - x = 232.85, 232.98
   * - scan and test
     - ``test_mode``, ``scan_out[5:0]``, ``scan_in[5:0]``, ``scan_en``
     - south
     - M7
     - x = 231.06 to 232.72
   * - supplies
     - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole height, a pair every 6.4 um

Each bus is in bit order along its edge. The north and south pins run past the spine over the
partitions' 24 um strips, where the top reaches its M7 pins through the partitions' free M6.

Neighbouring tiles do not meet pin for pin. Across a horizontal channel, this tile's ``link_n_tx_flit``
(x = 251.47 to 259.54) faces the north neighbour's ``link_s_rx_flit`` (x = 250.77 to 258.83), but
``link_n_rx_flit`` (x = 242.64 to 250.70) faces ``link_s_tx_flit`` at x = 259.60 to 267.66, and that
direction jogs about 17 um. Across a vertical channel, each side's transmit pins are on M6 and the other
side's receive pins on M4, and the chip's channel wiring changes layer between them.

Port budgets
------------

The SDC gives the outside of each port's path as an input and output delay, counted from the mean clock
arrival at the tile's own registers. The chip's clock tree must therefore deliver ``clk_core`` to
neighbouring tiles with their register arrivals aligned, because any skew between two tiles comes out of
the 400 ps of the link between them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the tile (input and output)
     - What the outside share contains
   * - ``link_*``
     - ``clk_core``
     - 400 ps
     - the neighbour's register and the wire across the channel between tiles
   * - ``noc_*``
     - ``clk_noc``
     - 280 ps
     - the router's register and the wire from the router at the south-west corner to the pins
   * - ``scan_in[4:0]``, ``scan_out[4:0]``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 400 ps
     - the chip's test wiring
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_noc``
     - 280 ps
     - the chip's test wiring
   * - ``rst_core_n``, ``rst_noc_n``
     - none
     - asynchronous
     - the tile synchronizes both resets and times the pin to its synchronizers as a 1 ns maximum delay

The NoC budget contains the wire from the router to the NoC pins. The present floorplan puts the pins on the
south edge below the inner half of the west arm, at x = 118.22 to 227.22 um, under the NoC bridge, so that
wire is about 120 to 230 um long, and the router side must fit it and its own register into the 280 ps. Inside
the tile each pin's net runs unbuffered on M7 over p0 and p1 to the bridge, about 250 um. On tile route 8,
with the pins at x = 233.10 to 249.87 um, the setup time of ``noc_in_valid`` in ``lbm_tile_slow.lib`` was
192.6 ps, against 800 - 280 - 25 = 495 ps; the present floorplan has not been routed.

The partition's ports are registered on both sides with 500 ps outside the partition, which leaves half
of each boundary path to the top's wire and register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``, ``shift``)
     - Uncertainty (setup, hold)
     - Clocks
   * - ``clk_core``
     - 1.0 ns, 10 ns
     - 30 ps, 8 ps
     - partitions, switch, links, sequencer, core side of the NoC bridge
   * - ``clk_noc``
     - 0.8 ns, 10 ns
     - 25 ps, 8 ps
     - NoC side of the bridge

The clocks are asynchronous to each other and only the bridge's FIFOs and the reset synchronizers cross
between them. Each partition has its own tree, and the top's tree is balanced to the partitions'
insertion delay, so the registered boundary between top and partition sees little skew.

Insertion delay, from the clock pin to the registers' clock pins, with extracted wires:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - FF
     - Run
   * - ``lbm_part``
     - ``clk_core``
     - 321 to 483 ps, mean 394 ps
     - 199 to 294 ps, mean 239 ps
     - route 7: range from the hand-off timing reports (the latest pin is an SRAM clock pin), mean over
       the registers from the whole sign-off run
   * - ``lbm_tile``
     - ``clk_core`` to the partitions' clock pins
     - 434 to 437 ps
     - 297 to 300 ps
     - tile route 8
   * - ``lbm_tile``
     - ``clk_core`` to the top's registers
     - mean 818 ps over 8,413 registers, latest 973 ps
     - mean 511 ps
     - tile route 8
   * - ``lbm_tile``
     - ``clk_noc``
     - 115 to 166 ps, mean 140 ps
     - mean 82 ps
     - tile route 8

A ``clk_core`` edge thus reaches the partitions' registers about 435 + 394 = 829 ps after the tile's pin
at SS, and the top's registers at 818 ps on average. The latest top register on tile route 8 sits on a
clock wire detoured round the crowded cross.

Resets
------

Both resets are active low. The chip may assert and release them at any time, since each is synchronized
inside the tile (two stages per domain, bypassed by ``test_mode``). Both clocks must run while a reset is
low, because the registers behind the synchronizers are reset synchronously and the minimum lengths are
counted in cycles of every clock that the reset must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 8 ``clk_core`` and 4 ``clk_noc`` cycles
     - every core-domain register and the inbound FIFO. Every ``link_X_tx_up`` falls within four
       ``clk_core`` edges.
   * - ``rst_noc_n``
     - 8 ``clk_noc`` and 4 ``clk_core`` cycles
     - the NoC-side framing and both FIFO pointers. Responses to NoC reads issued before it are dropped,
       and a running step goes on.

``noc_in_ready`` is low while either domain behind the bridge is in reset and until both FIFOs are clear.
``rst_noc_n`` must also reset the router's side of the port, because the bridge forgets its packet framing
in that reset. A router that kept a packet half sent would have the rest taken as a new header.

Neighbours and the link handshake
---------------------------------

A tile that is reset in the middle of a run must have its four face neighbours reset with it, and the host
then starts the run again with the same step parity on every tile.

If a neighbour is not reset, the link handshake keeps the link itself sound but not the data of the step.
The reset tile's ``link_X_tx_up`` falls. The neighbour sees its ``link_X_rx_up`` low, clears its send
credits and its receive buffer, drops what arrives, answers every read outstanding over that link with
RESP_ERR and sets the face's link error bit in STATUS. Once both sides are up again, each returns its
initial credits after seeing the peer up for two cycles, and traffic can flow. The
neighbour's lanes have by then used error responses and lost writes, and its lattice is no longer the
one that the step would have produced.

A run starts only when STATUS shows every link-mode peer up. A face without a neighbour (at the edge of the
array) is set open in FACE, and its ``link_X_rx_valid``, ``link_X_rx_up`` and ``link_X_tx_credit`` inputs
are tied low.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits used at bring-up
   * - FACE
     - 0x03
     - [3:0] link mode of faces N, S, E, W: 1 link, 0 open
   * - STATUS
     - 0x08
     - [4:1] peer up and [8:5] link error (sticky, cleared by the read), each for N, S, E, W
   * - CTRL
     - 0x00
     - [0] run. The bridge holds it back until every earlier configuration write has been acknowledged,
       and it may follow them at once.

Test
----

The tile has full scan with six chains. Chains stay within one clock and need no lockup latch, and no
chain ends on a synchronizer's first stage. ``test_mode`` opens every clock gate and bypasses the reset
synchronizers. ``scan_en`` selects shift. In the ``shift`` mode both clocks run at 10 ns, and the SDC sets
both controls by case analysis.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Length
   * - 0 to 3
     - ``clk_core``
     - chain k of ``u_part0`` to ``u_part7`` in order
     - 21,776 to 21,800 flops
   * - 4
     - ``clk_core``
     - the top's core flops, in runs that share a clock gate
     - 8,411 flops
   * - 5
     - ``clk_noc``
     - the bridge's NoC side
     - 389 flops

The lengths are those of tile route 7 and partition route 7, whose final netlists were flushed through
every chain by ``tests/scan/run.sh``. Each partition has four chains of 2,722 to 2,725 flops. No capture
patterns have been generated.

Power
-----

The tile takes power on flip-chip bumps over its M9 straps. Pads are 16 um square on a 50 um pitch per
rail. VDD pads are on a 50 um grid centred on the tile, and VSS pads on the same grid shifted by 25 um in
x and y, which staggers the two rails. Tile route 8's grid has 81 VDD and 100 VSS pads within the
outline. The tile's pitch of 502.47 um is not a multiple of 50 um, and the bump arrays of neighbouring
tiles do not continue one grid. The chip's bump map must follow each tile's own centred array, because the
tile's IR figure rests on it.

The static IR limit of 3% per rail is shared between the levels, since their drops add: 0.75% in the
partition and 2.25% in the tile. In sign-off each pad is a set of feed points on the M9 straps under it
(every 2 um, 1,512 points for VDD and 1,840 for VSS, listed in ``signoff/lbm_tile.bumps.toml``), taken
as ideal supplies. Drop in the package and in the bumps is outside these figures. Each SRAM counts as
1.5 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``lbm_part``
     - 0.75%
     - 0.24% (1.67 mV)
     - 0.30% (2.1 mV)
     - route 7, whole sign-off run
   * - ``lbm_tile``
     - 2.25%
     - 1.91% (13.4 mV, at ``u_part7``)
     - 1.15% (8.1 mV, at ``u_part7``)
     - tile route 8, ``signoff run --only ir``

These are estimates, because the SRAM's power is the 1.5 mW figure alone. The specification expects
about 35 mW a partition and 0.3 W a tile.

The partition abstract
----------------------

The partition is a block of 246.24 x 123.12 um (456 rows). In its R0 view the spine edge is east, and
every signal pin is on M4 on that edge, at x = 246.198 um, in the half nearer the middle channel. The pin
positions are fixed by ``flow/lbm_part/pin_plan.tcl``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Position in R0, y (um)
   * - flits to the switch
     - ``sw_out_valid``, ``sw_out_head[31:0]``, ``sw_out_data[63:0]`` out, ``sw_out_credit[1:0]`` in
     - 62.65 to 110.17
   * - flits from the switch
     - ``sw_in_valid``, ``sw_in_head[31:0]``, ``sw_in_data[63:0]`` in, ``sw_in_credit[1:0]`` out
     - 63.61 to 95.96
   * - sequencer
     - ``seq_part_id[2:0]``, ``seq_start``, ``seq_parity``, ``seq_omega[31:0]``, ``seq_face[3:0]``,
       ``seq_status_rd`` in, ``seq_done``, ``seq_status[15:0]`` out
     - 74.56 to 120.73
   * - clock and reset
     - ``clk_core``, ``rst_n``
     - 92.36, 80.41
   * - scan and test
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 81.08 to 120.92
   * - supplies
     - ``VDD``, ``VSS``: horizontal M6 straps (69 each) over the whole width, with M5 and rail stubs at
       the edges
     - whole height

The abstract blocks M1 to M5 over the whole partition. On M6 it blocks the partition's own wiring, shape by
shape: the wires of A0 and of A1's ECO together (``flow/scripts/part_m6_shapes.tcl``, 5,109 rectangles on
route 7 and its A1 ECO, about 28% of the layer's area). The partition keeps two strips of 24 um free of its
own M6 routes: one along the spine edge (x from 222.24 um) and one along the north edge (y from 99.12 um). M7
and above are left to the top. The top turns its long vertical M7 buses onto M6 in these strips, because the
spine alone has too few tracks, and may also route on M6 between the partition's wires elsewhere. A top wire
there runs beside a partition wire at the layer's spacing. The partition's parasitics and timing views hold no
capacitance to such top wires, so neither timing on those views nor the project's flat timing, which reads
each level's own parasitics, sees it. Any later change of the partition's M6 wiring must keep clear of the
top's wires over all eight copies. The tile places the copies in R0 (``u_part0``, ``u_part1``), MX
(``u_part2``, ``u_part3``), R180 (``u_part4``, ``u_part5``) and MY (``u_part6``, ``u_part7``). Every copy's
pins then face the spine in the half nearer the channel, and the north strip faces the channel in ``u_part1``,
``u_part2``, ``u_part5`` and ``u_part6``.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and levels into
``build/handoff/<revision>/<level>/``, from each level's final stage. A file is written again when the
content of its inputs changes. ``make handoff-a0`` and ``make handoff-a1`` build one revision.
``HANDOFF_REBUILD=0`` takes the final databases as they stand, without their own rules, which is how a
signed-off database is handed over after a later script change has made its stamps stale.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - the layout, streamed from the final DEF with the kit's cell layouts. The tile's includes the
       partitions. The SRAM is an empty cell, since the platform has no layout for it.
   * - ``<level>.lef``
     - the abstract with pins, supply pins and blockages as above. The tile's blocks M1 to M9 over its
       area.
   * - ``<level>_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C), each written in a
       session with only that corner loaded, on the extracted wires. Arcs start at the clock pin with no
       source latency.
   * - ``<level>.v``
     - the final netlist, without fill, taps and decaps
   * - ``<level>_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - extracted parasitics. The kit has one set of extraction rules, and the three files hold the same
       values.
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - each mode's constraints as applied to the routed level, with the port budgets resolved to a
       reference register clock pin. The reasons for the exceptions are in the sources under
       ``constraints/``.
   * - ``timing/<level>.<mode>.slow.rpt``, ``timing/<level>.<mode>.fast.rpt``
     - setup and hold at SS and hold at FF in each mode, with extracted wires, 5% on-chip variation and
       the clock latencies
   * - ``spares_used.csv`` (A1)
     - the spare cells that the respin uses, each with its cell, its position in the partition's R0 view
       and its new function. The tile's copy is the partition's list, which holds for every one of
       ``u_part0`` to ``u_part7``.

The tile's Liberty view is built on the partitions' views, so it leaves out paths inside the partitions.
Flat timing reads both levels' netlists and SPEF files, the partition's once for each instance.

Results of the hand-off timing
------------------------------

Worst slack in ps from ``make handoff`` (``timing/*.rpt``), on extracted wires:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``lbm_part``
     - route 7
     - ``func``
     - +7.8
     - +35.4
     - +3.5
   * - ``lbm_part``
     - route 7
     - ``shift``
     - +9,016.6
     - +22.5
     - +9.4
   * - ``lbm_part`` A1
     - ECO on route 7
     - ``func``
     - -261.0
     - +35.2
     - +4.1
   * - ``lbm_part`` A1
     - ECO on route 7
     - ``shift``
     - +8,739.0
     - +22.9
     - +9.7
   * - ``lbm_tile``
     - tile route 8
     - ``func``
     - -214.9
     - -25.8
     - -31.4
   * - ``lbm_tile``
     - tile route 8
     - ``shift``
     - +8,785.1
     - -29.8
     - -24.6

The partition is signed off on route 7. The A1 partition is not: its ECO database misses setup by
261.0 ps on the write-back address (``u_addr_gen/parity`` to ``u_addr_gen/wr_addr[11]``), with a total of
-1,688.9 ps. The tile is not signed off either. Tile route 8's wiring was left with 105,045 router
violations after one round, and its misses are listed in ``signoff/pending``. The A1 tile (tile route 8
with the A1 partition's views) gives the A0 tile's figures within 0.4 ps.

Known weaknesses
----------------

- The tile is 502.47 x 502.20 um against the first outline of 398.8 um square, because the partition
  holds about twice the planned cell count (``signoff/pending``, tile_outline). The array pitch follows
  from it.
- A read that straddles two words of one SRAM takes 12 cycles against the budget of 11
  (remote_read_straddle). The walker issues reads early enough that the lane does not wait, so nothing
  changes at the tile's ports.
- In revision A1 a free-slip reflection can target a cell in another tile, and the reading tile's step
  barrier does not wait for that write. Free-slip walls that straddle a tile face must be avoided in the
  flag arrays that the host loads, until this is resolved.
- The NoC pins are 120 to 230 um from the corner router (above), and the router's side of the 280 ps
  budget must cover that wire.
- The top may route on M6 between the partition's own M6 wires (the partition abstract above). No timing
  run sees the coupling between such a top wire and the partition wire beside it (m6_coupling).

Revision A1
-----------

A1 is a metal-only respin of the partition. It adds, moves and resizes no cell, and leaves every layer
through V0 unchanged, so outline, pins and supply pins are those of A0, and both revisions' abstracts
block the M6 wiring of both. The top does not change,
and the A1 tile is the A0 tile with the A1 partition's views and layout. Two things differ at the ports:

.. list-table::
   :header-rows: 1

   * - Change
     - A0
     - A1
   * - bit 3 of each partition's status word (PART_STATUS)
     - reads 0
     - set when a population of a fluid cell saturates the storage format, and cleared by the status
       read. An overflow in the cycle of the clearing read sets it again.
   * - flag code 2 (free-slip wall)
     - bounced back as no slip
     - reflected where the specification's wall table allows it, no slip elsewhere

The A1 hand-off adds ``spares_used.csv``. ``make handoff-a1`` writes the A1 views from the ECO's
database, and the A1 tile's GDS comes from ``make a1-tile``, which streams the A0 top with the A1
partition. The A1 abstract is written from the A1 database with the same M6 blockages as A0's, and is
the same file as A0's (compared byte for byte).
