Interface
=========

This note gives what is seen at the ports and registers of ``lbm_tile`` and ``lbm_part``, fully enough to
verify the tile from its ports. The plan, the step pattern and the floorplan are in
``doc/specification.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.0 GHz core clock: partitions, switch, links, sequencer and the core side of the NoC bridge
   * - ``clk_noc``
     - in
     - 1.25 GHz NoC clock, asynchronous to ``clk_core``: the NoC side of the bridge
   * - ``rst_core_n``
     - in
     - core reset, active low, asserted asynchronously, released synchronously
   * - ``rst_noc_n``
     - in
     - NoC reset, active low, asserted asynchronously, released synchronously
   * - ``scan_en``
     - in
     - scan shift enable (0 in functional mode)
   * - ``test_mode``
     - in
     - opens every clock gate and bypasses the reset synchronizers (0 in functional mode)
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - chains 0 to 3 run through ``u_part0`` to ``u_part7`` in order, chain 4 is the top's ``clk_core``
       chain and chain 5 its ``clk_noc`` chain

Each reset has a minimum length, counted in cycles of every clock it must clear:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles and 4 ``clk_noc`` cycles
   * - ``rst_noc_n``
     - 8 ``clk_noc`` cycles and 4 ``clk_core`` cycles

What each reset does alone:

- ``rst_core_n`` returns every core-domain register to its reset state. SRAM contents are kept. A
  partition finishes a step only when every write of the step is in its SRAMs, so a reset after a finished
  step keeps every word, while a step cut short leaves the lattice inconsistent. Every ``link_X_tx_up``
  falls, at the latest on the fourth rising edge of ``clk_core`` at which ``rst_core_n`` is low. The
  bridge's core side clears. On the NoC side, an outbound packet whose header has already been sent is
  completed from the FIFO storage, where it is whole, and packets not yet started are discarded. The
  inbound FIFO is cleared and the rest of a packet that the reset interrupted is discarded by its length.
- ``rst_noc_n`` clears the NoC-side framing and both FIFO pointers. The core side drops the response packet
  it is assembling and the responses of reads issued before the reset, and keeps serving all other traffic,
  so a running step is not disturbed. A sticky status bit that such a read cleared is lost with its
  response.
- ``noc_in_ready`` is low while either domain behind the bridge is in reset and until both FIFOs are clear.
  An access in the first cycle after ``noc_in_ready`` rises is accepted and served normally.
- Both resets together return the whole tile to its reset state from any start state.

The partition's ``rst_n`` is synchronous. It comes from the tile's core reset pipeline, two registers after
the synchronizer with the second one a copy of its own for each partition. The partition registers
``rst_n`` once more on entry, so its logic leaves reset one cycle after ``rst_n`` rises. The top units
(switch, each link, bridge and sequencer) get their own copies one register later than the partitions,
which gives every unit three registers after the synchronizer, so both ends of every switch port and of
every segment between two stops leave reset in the same cycle.

Face links
----------

Each face X (``n``, ``s``, ``e``, ``w``) has a 64-bit valid/credit link in the ``clk_core`` domain. Face N is
y = 7, S is y = 0, E is x = 7 and W is x = 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``link_X_tx_valid``
     - out
     - a flit is on ``link_X_tx_flit``
   * - ``link_X_tx_vc``
     - out
     - its virtual channel (0 requests, 1 responses)
   * - ``link_X_tx_flit[63:0]``
     - out
     - flit
   * - ``link_X_tx_up``
     - out
     - this side's link logic is out of reset
   * - ``link_X_tx_credit[1:0]``
     - in
     - one-cycle pulse per virtual channel: the peer freed one receive slot
   * - ``link_X_rx_valid``, ``link_X_rx_vc``, ``link_X_rx_flit[63:0]``
     - in
     - flits from the peer
   * - ``link_X_rx_up``
     - in
     - the peer's link logic is out of reset
   * - ``link_X_rx_credit[1:0]``
     - out
     - credit returns to the peer

A message is a header flit followed by a payload flit on the same virtual channel. A sender sends the
payload in the cycle after its header, and a receiver also accepts flits of the other virtual channel
between the two. The payload is zero for RD, MARK and RESP_ERR. Each side's receive
buffer holds two messages (4 flits) per virtual channel.

