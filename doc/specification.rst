Specification
=============

The tile collides and streams an 8x8x64 column of a D3Q19 lattice-Boltzmann grid. It is built in ASAP7 for
1.0 GHz at the SS corner, and a chip carries 256 tiles in a 16x16 array, so the x and y faces of the column
meet neighbour tiles. Eight identical hardened partitions ``lbm_part`` (``u_part0`` to ``u_part7``) each own
an 8x8x8 segment, partition p holding z = 8p to 8p+7. The top level ``lbm_tile`` holds the exchange switch,
four face links, the NoC port and the step sequencer. Ports, packets and registers are given in
``doc/interface.rst``.

Lattice and storage
-------------------

The column has x and y from 0 to 7 and z from 0 to 63. Face W is x = 0, E is x = 7, S is y = 0 and N is
y = 7. Cells below z = 0 and above z = 63 are outside the column.

.. list-table:: Directions; opposite pairs are (2k+1, 2k+2)
   :header-rows: 1

   * - i
     - c
     - i
     - c
     - i
     - c
   * - 0
     - (0,0,0)
     - 7
     - (+1,+1,0)
     - 13
     - (+1,0,-1)
   * - 1
     - (+1,0,0)
     - 8
     - (-1,-1,0)
     - 14
     - (-1,0,+1)
   * - 2
     - (-1,0,0)
     - 9
     - (+1,-1,0)
     - 15
     - (0,+1,+1)
   * - 3
     - (0,+1,0)
     - 10
     - (-1,+1,0)
     - 16
     - (0,-1,-1)
   * - 4
     - (0,-1,0)
     - 11
     - (+1,0,+1)
     - 17
     - (0,+1,-1)
   * - 5
     - (0,0,+1)
     - 12
     - (-1,0,-1)
     - 18
     - (0,-1,+1)
   * - 6
     - (0,0,-1)
     -
     -
     -
     -

The rest weights are w0 = 1/3, w1 to w6 = 1/18 and w7 to w18 = 1/36, in binary32 0x3EAAAAAB, 0x3D638E39 and
0x3CE38E39. A population is stored as the binary16 value of f_i - w_i, its offset, so small offsets keep
binary16's full precision.

A 64-bit word holds one direction of four x-adjacent cells: lane l (bits 16l+15 to 16l) is cell x = 4 x[2] + l.
An array holds one direction of the 8x8x8 segment in 128 words, addressed {z[2:0], y[2:0], x[2]}. Arrays 0
to 18 are the directions and array 19 holds the flags. Each partition has ten ``fakeram_256x64`` SRAMs
(``u_sram0`` to ``u_sram9``), each holding two arrays selected by address bit 7:

.. list-table::
   :header-rows: 1

   * - SRAM
     - address bit 7 = 0
     - address bit 7 = 1
   * - k = 0 to 8
     - direction 2k+1
     - direction 2k+2
   * - 9
     - direction 0
     - flags

A flag lane holds the cell's code in [1:0] (0 fluid, 1 no-slip wall, 2 free-slip wall, 3 reserved and
treated as no-slip), the wall normal's axis in [3:2] (0 x, 1 y, 2 z, 3 reserved) and its sign in [4] (0
plus). The normal points from the wall into the fluid. A free-slip wall with axis 3 never qualifies for
reflection, so A1 bounces it back as no slip, and A0, which bounces every free-slip wall back, does not
count it among the free-slip hits of the status word. Bits [15:5] are kept as loaded and ignored. The SRAM
writes whole words only, so every partial write is a read-modify-write through the merge buffer.

Arithmetic
----------

Collision runs in binary32 with round to nearest even, on one fused multiply-add unit (two with
``FMA_UNITS = 2``) and one adder per partition. To keep the hardware small and the model exact, the units
take subnormal inputs as zero, and every result below 2^-126 in magnitude after rounding to 24 bits with
an unbounded exponent, and every exact zero, is +0. Overflow gives infinity. An invalid operation or a NaN
input gives 0x7FC00000.

Conversion from binary16 is exact. Conversion to binary16 rounds to nearest even, keeps binary16
subnormals and the sign, and saturates: a magnitude that rounds above 65504, an infinity or a NaN gives
0x7BFF (0xFBFF for a negative value; a NaN gives 0x7BFF) and reports an overflow.

Collision
---------

We use BGK with the incompressible equilibrium (rho0 = 1), so no division is needed and the weights cancel
from the momentum. With g_i the offsets in binary32 and omega the relaxation rate:

- drho = sum of g_i, and j = sum of c_i g_i, which is also u.
- usq = jx^2 + jy^2 + jz^2 and base = drho - 1.5 usq.
- For each opposite pair (i, i+1) with cu = c_i . j: A = base + 4.5 cu^2, and the equilibrium offsets are
  w_i (A + 3 cu) and w_i (A - 3 cu).
- g_i' = g_i + omega (geq_i - g_i), each as one fused operation on the difference.

