Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each
fault below was shown with a concrete failing case and fixed in the plan, and then in the specification.
The last column names the bench run (``+test=NAME`` of ``tb/lbm_tile_tb.sv``), model, script or flow run
that covers the case. Rows R15 to R21 come from a second reading of the plan and from writing the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Cell (2,3,0) beside the bottom wall substituted A[x][opp(i)] for direction (0,0,+1). That slot is its
       own upward output, also read by (2,3,1), so the wall-bound population was never read and mass was
       lost.
     - serious
     - Walls are resolved on the write side in both parities; reads never change.
     - ``closed_box`` (mass and image), ``walls``
   * - R2
     - A write from the north-east diagonal tile travels through the north tile. The tile could start step
       n+1 on the north tile's marker before the diagonal write arrived.
     - serious
     - Markers go to every partition of the 3x3x3 partition neighbourhood, edge markers on the x-then-y
       route, and a partition waits for all of them.
     - ``links`` (diagonal neighbour held back a step), ``model/exchange.m``
   * - R3
     - A 64-bit flit cannot carry a word and its address, so the 10-cycle remote read could not hold.
     - serious
     - In-tile flits carry a header beside the 64-bit payload; link and NoC messages are a header flit and
       payload flits. A straddling read takes the full 11 cycles.
     - remote-read latency assertion in ``lbm_tile``, all bench runs
   * - R4
     - With read-side substitution the odd step's read of a free-slip wall still bounced back, and the
       mirrored source slot was not in A0's schedule.
     - serious
     - Write-side resolution in both parities; A1 changes only the resolver's target selection.
     - A1 free-slip run against the model's A1 mode; A1 equivalence
   * - R5
     - A 30 um spine is a channel between partitions, over the 10 um limit.
     - serious
     - Rows of each pair abut, one 10 um channel across the middle, a 10 um spine, partitions at 2:1,
       tile 398.8 um square; the top's vertical buses run on M7 over the partitions.
     - ``checks/floorplan_check.tcl``
   * - R6
     - Face-link credits break when two tiles leave reset on different cycles, or when one tile is reset
       alone.
     - serious
     - ``tx_up``/``rx_up`` handshake; a side clears credits and its receive buffer while the peer is down and
       returns initial credits after two cycles of peer up; outstanding reads get an error response.
     - ``link_reset``, ``model/exchange.m``
   * - R7
     - A core reset in mid-packet cut off or misread NoC packets.
     - serious
     - Framing stays on the NoC side, outbound is store-and-forward, inbound discards the rest of an
       interrupted packet by its length, and either reset clears both FIFO pointers.
     - ``noc_core_reset``, ``noc_noc_reset``, ``reset_both``
   * - R8
     - The stall froze the macro enables; two tiles waiting on each other's reads deadlocked.
     - moderate
     - The stall gates only the lane's own accesses; remote serves and evictions keep running.
     - ``links`` (contention on two faces), ``model/exchange.m``
   * - R9
     - An issue cap of 80 adder operations is wrong at 60 cycles a cell.
     - moderate
     - Each unit issues at most II operations a cell, and adds may run on an FMA.
     - ``workload`` (``bench_cycles_per_cell`` goal), ``model/lbm_model.py --schedule``
   * - R10
     - Ports "in the half nearer the centre" cannot hold for eight copies all in R0 or MY.
     - moderate
     - Orientations R0, MX, R180 and MY, port in the half nearer the middle channel.
     - ``checks/floorplan_check.tcl``
   * - R11
     - ``FMA_UNITS`` chosen on the synthesis count, while 27,000 cells is an as-placed figure.
     - moderate
     - Chosen on the placed count.
     - first placement record in ``runs/``
   * - R12
     - The tile's IR share fails with one feed point per bump.
     - moderate
     - Feed points across each 16 um pad; 0.75% partition, 2.25% tile.
     - ``signoff ir`` at both levels
   * - R13
     - Spare flops on a gated clock leaf cannot clear the A1 sticky bit between steps.
     - moderate
     - Spare flops on ungated leaves.
     - spare-cell script, A1 saturation run
   * - R14
     - The NoC pins sit about 200 um from the corner router (in the tile as built, 233 to 250 um).
     - note
     - None needed: the 280 ps budget includes that wire (integration notes).
     - none
   * - R15
     - Open boundaries: a fluid cell at z = 63 writes its +z result to A[x][-z] in an even step. No cell
       writes that slot in the odd step, so the next even step reads the cell's own old population back,
       a delayed bounce-back, where offset zero is expected. Open x and y faces behave alike.
     - serious
     - In odd steps each dropped outward write of direction i is replaced by a write of offset zero to
       A[x][opp(i)], a slot that no other cell touches in that step. The model follows the same rule.
     - ``open_boundary``, ``model/test_model.py``
   * - R16
     - A0 treats free slip as no slip, so no A0 output depends on the wall normal and synthesis removes the
       normal registers and their selection. A1 has no cells to rebuild them.
     - serious
     - The resolver registers the selected wall normal and the free-slip qualification, and the partition
       status word counts the qualified hits and gives the last hit's axis, so the netlist keeps them. The
       A0 netlist is checked for these registers before freeze.
     - netlist check before RTL freeze
   * - R17
     - Free slip at a concave edge: direction (1,0,-1) meets a floor wall; its even-step target lies in a wall
       cell that nobody reads, and the population is lost. In odd steps the target beside a flat wall is
       fluid, so the fallback always chose no slip. Free-slip and no-slip floors meeting could write one slot
       twice.
     - serious
     - Reflect only where x + t_i is fluid and both w and x + (c_i.n)n are free-slip walls with the same
       normal; otherwise no slip.
     - ``walls`` (A1 expectation files), model's A1 mode
   * - R18
     - The top's buses cannot reach the M7 tracks over the partitions from the spine: M6 and below belong to
       the partition and M8 carries power, so a wire can turn onto M7 only inside the spine.
     - serious
     - Each partition keeps M6 free in a 24 um strip along its spine edge for the top's crossings, and its
       port pins are on M4.
     - tile global route, ``checks/floorplan_check.tcl``
   * - R19
     - The A1 sticky saturation bit with D = (Q or overflow) and not (clear or reset) loses an overflow that
       coincides with the clearing status read.
     - moderate
     - A set wins over the clear. The A1 RTL goes one step further, because the sequencer samples the word
       a cycle before its clear pulse arrives: D = (overflow or (Q and (not clear or the last cycle's
       overflow))) and not reset, so the overflow that the sampled read just missed is kept.
     - ``a1_saturation`` run, whose first status read is swept across the overflow cycle; it failed on the
       first A1 draft with the plain rule
   * - R20
     - The plan's 24-bit in-tile header cannot hold type, destination, source, a 12-bit word address, a lane
       mask or response slot, and the routing of link traffic.
     - moderate
     - The in-tile header is 32 bits (``doc/interface.rst``).
     - all bench runs
   * - R21
     - A partition that neither wrote nor read a neighbour in a step sent it no marker, so the neighbour could
       read, in the next step, a slot that this partition had not yet written.
     - serious
     - Every partition sends markers to its whole 3x3x3 partition neighbourhood every step and waits for the
       same set. Markers carry the step parity, since a neighbour may be one step ahead.
     - ``links``, ``model/exchange.m``
   * - R22
     - Next to the middle channel the top has no horizontal layer: the partitions use M1 to M6 and M8 carries
       power, so the wires that run along the channel overflow it (47,534 on M6 at the tile's first global
       route).
     - serious
     - Each partition keeps M6 free in a 24 um strip along its channel edge too (22,523 in a trial on one
       placement), and the global router is given M8 at no capacity so that it keeps M7 over the partitions.
     - tile global route, ``checks/floorplan_check.tcl``
   * - R23
     - The switch's group arbitration, output arbitration and output mux form one stage of about 20 cells
       with 50 to 100 um of wire between them (-398.8 ps placed), and the bridge decodes the NoC FIFO's
       storage in the same cycle as its read mux (-339.5 ps on clk_noc, -314 ps against the crossing bound).
     - serious
     - The group arbiters pick into a register (partition to link or bridge 3 cycles in the switch, partition
       to partition still 2, remote read still 11), and each FIFO copies its oldest word into a head register
       in the reading domain before any decode.
     - switch and FIFO unit benches, all bench runs, tile placement timing
   * - R24
     - The stock clock tree of the tile clusters the top's 3,337 sinks, which lie in a thin cross over the
       whole tile, into a tree of 10 to 11 levels with up to 1,480 ps of latency, against 414 ps at the
       partitions' clock pins.
     - serious
     - A designed trunk (``flow/scripts/clock_trunk.tcl``): a repeater line up the spine to the centre of
       the cross, a balanced tree over the four rows of partition clock pins, and a balanced tree over 32
       evenly spaced taps along the four arms, with each gate copied for every tap that serves four or more
       of its flops. The top's flops are padded to the partitions' pin latency plus their internal delay.
     - tile clock tree run (``runs/lbm_tile_route_1.rst``)
   * - R25
     - The switch still closes one loop per cycle from an input's valid flag through VC selection with its
       credit check, the group arbiter, the output grant that frees a group register, and back into the
       credit counters and input flags, about 20 cells (-196.4 ps placed).
     - serious
     - Group flits leave the cycle after they are taken and have their output alone, the VCs of an input
       take turns without a credit compare, and the credit flags are registered, each taken down by every
       flit that asks for its VC. The last-credit turn and the output slot follow the offered VCs and hold
       until the other side has gone, since turns of one cycle locked out of phase with the VC turns and
       stalled the ``links`` run on three of four seeds. The switch alone maps to 577.8 ps at SS instead
       of 712.9 ps, and no latency figure changes.
     - switch unit bench, tile bench, tile placement timing