- A sender starts with no credits, and sends a header only while it holds two credits of its virtual
  channel, so the payload follows at once. A receiver returns its 4 initial credits per virtual channel, as
  pulses, once it has seen the peer's ``up`` high for two cycles. A popped message returns its first credit
  in the next cycle and its second one cycle later. A message's credits come back 6 cycles after its header
  was sent, so a virtual channel carries two messages every 6 cycles, and both channels together are bound
  by the wire's one flit a cycle.
- A side keeps at most 8 reads outstanding over its link, and holds up to 8 reads received over it until
  the partition answers. Further reads wait inside the tile until a response or RESP_ERR frees an entry.
- While the peer's ``up`` is low, a side clears its send credits and its receive buffer and drops incoming
  flits.
- When the peer goes down, every read outstanding over that link is answered inside the tile with
  RESP_ERR, and the face's link error bit is set in STATUS.
- A received flit stays on its virtual channel inside the tile, whatever its type field holds. A flit of
  virtual channel 1 is passed on as RESP_ERR when bit 62 is set and as RESP otherwise. A RESP or RESP_ERR
  type on virtual channel 0 is passed on as the unused type 7, which the partitions drop.

Link header flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:61]
     - type (same codes as in-tile flits)
   * - [60:58]
     - destination partition in the receiving tile
   * - [57:55]
     - source partition, the original requester
   * - [54:51]
     - lane mask (WR) or response slot (RD, RESP, RESP_ERR)
   * - [50:48]
     - forward face at the receiving tile: 0 none, 4 N, 5 S, 6 E, 7 W
   * - [47:45]
     - return face for the response of a forwarded read: 0 none, 6 E, 7 W
   * - [44:33]
     - word address
   * - [32:0]
     - 0

Traffic to an edge (diagonal) tile goes x first over the E or W link, and the neighbour forwards it over
its N or S link. A response retraces the path.

NoC port
--------

The NoC port is 64-bit valid/ready in the ``clk_noc`` domain. A flit moves in a cycle in which valid and
ready are both high. A valid flit is held until it moves.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``noc_in_valid``, ``noc_in_data[63:0]``
     - in
     - request packets
   * - ``noc_in_ready``
     - out
     - the tile takes the flit
   * - ``noc_out_valid``, ``noc_out_data[63:0]``
     - out
     - response packets
   * - ``noc_out_ready``
     - in
     - the router takes the flit

Request header flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - opcode: 1 LOAD, 2 READ, 3 CFG_WR, 4 REG_RD
   * - [59:52]
     - length, the number of payload flits that follow: LOAD 1 to 128, CFG_WR 1, READ 0, REG_RD 0
   * - [51:49]
     - partition
   * - [48:44]
     - array, 0 to 18 for directions and 19 for flags
   * - [43:37]
     - first word; further words follow modulo 128
   * - [36:33]
     - READ: word count minus 1 (1 to 8 words)
   * - [7:0]
     - register address (CFG_WR, REG_RD)