The operation order is fixed, so that the RTL and the model agree to the bit. The adder computes the sum
tree s0 = g1+g2, s1 = g3+g4, ..., s8 = g17+g18, t0 = s0+s1, t1 = s2+s3, t2 = s4+s5, t3 = s6+s7,
t4 = s8+g0, u0 = t0+t1, u1 = t2+t3, v0 = u0+u1, drho = v0+t4; the twelve differences g1-g2, g7-g8, g9-g10,
g11-g12, g13-g14, g3-g4, g10-g9, g15-g16, g17-g18, g5-g6, g14-g13 and g18-g17; the momentum sums
jx = ((d12+d78)+(d910+d1112))+d1314, jy = ((d34+d78)+(d109+d1516))+d1718 and
jz = ((d56+d1112)+(d1413+d1516))+d1817; and cu for the diagonal pairs (jx+jy, jx-jy, jx+jz, jx-jz,
jy+jz, jy-jz). The FMA computes q0 = fma(jx, jx, 0), q1 = fma(jy, jy, q0), usq = fma(jz, jz, q1),
base = fma(-1.5, usq, drho), e0 = fma(w0, base, -g0), g0' = fma(omega, e0, g0) and, for each pair,
t = fma(cu, cu, 0), A = fma(4.5, t, base), P = fma(3, cu, A), M = fma(-3, cu, A), dP = fma(w, P, -g_i),
dM = fma(w, M, -g_i+1), g_i' = fma(omega, dP, g_i) and g_i+1' = fma(omega, dM, g_i+1).

.. list-table:: Operations per cell and the schedule
   :header-rows: 1

   * - Unit
     - Operations
     - Busy at II = 80 (one FMA)
     - Busy at II = 60 (two FMAs)
   * - adder
     - 18 (drho) + 24 (momentum) + 6 (cu) = 48
     - 60%
     - 80%
   * - FMA
     - 3 (usq) + 1 (base) + 2 (rest) + 9 x 8 (pairs) = 78
     - 97.5%
     - 65% each

The lane issues a new cell every II cycles in a modulo schedule: operations of consecutive cells overlap,
and the unit latencies are absorbed by the overlap. An add may run on an FMA as fma(a, 1, b), which gives
the same bits. A group of four cells takes 4 II cycles, so a partition updates its 512 cells in
512 x 80 = 40,960 cycles a step, or 41 us at 1.0 GHz.

A conversion overflow of any output of a fluid cell is a saturation event. Wall cells and cells outside
the column are not collided.

Step pattern
------------

Storage follows the AA pattern. Step n is even when the step counter is even. A load puts populations in the
natural layout, A[x][i] holding f_i of cell x, which is also the layout after every odd step. For a fluid
cell x and each direction i:

- even step: read A[x][i], write the result of direction i to A[x][opp(i)];
- odd step: read A[x - c_i][opp(i)] as input i, write the result to A[x + c_i][i].

Every slot is read and then written by one cell only, so the cells of one step have no data dependence on
each other. The only ordering is between steps.

Walls are resolved on the write side, from the codes of the cell's neighbours. For the result of direction i
of fluid cell x, with w = x + c_i:

.. list-table::
   :header-rows: 1

   * - w is
     - even step
     - odd step
   * - fluid
     - A[x][opp(i)]
     - A[w][i]
   * - a no-slip wall (code 1 or 3; code 2 in A0)
     - A[w][i]
     - A[x][opp(i)]
   * - outside the column or across an open face
     - A[x][opp(i)]
     - offset 0 written to A[x][opp(i)]
   * - a free-slip wall (A1), where the reflection is allowed
     - A[x + (c_i.n)n][opp(m)]
     - A[x + t_i][m]

Here n is the wall's normal, m is i with the normal component of c_i flipped and t_i is the tangential part
of c_i. Free slip reflects only where x + t_i is fluid and both w and x + (c_i.n)n are free-slip walls with
the same normal as w; elsewhere it falls back to no slip. This keeps every target slot one that no other
cell touches in the step, and the next step's plain read finds the reflected population.

Reads never change. A read whose source cell x - c_i is outside the column or across an open face returns
offset 0, which is rest equilibrium. The odd step's zero write to A[x][opp(i)] replaces the dropped outward
write. Without it, the next even step would read the cell's own population of two steps before, a delayed
bounce-back. A closed domain puts wall cells on its outer layer.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lbm_lane``
     - fixed-schedule collision, ``FMA_UNITS`` FMAs and one adder, double-banked input and output staging of
       one group, binary16 conversion both ways
   * - ``lbm_addr_gen``
     - the step's walk over the groups, AA addresses for both parities, local or remote, lane assembly of
       straddled words, write-back requests, markers and the step barrier
   * - ``lbm_resolver``
     - the window of neighbour codes and normals around the group, and the write-back target of each result
   * - ``lbm_merge_buf``
     - write coalescing by word with lane masks, read-modify-write on eviction, and the hazard tracker
   * - ``lbm_part_port``
     - switch port: flits, credits, serving remote reads and writes, responses to the walker
   * - ``lbm_sram``
     - wrapper of ``fakeram_256x64``

The partition walks its 128 groups of four cells with x[2] fastest, then y, then z. For each group the walker
fetches the flag words of the 3x3 rows around it and the group's 19 input words. In odd steps the ten
directions with c_x != 0 straddle two words, and the walker assembles the input word from both by lane.
Sources in another partition are read through the switch, and sources across a face in link mode over the
link. The walker prefetches ahead of the lane, so that the roughly 30-cycle reads over links do not stall it.

Every write goes through the target partition's merge buffer with a lane mask. An entry that collects all
four lanes is written directly, and a partial one is read, merged and written. The hazard tracker compares
every issuing read with every pending entry in the same cycle, and a read that matches waits until that
entry is in its SRAM. Partial entries are written back as soon as the walk is over, and a partition
finishes its step only when its merge buffer is empty, so every write of a step is in its SRAM when the
step is done.