Exchange revision
-----------------

The first tile routes could not wire the central crossbar in the cross, so the switch was rebuilt as a
chain of four stops along the spine (``doc/specification.rst``, Exchange). The revised plan was read
against the requirements in the same way, with concrete cases. Each fault below was fixed in the plan
and then in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - With one shared buffer per channel on each segment, four tiles round a corner wait on each other.
       In tile A the buffer of stop 3 from stop 2 holds p2's write to the north tile D at its head, waiting
       for N-link credit, and writes from the east tile B to p3 behind it. D's S-link input waits the same
       way behind D.p1's write to C, C's behind C.p2's write to B, and B's behind B.p2's write to A. No head
       moves, the markers sit behind the writes, and the response channel can close the same cycle.
     - serious
     - Each stop holds its own share of every link's switch input, one entry per channel, and grants a
       flit toward a link only with that share. The link returns it when the flit leaves on the face, so
       a flit on a segment never waits for a link and segments keep one buffer per channel. A
       link-arrived flit without a share waits in its own port input. This replaces the first fix, three
       class buffers per channel. They made stops 1 and 2 too large to stand in the spine beside their
       ports, and placed in the channel their wiring overflowed global routing
       (``runs/lbm_tile_place_5.rst``).
     - ``model/exchange_chain.m`` (one run of ``make -f model/Makefile.model model``, rumur at 3
       threads): ``ch_share_ring`` (336,392 states) and ``ch_share_diagonal`` (809,680) pass. With two
       writes a tile, ``ch_share_writes`` passes (399,120) and ``ch_share_none``, the same traffic
       without shares, fails on deadlock (583,455). The bench run ``link_load`` saturates every face of
       one tile in both channels while each neighbour holds its credits in turn.
   * - X2
     - The cross cannot hold the chain at the fill planned for it. 9,804 um2 of rows at 0.215 um2 a placed
       cell take about 27,300 cells at 60%. The links and the rest of the top are 19,400 cells and twenty
       stop inputs at least 6,000, so the cross is 65% to 75% full. The foot of the spine (1,230 um2) holds
       the S link (733 um2) and stop 0, over 77% before the bridge is counted.
     - serious
     - Fill is budgeted per region (spine quarters, centre and arms) from the units that sit there. The
       sequencer and the core side of the bridge leave the foot. A trial global route of the placed top
       must end without overflow before detailed routing.
     - region fill table at the first placement and the trial global route
       (``runs/lbm_tile_place_5.rst`` to ``runs/lbm_tile_place_8.rst``): open, every placement tried still
       overflows: with the partition's abstract blocking M6 only under its own wires, L by 2,616 and U
       (committed) by 3,159, and U's global route after the tree by 6,164, with the spine's south half at
       84 to 87%
   * - X3
     - The load of the busiest segment was undercounted. Northbound between stops 1 and 2 it carries the
       south partitions' traffic to links E and N (4,800 flits a step), links W and S to the north
       partitions (4,800), z traffic (480) and edge forwarding (about 200), 10,300 flits each way in a
       step, a third of its capacity rather than a fifth. Reads between p1 and p2 and between p5 and p6
       often meet contention.
     - moderate
     - Figure corrected, with the walker's reads of flag words across linked faces counted too: an odd step
       puts 16,932 flits on this segment northbound, 55% of its capacity (specification, Segment load).
       The workload run, with every face linked, reports how often the lanes of p1, p2, p5 and p6 wait for
       a late response.
     - workload run's ``STALL`` lines (faces linked: p1, p2, p5 and p6 stalled in 8.2% to 14.9% of their
       busy cycles)
   * - X4
     - The NoC bridge had no route to the registers of the sequencer and the link controllers. A run
       command could overtake a relaxation-rate write still some stops away, since order is kept only
       per source, destination and channel.
     - note
     - The bridge reaches the sequencer on virtual channel 0 and is answered on channel 1, and the links'
       state and face mode are the sequencer's registers. The bridge passes a write to CTRL only when
       every earlier register write is acknowledged. LOADs take the same buffers as the run command, to a
       stop no later than the sequencer's.
     - ``noc_regs`` (OMEGA written just before the run command) and ``workload`` (the last LOADs just
       before it)
   * - X5
     - The top's side of ``sw_in`` is no longer a register. A stop's input register drives its selection,
       a 98-bit multiplexer and the wire into the partition's pin within about 470 ps at SS. A register
       added there would make the adjacent-stop read take 13 cycles.
     - note
     - None in the plan. The path is timed against the top's half of the port budget.
     - the top's synthesis at SS: 476 ps before placement, against about 470 ps; placement C put the
       worst paths elsewhere (``runs/lbm_tile_place_5.rst``); open until the top is routed
   * - X6
     - A linked face cannot carry a step's traffic. A link receives one message per virtual channel and
       returns its credits 6 cycles after the header left, so a channel carries a message every 6 cycles.
       An odd step puts 7,698 request messages on an x face each way, reads of flag words included, which
       need 46,188 cycles. An odd step with faces E and W linked took about 101 cycles a cell.
     - high
     - The receive buffer holds two messages per virtual channel (4 initial credits), and a side keeps 8
       reads outstanding over its link. The workload run measures with every face linked.
     - workload run, faces wired to the opposite faces, and ``tests/bench/run.sh step_rate_1`` to
       ``step_rate_3`` (``runs/lbm_link_rate.rst``)