Bits that an opcode does not use are ignored, and a CFG_WR carries its value in [31:0] of the payload flit,
whose upper bits are ignored too. LOAD writes whole words. A packet with another opcode, a length outside
the range above, an array above 19 or a READ of more than 8 words is discarded by its length, and STATUS
bit 9 is set. A READ is answered with a header {4'h2, length = count, request bits [51:33]}
followed by the words in order. A REG_RD is answered with a header {4'h4, length 1, address in [7:0]}
followed by one flit with the value in [31:0]. Outbound packets are store-and-forward, so
``noc_out_valid`` falls only between packets.

Responses leave in the order of their requests. LOAD and READ are allowed while a run is busy. They pass
through the same merge buffers as the step's own accesses, and their order against those accesses is free.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CTRL
     - rw
     - 0
     - [0] run: writing 1 starts STEPS steps (none when STEPS is 0); reads 1 while busy. [1] stop: writing 1
       ends the run after the current step and reads 1 until the run ends. A stop written while idle is
       ignored, also when it comes with run
   * - 0x01
     - OMEGA
     - rw
     - 0x3F800000
     - relaxation rate, binary32
   * - 0x02
     - STEPS
     - rw
     - 0
     - [15:0] steps per run
   * - 0x03
     - FACE
     - rw
     - 0
     - [3:0] link mode of faces N, S, E, W (bit 0 is N): 1 link, 0 open
   * - 0x04
     - STEP_COUNT
     - rw
     - 0
     - [31:0] completed steps; bit 0 is the parity of the next step
   * - 0x08
     - STATUS
     - ro
     - 0
     - [0] busy, [4:1] peer up N, S, E, W, [8:5] link error N, S, E, W, [9] NoC packet error. The error bits
       are sticky and clear when STATUS is read
   * - 0x10 + p
     - PART_STATUS p
     - ro
     - 0
     - status word of partition p; reading it clears the partition's sticky bits

Other addresses read 0 and ignore writes, and writes to STATUS and PART_STATUS are ignored as well. Neither
sets STATUS bit 9.

Writing a register while busy is allowed. OMEGA and FACE are sampled at the start of each step, so a write
to them takes effect at the next step. STEPS is taken by the run command and applies to the next run. A
write to STEP_COUNT replaces the count at once, and the end of the running step still adds one to the
written value.

Partition status word:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - busy
     - the partition is in a step
   * - 1
     - stalled
     - the lane waits for input data or output space
   * - 2
     - error
     - a RESP_ERR was received (sticky). The read pulse reaches the partition one cycle after the sequencer
       sampled the word, and it clears the bit only when the sampled word held it. An error that arrives
       while the bit is set joins it, and one that arrives after a sample without the bit is kept for the
       next read, so every error is reported by exactly one read.
   * - 3
     - saturation
     - reserved, reads 0 in revision A0. In A1, set when a population of a fluid cell saturates the
       storage format and cleared by the status read. The sequencer samples the word one cycle before its
       read pulse reaches the partition, so an overflow in that cycle, or in the pulse's own cycle, keeps
       the bit set for the next read: every saturation is reported by exactly one read.
   * - 7:4
     - saturated groups
     - groups of the current or last step in which a result of a fluid cell saturated; stops at 15,
       cleared at step start
   * - 13:8
     - free-slip hits
     - results of the current or last step that met a free-slip wall where the reflection conditions hold;
       stops at 63, cleared at step start. A0 bounces them back as no slip
   * - 15:14
     - last normal axis
     - normal axis of the wall of the last such hit, in write-back order, 0 without one; cleared at step
       start

The word is a register copy of the partition's state. Busy rises two cycles after ``seq_start`` and falls
one cycle after ``seq_done`` rises. Stalled can be 1 only from the cycle after busy rises to the cycle in
which busy falls, so a word taken in that last cycle can show stalled without busy.

In-tile flits
-------------

Inside the tile a flit has a 32-bit header and a 64-bit payload. It moves on the ``sw_out_*`` and
``sw_in_*`` ports of each partition and inside the switch.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:29]
     - type: 0 RD, 1 WR, 2 MARK, 3 REGWR on virtual channel 0; 5 RESP, 6 RESP_ERR on virtual channel 1; 4 is
       not sent
   * - [28:25]
     - destination port
   * - [24:21]
     - source port
   * - [20:17]
     - lane mask (WR) or response slot (RD, RESP, RESP_ERR)
   * - [16:12]
     - route of requests to a link port and of flits between two link ports (below), else 0
   * - [11:0]
     - word address {array[4:0], z[2:0], y[2:0], x[2]}; register address in [7:0]; step parity in [0] (MARK).
       Free in a response: a sender may leave any value there, and every receiver ignores it

Switch ports are 0 to 7 for ``u_part0`` to ``u_part7``, 8 to 11 for links N, S, E, W, 12 for the NoC bridge
and 13 for the sequencer. Each switch input holds one flit per virtual channel, and the ``sw_in`` buffers
of the partitions and the NoC bridge hold two (the links and the sequencer one). A sender keeps a credit
counter per virtual channel, which starts at the receiver's depth and is refilled by one-cycle pulses on
the credit wire. The switch keeps the order per source, destination and virtual channel. A requester reserves a
response slot before it issues a read, so responses are always accepted.

The switch is a chain of four stops, and each port is served by one of them, its home stop:

.. list-table::
   :header-rows: 1

   * - Stop
     - Ports
   * - 0
     - 0 (p0), 7 (p7), 9 (link S), 12 (NoC bridge)
   * - 1
     - 1 (p1), 6 (p6), 11 (link W)
   * - 2
     - 2 (p2), 5 (p5), 10 (link E)
   * - 3
     - 3 (p3), 4 (p4), 8 (link N), 13 (sequencer)

A flit goes from its source's home stop along the chain to its destination's home stop, one stop a
cycle. Let a flit be on ``in_valid`` of its switch input in cycle X, which is the cycle in which it is in
the source's output register (``sw_out`` of a partition). If it meets no other flit on its way and each
buffer on its way has a credit of its virtual channel (and, toward a link, its source's stop holds a share
of that link), it is on ``out_valid`` of its output port
in cycle X + 1 + k, where k is the number of stops between the two home stops, and it is in the port's
input register (``sw_in`` of a partition) in the cycle after that.

.. list-table::
   :header-rows: 1

   * - Path
     - Stops apart
     - Cycles through the switch
   * - same stop: p3 to p4, a partition to the link of its stop (p0 to S, p1 to W, p2 to E, p3 to N), the
       bridge to p0 or p7
     - 0
     - 1
   * - adjacent stops: z neighbours p0-p1, p1-p2, p2-p3, p4-p5, p5-p6, p6-p7; link E to link N, link W to
       link S and back; p1 to link S; the bridge to p1 or p6
     - 1
     - 2
   * - two stops apart: link W to link N, link E to link S and back; p0 to link E; link N to p1; the
       bridge to p2 or p5
     - 2
     - 3
   * - three stops apart: p0 to link N, link S to p3; a register write from the bridge to the sequencer
       and its acknowledgement; the bridge to p3 or p4
     - 3
     - 4

Paths in the other direction take as long. The only turns are those that traffic uses: a partition to its
z neighbours and the links; a link to the partitions and, as listed in Face links, to the other kind of
link; the bridge to the partitions and the sequencer; and the responses back.

A remote read between z neighbours on adjacent stops takes at most 11 cycles without contention, from the
requester's ``sw_out`` register to the operand register in its lane. Between p3 and p4, which share stop
3, it takes at most 9. A read that straddles two words is sent as two reads. The walker sends them 4 to 6
cycles apart (the ``z_latency`` probe of ``tests/bench/run.sh``), ahead of their use, so the
straddling word is not held to the budget.

The sequencer's acknowledgement of a REGWR leaves its output register two cycles after the REGWR arrives at
its ``sw_in``, when it holds a credit.

Inside the switch every stop holds one share per virtual channel of each link's input, which has four
entries per channel. A flit from a port leaves its stop for a link only with a share, and the link returns
the share to that stop, by a pulse on ``sw_in_credit`` of that stop, when the flit leaves for the face. A
flit on a segment therefore never waits for a link, and a flit that waits for link credit holds back only
later flits of its own port and channel (``doc/specification.rst``, Exchange). A link's input returns
entries per stop, not per port: ``sw_in_credit`` of a link is 4 x 2 pulses (stop, channel), where the
other units keep 2.

A core reset (``rst_core_n``) clears every stop's port and segment buffers, the credit and share counters
and every link's input, together with the partitions and the links, so every flit inside the switch is
dropped. Both ends of every port, segment and share leave reset in the same cycle, and every sender starts
with the receiver's full credit count and every stop with its shares. ``rst_noc_n`` alone does not touch
the switch.

The route field is used by requests from a partition to a link port and by flits forwarded between two
link ports. A request to a link port carries the partition offset in the neighbour tile in [16:15] (0 same,
1 plus one, 2 minus one) and the forward face at the next tile in [14:12] (0 none, 4 N, 5 S). A flit
between two link ports carries the target partition in [16:14] and the return face in [13:12] (0 none, 2 E,
3 W), which is 0 in a response. Every other flit carries 0 in the route field, a partition's response to a
read that came over a link too.

Configuration path
~~~~~~~~~~~~~~~~~~

Register writes go through the switch and register reads do not. The bridge sends a CFG_WR as a REGWR from
port 12 to port 13 on virtual channel 0, which takes 4 cycles through the switch, and the sequencer
acknowledges it with a RESP on virtual channel 1 that takes 4 cycles back. A REG_RD goes to the sequencer
over a read port of its own. The sequencer registers ``reg_rd_valid`` and ``reg_rd_address``, samples the
addressed register in the next cycle, and drives the value on ``reg_rd_data`` with ``reg_rd_data_valid`` two
cycles after ``reg_rd_valid``, so status polling during a run puts no flit on the spine. The bridge takes
the header of a READ or REG_RD only when no response is being assembled and the outbound FIFO has room for
the whole response. Register reads thus reach the sequencer one at a time, each after the previous read's
status pulse has reached its partition, and every value has its place in the FIFO. The link
controllers' state (peer up, link errors) and the face mode are read and written through the sequencer's
STATUS and FACE registers, so these paths also reach the links.

The switch keeps order only per source, destination and virtual channel, so a run command must not
overtake an earlier write, and a read must not overtake a write:

- The bridge counts its REGWRs that are not yet acknowledged. It passes a CFG_WR to CTRL on to the
  switch, and a REG_RD to the read port, only when that count is zero. Later packets wait in the inbound
  FIFO meanwhile. A CFG_WR is not answered on the NoC. A REGWR sent after a read reaches the sequencer at
  least 4 cycles after the read was sampled.
- LOADs to the partitions are not acknowledged. They leave stop 0 on the same virtual channel as the run
  command and travel the same first-in, first-out buffers up to the stop where they leave. The sequencer
  is at the last stop, so a run command never reaches the sequencer before an earlier LOAD is in its
  partition's ``sw_in`` register.

``lbm_part`` ports
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered on entry (the partition follows it one cycle later)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - DFT controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains
   * - ``sw_out_valid``, ``sw_out_head``, ``sw_out_data``
     - out
     - 1, 32, 64
     - flit to the switch
   * - ``sw_out_credit``
     - in
     - 2
     - credit returns from the switch, per virtual channel
   * - ``sw_in_valid``, ``sw_in_head``, ``sw_in_data``
     - in
     - 1, 32, 64
     - flit from the switch
   * - ``sw_in_credit``
     - out
     - 2
     - credit returns to the switch
   * - ``seq_part_id``
     - in
     - 3
     - partition index, tied at the top
   * - ``seq_start``
     - in
     - 1
     - one-cycle pulse: begin a step
   * - ``seq_parity``
     - in
     - 1
     - the step's parity, valid with ``seq_start``
   * - ``seq_omega``
     - in
     - 32
     - relaxation rate, sampled at ``seq_start``
   * - ``seq_face``
     - in
     - 4
     - link mode of faces N, S, E, W, sampled at ``seq_start``
   * - ``seq_done``
     - out
     - 1
     - high from the end of a step until the next ``seq_start``, and after reset; it rises only after the
       step's last request and marker have been sent on ``sw_out``
   * - ``seq_status``
     - out
     - 16
     - status word
   * - ``seq_status_rd``
     - in
     - 1
     - one-cycle pulse when the status word is read

Every output of ``lbm_part`` comes from a register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two writes to one word in the merge buffer
     - merged; lanes of the later write win
   * - a read of a word with a pending merge entry
     - the read waits until the entry is in the SRAM, then reads the merged word
   * - flits on both virtual channels at one input of a stop
     - offered in turn, one per cycle, among those whose output has a credit
   * - a flit toward a link at a port input whose stop holds no share of that link
     - waits in the port's buffer until the link returns a share to the stop; the other channel of the
       port and every other input go on
   * - flits from several inputs of a stop for one output (a port or a segment)
     - round robin among the inputs that offer a flit with a credit for that output
   * - a walker access and a served remote access to one SRAM in one cycle
     - both are served, in an order that is free, each within the latency table when the SRAM was free
   * - a LOAD or READ during a run, on a word that the step also reads or writes
     - order free; the value read or left is either the step's or the NoC's
   * - CTRL.run written while busy
     - ignored
   * - CTRL.stop and the last step ending together
     - the run ends after that step either way
   * - a write to STEP_COUNT in the cycle in which a step ends
     - the written value is kept, and that step adds nothing
   * - a REG_RD of STATUS in the cycle a sticky error is set
     - the event is kept for the next read if the read does not return it