A write is taken in one cycle and lands in its entry in the next. The cycle that takes it compares its
word with every entry and picks the entry, a free one on a miss, so that the entry's clock gates are
driven from registers in the landing cycle. The port keeps a taken write at the head of its buffer for
that cycle, and the lanes are loaded from there. A landing write is pending for the hazard check, so a read
sees a write from the cycle after it was taken, as before. Two rules keep the landing lanes from missing
an SRAM write:

- A write to a word whose read-modify-write writes the SRAM in the landing cycle takes a new entry, or
  waits while no entry is free.
- A full entry is not written in a cycle in which a write lands in it. It is written one cycle later.

An entry freed in a cycle is given to a new write from the next cycle on.

The port buffers two flits from the switch on each virtual channel. A register of these buffers that holds
no flit is clocked in every cycle, and the buffer's count says which registers hold flits. The clock-gate
enables therefore come from the count and the pops alone, and never from the switch input, which arrives
in the second half of the cycle while a gate is clocked ahead of its registers.

A late input stalls the lane only. Remote reads and writes from other partitions and merge-buffer
evictions keep running, so a stalled partition still serves its neighbours. The stall term is registered
once and copied for each SRAM column before it reaches the enables, because its fan-out through the macro
channels is a known timing risk.

Exchange
--------

``lbm_switch`` connects 14 ports: the eight partitions (ports 0 to 7), links N, S, E and W (8 to 11), the
NoC bridge (12) and the sequencer (13). Requests (RD, WR, MARK, REGWR) and responses (RESP,
RESP_ERR) travel on two virtual channels with their own credits, and a requester reserves a response slot
before it reads, so responses are always taken. The switch keeps order per source, destination and
channel, and forwards link to link traffic for edge neighbours.

The switch is a chain of four stops along the spine. Each stop is placed beside the switch ports of the
partitions that it serves, and neighbouring stops are joined by a segment that carries one flit a cycle in
each direction. It replaces a registered crossbar at the centre of the cross, whose cells and port buses
could not be wired there (tile route 7 ended global routing with an overflow of 79,448, almost all of it
near the centre). The stop that serves a port is the port's home stop:

.. list-table::
   :header-rows: 1

   * - Stop
     - Ports
     - Region of the cross
   * - 0
     - p0, p7, link S, NoC bridge
     - spine quarter Q0 (the foot)
   * - 1
     - p1, p6, link W
     - Q1
   * - 2
     - p2, p5, link E
     - Q2
   * - 3
     - p3, p4, link N, sequencer
     - Q3 (the head)

z neighbours are on one stop (p3 and p4) or on adjacent stops. The sequencer is at stop 3 because the foot
is the tightest region of the cross (Floorplan), and because stop 3 is the farthest stop from the bridge,
which the order of configuration writes relies on (``doc/interface.rst``). Register reads do not use the
switch. The bridge reads the sequencer's registers over a registered port of its own, which runs along the
channel and across the spine, because a host that polls status during a run would otherwise put two flits on all three segments for
every read (``runs/lbm_link_rate.rst``).

Routing and registers
~~~~~~~~~~~~~~~~~~~~~

At every stop a flit's 4-bit destination field picks its way: the local output when the destination's
home is this stop, the up segment (toward stop 3) when its home is higher, and the down segment otherwise.
Every source and destination pair therefore has one fixed route. The switch rewrites the source field to
the input port number, as the crossbar did.

A stop registers a flit once, on entry, in the input buffer of the port or segment that the flit came by.
Its output goes through the stop's selection and the wire straight into the next stop's input buffer or
into the port's input register (the partition's ``sw_in`` register, or the input register of a link, the
bridge or the sequencer). A flit that meets no other flit is thus at its output port one cycle after it is
presented on one stop, and 1 + k cycles after it on stops k apart. The cycles of every path are in
``doc/interface.rst``.

The path from a stop's input register through its selection into a partition's ``sw_in`` pin is the top's
half of the partition's port budget, about 470 ps at SS. It is timed at the first synthesis and placement
of the top. No register is added on a z-neighbour path, since one would make the adjacent-stop read take
13 cycles. A link controller's switch port is a registered bus to its home stop (the W and E controllers
stand at the channel's ends, about 220 um from stops 1 and 2). If placement needs it, a register slice may
be added on the link side of that bus, with the link's input buffer at the stop deepened to cover the
longer credit loop. That slice is on a link path and never on a z-neighbour path.

Buffers, credits and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A port input buffer holds one flit per virtual channel, as the crossbar's inputs did
  (``SWITCH_DEPTH``).
- A segment input buffer holds one flit per virtual channel (``SEGMENT_DEPTH``). A segment's credit round
  trip is two cycles, so a channel moves half a flit a cycle on each segment, and the busiest segment
  carries 55% of its capacity in an odd step (below). Two-flit buffers would have made the top too large for
  the cross (``runs/lbm_tile_area.rst``).
- A segment buffer exists only on a direction and virtual channel that can carry a flit, and it stores
  only the header fields that such a flit can carry.
- A link controller's input from the switch holds one entry per stop and virtual channel
  (``LINK_SHARE`` = 1, so four entries per channel), first in, first out.
- Every port and segment input buffer returns a credit to its sender as a registered pulse per virtual
  channel. Senders count credits and start with the receiver's full count, since both ends of every port
  and segment leave reset in the same cycle. A link returns each entry to the stop that the flit entered
  the switch at (below).