Register reads were then taken off the switch: the NoC bridge reads the sequencer over a registered port of
its own, since status polling during a run put a flit on every segment each way for every read
(``runs/lbm_link_rate.rst``). The changed plan was read against the requirements in the same way, and
these faults were shown from the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Nothing in the plan limits how soon a second read may follow the first. Two reads of PART_STATUS one
       cycle apart would both sample an error bit before the first read's pulse clears it, and report one
       error twice.
     - medium
     - The bridge takes a READ or REG_RD header only when no response is being assembled, so register reads
       reach the sequencer one at a time, each after the previous read's pulse has reached its partition.
       Stated in the interface (Configuration path).
     - ``link_reset`` (error sweep, one read against every alignment of the error); two reads back to back
       are not run
   * - C2
     - The read port has no ready signal and its value returns two cycles after issue, so a REG_RD behind
       a READ, or under NoC backpressure, would have nowhere to put its value.
     - medium
     - The same rule, and the header is taken only when the outbound FIFO has room for the whole response.
       Stated in the interface.
     - ``noc_regs`` (register reads with ``noc_out_ready`` high in 70% of cycles)
   * - C3
     - The port's 42 wires cross the centre of the cross, where the bridge's wires already make most of the
       trial route's overflow, and the plan gives them no place.
     - medium
     - The Floorplan section lists the port. The trial routes of the top were made before it, and the
       present top does not legalize in the cross (``runs/lbm_tile_place_9.rst``), so its cost in overflow
       is not known.
     - open (``tile_route`` in ``signoff/pending``)
   * - C4
     - The Size table put the bridge in the east arm and the sequencer in the west arm, against the
       Floorplan section.
     - low
     - Size table corrected.
     - the specification
   * - C5
     - ``rst_noc_n`` during a status read drops the response after the sequencer has cleared the sticky
       bits it returned, so those events are never reported.
     - low
     - None: the read and its clear are one access, and a NoC reset drops the responses of reads issued
       before it. Stated in the interface (Clocks and resets).
     - not run
   * - C6
     - A STATUS read right after a discarded packet might not yet see bit 9.
     - low
     - None needed: the discard's error pulse reaches the sequencer before the next header is parsed.
     - ``noc_regs`` (STATUS read after each of nine bad packets)