- Each stop output (a local port, or a segment) takes one flit a cycle, by round robin among the inputs
  that offer a flit with a credit for it. Each input offers one flit a cycle, and the two
  virtual channels of an input take turns while both hold such a flit, as in the crossbar.

Link shares
~~~~~~~~~~~

Flits that arrived over a link must never wait behind a flit that waits for link credit. With one shared
segment buffer per channel and nothing else, four tiles round a corner can block each other. In tile A,
the buffer of stop 3 from stop 2 holds at its head p2's write to the north tile D, waiting for N-link
credit, and behind it writes from the east tile B to p3, which arrived on A's E link. D's S-link input
waits the same way behind D.p1's write to C, C's behind C.p2's write to B, and B's behind B.p2's write to
A. No head moves, the markers sit behind the writes, and the same cycle can form on the response channel.
The chain of stops model finds this state (``doc/protocol_models.rst``).

Each stop therefore holds its own share of every link's input entries, one per virtual channel. A flit
from one of the stop's ports (a partition, a link, the bridge or the sequencer) is granted toward a link
only while the stop holds a share of that link and channel, and the grant takes it. The link returns the
share by a registered pulse to that stop when the flit leaves its input for the face. The stop counts a
returned share from the next cycle on, because the pulse crosses up to 400 um of spine. A flit on a segment
has taken its share already, so at its link's home stop it needs no credit, and a segment buffer waits
only for a receiver in the tile or for an entry that is reserved for it. Receivers always drain: a stalled
partition still serves remote requests and evicts, responses have reserved slots, and the bridge and the
sequencer take every flit. No segment buffer thus ever waits on a link.

A link-arrived flit that has no share waits in its own link's port buffer at the stop. It takes only the
crossbar's turns. Requests go x first, so a request from link E or W may go to a receiver or to link N or
S, and one from N or S only to a receiver. Responses return y first, so a response from N or S may go to a
receiver or to link E or W, and one from E or W only to a receiver. The waits therefore run from x links to
y links to receivers for requests and from y to x to receivers for responses, which is acyclic across the
array, as it was through the crossbar's own per-input buffers.

The other remedy, three classes of segment buffer per channel (for a receiver, a y link and
an x link), was built first. It made stops 1 and 2 (872 um2 each) too large to stand in the spine beside
their ports, and their wiring from the channel's inner ends overflowed the trial global route
(``runs/lbm_tile_place_5.rst``). The shares move that storage into the link controllers, which stand at
the ends of the arms and of the spine.

Order
~~~~~

Each hop is first in, first out per virtual channel, the link's input too, and every pair has one route, so
the order per source, destination and channel is kept, and markers stay behind the requests that they
close. A stop takes only the head of a buffer. Letting a flit pass a head that has no credit would let a
marker overtake the write that it closes, as the chain of stops model shows.

Remote reads
~~~~~~~~~~~~

A remote read to a z neighbour on an adjacent stop takes at most 11 cycles without contention, the whole
fixed budget, because the target's SRAM inputs are registered after its arbiter to meet timing at SS. p3
and p4 share stop 3, so their reads take at most 9 cycles, one fewer each way. A read that straddles two
words of one SRAM is sent as two reads, which the walker issues 4 to 6 cycles apart, so its word is
whole later than cycle 11; this stays listed against the budget as open. The walker issues reads far enough ahead that the lane waits on none
of them. A simulation check in ``lbm_tile`` holds every uncontended remote read to at most 11 cycles for
the pairs on adjacent stops and at most 9 for p3 and p4.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Adjacent stops (p0-p1, p1-p2, p2-p3, p4-p5, p5-p6, p6-p7)
     - p3 and p4 on stop 3
   * - 1
     - requester's ``sw_out`` register
     - requester's ``sw_out`` register
   * - 2
     - requester's stop, input register
     - stop 3, input register
   * - 3
     - target's stop, input register
     - target's ``sw_in`` register
   * - 4
     - target's ``sw_in`` register
     - target issue
   * - 5
     - target issue: hazard check against every merge entry, SRAM grant
     - SRAM input register; SRAM read
   * - 6
     - SRAM input register; SRAM read
     - response flit in the target's ``sw_out`` register
   * - 7
     - response flit in the target's ``sw_out`` register
     - stop 3, input register
   * - 8
     - target's stop, input register
     - requester's ``sw_in`` register
   * - 9
     - requester's stop, input register
     - operand register in the lane
   * - 10
     - requester's ``sw_in`` register
     -
   * - 11
     - operand register in the lane
     -

Traffic to and from the links, the bridge and the sequencer crosses up to four stops, so it takes up to
four cycles through the switch. The walker issues link reads one x row ahead. The step rates that the
workload run measures with every face linked, from its default and from random starts, are given once, in
the throughput row of the README's table of requirements, with the run record that made them.

Segment load
~~~~~~~~~~~~

The walker reads the flag words around every group in both parities, so flag reads cross every face in link
mode in even steps too. Over an x face they are the halo words of each of the tile's 512 rows of cells and
of its four y and z neighbour rows, less the 16 rows outside the column, which gives 2,544. Population reads
and writes cross a face only in odd steps, apart from writes redirected to walls. The counts below are those
of the workload run (all fluid, the tile its own neighbour over every face), and each face carries as many
in the other direction. They include the traffic that a tile forwards between its x and y links for its
neighbours' edge tiles.

.. list-table:: Messages a step over one face, one way
   :header-rows: 1

   * - Face
     - Step
     - RD (flag words)
     - WR
     - MARK
     - RESP
   * - E or W
     - even
     - 2,544 (2,544)
     - 0
     - 66
     - 2,544
   * - E or W
     - odd
     - 5,088 (2,544)
     - 2,544
     - 66
     - 5,088
   * - N or S
     - even
     - 508 (508)
     - 0
     - 66
     - 508
   * - N or S
     - odd
     - 1,400 (508)
     - 892
     - 66
     - 1,400

A face link carries both virtual channels on one wire of one flit a cycle, and each channel at most two
messages every 6 cycles (interface, face links). An odd step puts 7,698 request messages and 5,088
responses on an x face each way. That is 25,572 flits, 62% of a 40,960-cycle step, and the requests alone
need 23,094 cycles of their channel's rate, 56% of the step. With one message a channel every 6 cycles the
requests would need 46,188 cycles, more than a step, and the link's receive buffer holds two messages for
this reason. A side keeps 8 reads outstanding over a link, since with 4 the odd step of the linked
workload took 43,404 cycles (``runs/lbm_link_rate.rst``).

A partition sends each z neighbour 229 requests in an odd step and 45 in an even one. The segment between
stops 1 and 2 is the busiest. Inside the tile a message is one flit:

.. list-table:: Flits of an odd step on the segment from stop 1 to stop 2 (northbound), workload run
   :header-rows: 1

   * - Traffic
     - Flits
   * - p0, p1, p6 and p7 to links E and N, requests
     - 4,780
   * - p0, p1, p6 and p7 to links E and N, responses
     - 3,096
   * - links W and S to p2, p3, p4 and p5, requests
     - 4,848
   * - links W and S to p2, p3, p4 and p5, responses
     - 3,136
   * - p1 to p2 and p6 to p5, requests and responses
     - 730
   * - edge forwarding, requests from W to N and responses from S to E
     - 342
   * - total, in a step of 30,720 cycles (512 cells at 60 cycles)
     - 16,932, 55% of the segment's capacity, with 10,300 requests (67% of their channel)

An even step puts 6,264 flits on this segment. Southbound carries as much. Reads between p1 and p2 and
between p5 and p6 therefore often meet contention on this segment, and the workload run reports how often
the lanes of p1, p2, p5 and p6 wait for a late response.

Step barrier
~~~~~~~~~~~~

After its last request of step n, a partition sends a MARK carrying the step's parity to every partition of
its 3x3x3 partition neighbourhood: its z neighbours in the tile, and partitions p-1, p and p+1 of each
neighbour tile reachable over faces in link mode (edge tiles where both faces are). Markers travel behind
the requests on the same channel and route. A partition finishes when its lane has written back its last
group, its requests and markers have left on its switch port, its merge buffer is empty and it holds a
marker of that parity from every partition of the same set. The sequencer starts step n+1 when all eight
partitions have finished. Markers carry the parity because a neighbour tile may already be one step ahead,
and a marker leaves only after the lane's last group of the step is in the merge buffer, since an earlier
one lets a neighbour read an old slot. The exchange rules are checked by the Murphi models in
``doc/protocol_models.rst``, which also state the rules that their writing settled:

- While a link's peer is seen down, the link discards the flits still waiting for that peer and answers
  each discarded or outstanding read with RESP_ERR. The error response is owed even if the peer returns
  before it leaves.
- A run starts with the same parity on every tile, and only when STATUS shows every link-mode peer up.
- After a tile is reset in the middle of a run, the host resets its neighbours as well.
- A partition serves a remote read only when its response can leave. Responses never wait on requests,
  so the request channel into a partition always drains.
- A stop takes only the head of each segment buffer, and a flit leaves for a link only with its stop's share.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_core``
     - 1.0 ns (``shift``: 10 ns)
     - 30 ps
     - 8 ps
     - partitions, switch, links, sequencer, core side of the bridge
   * - ``clk_noc``
     - 0.8 ns (``shift``: 10 ns)
     - 25 ps
     - 8 ps
     - NoC side of the bridge

The clocks are asynchronous. The only crossings are the bridge's two asynchronous FIFOs, whose Gray
pointers pass through two-flop synchronizers, and the reset synchronizers. Both are bounded by a maximum
delay of one ``clk_noc`` period. Each FIFO copies its oldest word into a head register of the reading
domain before any decode, so a crossing path ends at that register and never runs through the other
domain's logic. The head's word is selected by a one-hot copy of the read pointer. On the core side, the
inbound head is followed by a request register with one skid entry, and the FIFO is popped whenever the skid
entry is empty, so the head's load depends on no packet decode. A request word reaches the parser one
``clk_core`` cycle after it reaches the head. The outbound FIFO registers each word with its entry in the
cycle that takes it and writes the entry in the next cycle. A response packet is published only from the
cycle after its last response is taken, so the later write adds no cycle at the NoC port. Each partition
has its own clock tree, and the top's tree is balanced to the partitions' insertion delay, so the
registered boundary sees little skew in flat timing.

Registers use synchronous reset from one reset synchronizer per domain, because no ASAP7 scan flop has an
asynchronous reset. Behind the core synchronizer, each partition gets its own copy of the second pipeline
register and registers it once more on entry, with one copy per unit, because the partition's 0.5 ns input
budget leaves no time to fan ``rst_n`` out to its flops. Each top unit (switch, each link, bridge,
sequencer) gets its own copy of a third register, so every unit's reset is three registers after the
synchronizer and every reset net stays local. The synchronizers are ``lbm_reset_sync`` on ``DFFASRHQNx1``
cells, off the scan chains, and ``test_mode`` bypasses them. Reset lengths and what each reset does are in
``doc/interface.rst``.

Scan is full and added after synthesis: every DFFHQN is replaced by an SDFH, and chains are stitched by
location after global placement. Each partition has four chains. The tile links the partitions' chains in
order and adds one ``clk_core`` and one ``clk_noc`` chain, whose flops follow each other in runs that share a
clock gate (or none), so that few shift paths cross between gated and ungated branches of the tree. Chains stay within one clock, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage. Clock gates are ``ICGx1`` behind
``lbm_clock_gate``, with ``test_mode`` on the test enable, for the lane's register banks, its staging banks,
the merge buffer's entries, the port's flit buffers, the link buffers, the switch's stop buffers and the
bridge's FIFO entries. The modes are ``func`` and ``shift`` (both clocks at 10 ns), with
``scan_en`` and ``test_mode`` set by case analysis.

The clock tree delivers a gate's clock about 150 ps before its flops' clocks, so a gate's enable should
come from flops or one or two gates after them. At the tile, a gate (or a copy of it beside its flops)
whose group has at most 24 flops drives them itself as ``ICGx4``, with no tree below it: the tree
builder gave every such group a root buffer and one or two levels more, about 500 buffers in all,
which the arms had no room for (``runs/lbm_tile_place_8.rst``). The top's gates are enabled as follows:

- The bridge's outbound FIFO entries are enabled from the registered entry select described above.
- The links and the bridge decide the flit that they present to the switch in the same cycle, many gates
  behind their flops. A stop loads their input buffers whenever a buffer is empty and the sender flags a
  flit of that VC as possible (``sw_out_pending``). The flag comes from the sender's buffer count or
  state, and the sender's credit keeps a flit from reaching a full buffer.
- A flit on a segment crosses the previous stop's selection and the segment's wire in the cycle that
  delivers it, so a stop's segment buffers load in every cycle in which they are empty.
- The link's receive buffers and the bridge's inbound FIFO are enabled from the flit at the tile's ports
  in the same cycle, two to five gates behind the port.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the level (input and output)
     - Reason
   * - ``link_*``
     - 400 ps against ``clk_core``
     - the neighbour tile sits across a channel
   * - ``noc_*``
     - 280 ps against ``clk_noc``
     - the router is at the tile's south-west corner; the budget includes the wire to the NoC pins on the
       south edge below the west arm, which lie 118.2 to 227.2 um from the corner
   * - partition ports
     - 500 ps against ``clk_core``
     - the partition owns half the period, and the top the rest: a stop's input register, its selection
       and the wire (about 470 ps at SS into ``sw_in``)

Port delays count from the mean clock arrival at the level's registers. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF, with 5% on-chip variation on cells and nets.

Floorplan
---------

Utilization is the standard OpenROAD figure: standard cells, spares and taps plus macros, over the core.
A partition with about 3,560 um2 of cells after repair and ten SRAMs of 16.72 x 42.0 um (7,022 um2) needs
(3,560 + 7,022) / 0.56 = 18,900 um2 at 56%.

The tile is square and channels between partitions are at most 10 um, so the partitions stand in two
columns of four, the rows of each pair abutted, with one 10 um channel across the middle and a 10 um
spine. A square tile then needs partitions of exactly 2:1, which gives 194.4 x 97.2 um (3,600 sites by 360
rows of 0.27 um) and a tile of 2 x 194.4 + 10 = 4 x 97.2 + 10 = 398.8 um square. The outline is rescaled at
2:1 once the cell area is known. The partition holds about twice the planned cell count
(``runs/fma_units.rst``), and the first pass past placement (``runs/lbm_part_route_1.rst``) measured a
growth of 1.26 from the synthesized cell area (7,859 um2) to the partition after its clock tree, hold
buffers and spares. With a growth of 1.27 the outline is (7,859 x 1.27 + 7,022) / 0.56 = 30,360 um2, or
247.3 x 123.7 um at 2:1 (456 rows), and the tile is 2 x 247.3 + 9.99 = 504.6 um square. The row count
stays even, so flipped copies keep rail order. The synthesis of the frozen RTL gives 246.24 x 123.12 um
(456 rows). The spine and the channel are the widest whole number of sites and rows within 10 um, 9.99 um
(185 sites) and 9.99 um (37 rows). The upper pairs are mirrored in y, and their M4 pins are on the tile's
M4 tracks only where the pair's origin has the tracks' phase, so the upper pairs stand whole rows lower
than that channel would put them, one row here. The channel is then 9.72 um (36 rows), and the tile is
2 x 246.24 + 9.99 = 502.47 um wide and 4 x 123.12 + 9.72 = 502.20 um high.

::

   north edge:  link_n pins at the spine
   +-------------+--+-------------+
   |  p3  (MX)   |  |  p4 (R180)  |
   +-------------+ S+-------------+   abutted
   |  p2  (MX)   | P|  p5 (R180)  |
   +-------------+ I+-------------+   10 um channel, link_w and link_e pins at its ends
   |  p1  (R0)   | N|  p6  (MY)   |
   +-------------+ E+-------------+   abutted
   |  p0  (R0)   |  |  p7  (MY)   |
   +-------------+--+-------------+
   south edge:  noc pins below p0; link_s, clocks, resets and scan pins at the spine

- z neighbours are adjacent, and p3 and p4 face each other at the north end of the spine. Each partition's
  switch port is on its short edge facing the spine, in the half nearer the middle channel, which the
  orientations keep for all eight copies.
- Inside a partition (R0 view, spine to the east) the ten SRAMs stand in five columns of two at the west
  end, one SRAM of each column flush with the bottom edge and one with the top edge, because rows under
  14 um get no tap. Each column's pin edge faces a logic strip and never another SRAM's pin edge, and two
  columns share each strip. Each SRAM's read and write muxing sits in its strip. The lane, merge buffer,
  walker, resolver and port logic sit between the SRAMs and the spine edge.
- The top's cells live in the cross of the spine and the middle channel. During global placement each
  unit is held to a stretch of it (``flow/scripts/tile_place.tcl``): links S and N at the spine's ends,
  stops 0 and 3 next to them beside the ports of p0 and p7, and of p3 and p4, stops 1 and 2 in the spine
  from the channel's middle line outwards, beside the ports of p1 and p6, and of p2 and p5, and links W and
  E at the channel's ends. The buffers of the W and E link inputs at stops 1 and 2 stand in the arms' inner
  ends. The spine has no room for the NoC bridge or the sequencer, so the bridge takes all of the west
  arm that link W and stop 1's W link input leave, above the NoC pins, and the sequencer the east arm
  after stop 2's link input. The bridge's port to stop 0 turns down from the arm's inner end over the
  partition's free strip (``runs/lbm_tile_place_8.rst``). The sequencer's read port (42 wires, registered
at both ends) runs from the bridge along the channel and across the spine to the sequencer; the trial routes
of placements U, L and K4 were made before it existed. The NoC pins'
  nets rise on M7 over p0 and p1 without buffers, since a buffer would be legalized into the spine's foot
  (``runs/lbm_tile_place_7.rst``). The fill of each region is given below.
- A 10 um spine has under 500 usable vertical tracks, so the top runs long vertical buses on M7 over the
  partitions where the spine is full. A wire can turn onto those tracks only on a horizontal layer, so each
  partition keeps M6 free in a 24 um strip along its spine edge for the top, and its port pins are on M4.
- Next to the channel the top has no horizontal layer of its own, since the partitions use M1 to M6. Each
  partition therefore keeps M6 free in a 24 um strip along its north edge too, which faces the channel in
  p1, p2, p5 and p6 (``runs/lbm_tile_place_2.rst``).
- The routed partition's own M6 wiring takes about 28% of the layer. Its abstract blocks M6 only under
  that wiring, A0's and A1's together, and not over the whole area, so the top may also route on M6
  between the partition's wires. On placement K4 this took the trial overflow from 5,785 to 3,434
  (``runs/lbm_tile_place_8.rst``), and placement L, with the bridge at the west arm's inner end, gives
  2,616 (placement U, the committed one, 3,159).
- Partitions route to M6 and the top to M7. M8 and M9 carry power.

Fill of the cross
~~~~~~~~~~~~~~~~~

The cross has 8,701 um2 of rows once the halos beside the partitions and the core's margin are taken
off. The first tile routes showed that one cap on the fill of the whole cross is not enough, because the
crossbar's cells and wires met at the centre, so each unit is budgeted in the region where it sits. A
unit's stretch is as long as its cells after scan need at 80% of the region's rows. The spine's halves are
split at the channel's middle line.

.. list-table:: Stretches of the units, after scan (um2 of cells), on tile placement U
   :header-rows: 1

   * - Region
     - Units, from the low end
     - Units, from the high end
   * - spine, south half (y 1 to 251 um, 2,232 um2 of rows)
     - link S 640, stop 0 539
     - stop 1 560
   * - spine, north half (y 251 to 501 um, 2,232 um2)
     - stop 2 562
     - link N 642, stop 3 500
   * - west arm (2,118 um2)
     - link W 642
     - stop 1's W link input 67, NoC bridge 818 in the rest of the arm (143 um)
   * - east arm (2,118 um2)
     - stop 2's E link input 67, sequencer 191
     - link E 640

Placement then adds repair buffers, spare sets and taps. The fill by region of the placed top
(``runs/lbm_tile_place_8.rst``, placement U) is:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Fill
   * - Q0, the foot
     - 1,087
     - 86.4%
   * - Q1
     - 1,097
     - 83.7%
   * - centre
     - 96
     - 85.7%
   * - Q2
     - 1,097
     - 79.0%
   * - Q3, the head
     - 1,087
     - 85.8%
   * - west arm
     - 2,118
     - 76.6%
   * - east arm
     - 2,118
     - 46.5%
   * - cross
     - 8,701
     - 73.0%

A trial global route of the placed top decides, and it must end without overflow before the clock tree is
built (``make`` builds the tree only after ``trial_route.log`` passes). Every placement of the chain of stops
tried so far overflows. With the link shares the committed scripts give 3,159 (placement U, the bridge in the
rest of the west arm, with the partition's abstract blocking M6 only under the partition's own wires), and
6,164 in the global route after the tree. Placement L, the bridge sized at the units' fill at the arm's inner
end, gives 2,616 in the trial but 11,598 after the tree. Placement K4, the bridge after link W, gives 3,434
with the new abstract and 5,785 with M6 blocked but the strips, and K3 without the larger NoC drivers 5,609
(M6 blocked but the strips), against 9,271 for placement I with the NoC pins at the foot and 37,010 for
placement C with class buffers. Probes that disconnect the NoC bridge's wires from placement I show that they
made 84% of its overflow. In K4 the bridge's responses from stop 0 make half of what is left, and the bridge
fills its part of the west arm (``runs/lbm_tile_place_7.rst``). With M6 open between the partition's wires,
cutting those responses leaves 1,543, nearly all at the spine's pin banks and foot
(``runs/lbm_tile_place_8.rst``).

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with macro grids on the SRAMs' M4 supply
pins, and its supply pins are its M6 straps. The tile drops M9 and M8 straps (a pair every 6.4 um on each)
to M7 straps and onto the partitions' M6 pins, and takes its rails down from every M7 strap that crosses
them. Power enters at flip-chip bumps with 16 um pads on a 50 um pitch per rail, VDD and VSS staggered,
and in sign-off each bump is a set of feed points on the M9 straps under its pad. The 3% static drop is
shared as 0.75% in the partition and 2.25% at the tile, since the drops of the two levels add. Each SRAM
counts as 1.5 mW. We expect about 35 mW a partition and 0.3 W a tile, which is 1.2 W/mm2 over
0.252 mm2.

Size
----

The requirements estimate a partition at about 27,000 cells as placed and the top at about 17,000. We
correct both to the measured sizes, and the design is neither padded nor cut toward the estimates.

``FMA_UNITS`` was to be the value (1 or 2) whose placed partition lands nearer 27,000 cells. The
throughput decided instead: with one FMA the workload run gives 84.21 cycles a cell with every face
linked (81.77 in the even step and 86.65 in the odd step), and 80.6 with every face open, over the goal
of 80 in both, so ``FMA_UNITS`` is 2 (``runs/fma_units.rst``, ``runs/lbm_link_rate.rst``). The partition is then about 56,000 cells synthesized and
64,000 routed (55,868 synthesized on 03f95eb, 64,035 in partition route 7), which sets the outline in
Floorplan.

The top of this revision synthesizes to 39,028 cells (5,940 um2), against 32,294 cells for the
crossbar's top of tile route 7, which placed at 41,550 with taps and spares. Each link holds one entry of
its switch input per stop and virtual channel, two messages per virtual channel in its receive buffer and
8 reads each way, so the links are larger than the crossbar's, and the stops hold one segment buffer per
virtual channel (``runs/lbm_tile_area.rst``). The region is the one that each unit is held to in placement
(Floorplan).

.. list-table:: Cells of the top, synthesized (``runs/lbm_tile_area.rst``)
   :header-rows: 1

   * - Unit
     - Region
     - Crossbar, tile route 7
     - This revision
   * - switch
     - the spine, beside the ports of each stop
     - 12,882
     - 12,386 (stops 2,873, 3,524, 3,351 and 2,638)
   * - link N
     - head of the spine
     - 3,334
     - 5,118
   * - link S
     - foot of the spine
     - 3,320
     - 5,143
   * - link E
     - east end of the channel
     - 3,341
     - 5,143
   * - link W
     - west end of the channel
     - 3,339
     - 5,138
   * - NoC bridge
     - west arm
     - about 4,500
     - 4,411
   * - sequencer
     - east arm
     - 1,499
     - 1,516
   * - top
     -
     - 32,294
     - 39,028

Synthesis maps RVT and LVT cells, and SLVT comes only from timing repair, at most 35% of the cells of each
level.

Spare cells and respin hooks
----------------------------

Spare sets are about 3% of the instances of each level, with no point of the level's own placement area more
than 25 um from a set. A set has NAND, NOR, inverter, AOI, mux, buffer and tie cells, and two SDFH flops on
the nearest ungated clock leaf, stitched into a chain. Sets are dense along the write-back address path
beside the SRAMs.

Revision A1 carries two changes, both inside ``lbm_part``, in spare cells and metal only:

- Free slip: A1 changes only the target that the resolver selects. A0 already carries each neighbour's wall
  normal and the velocity form of each direction to the resolver. The resolver registers the selected
  normal and the full free-slip qualification, and they feed the free-slip fields of the status word, so
  synthesis keeps them. The plan expected a gate or two per lane in the target selection. The A0 netlist
  does not keep the velocity form of the target array, which synthesis folded into one function of the
  direction and the parity, so the A1 ECO rebuilds the array from it and takes 91 spare gates against the
  30 of the requirements, and misses setup by 261 ps (``runs/lbm_part_a1_eco.rst``).
- Saturation: the binary16 converter already detects overflow, and its flag drives the saturated-group
  count of the status word. A1 makes a sticky bit from a spare flop on
  an ungated leaf, cleared by the status read, and puts it on status bit 3, which reads 0 in A0. Because the
  sequencer samples the word a cycle before its read pulse arrives, the clear is skipped in the cycle after
  an overflow: D = (overflow or (Q and (not clear or the last cycle's overflow))) and not reset.

Known weaknesses
----------------

- A1 free-slip targets x + (c_i.n)n can lie in another tile. The reading tile's barrier does not wait for
  the writing tile's write to reach the third tile, so such a reflection can race a neighbour's read.
  Free-slip walls that straddle a tile face are to be avoided until this is resolved.
- The top does not fit the cross. The present top fills 80% of the cross's rows at global placement and
  does not legalize (``runs/lbm_tile_place_9.rst``), and no placement of the smaller top of 2cb3e8c passed
  the trial global route (``runs/lbm_tile_place_8.rst``).
