Protocol models
===============

Three Murphi models check the rules that the tile's exchange and the partition's merge buffer depend
on. ``model/exchange.m`` models the messages between tiles: credits on the face links, the two
virtual channels, the link up handshake, reads with reserved response slots, posted writes, step
markers and edge forwarding. ``model/exchange_chain.m`` models the switch inside each tile as a chain
of stops, with its segment buffers, the stops' shares of each link's input and their credits, between
four tiles whose links are all busy. ``model/merge_buf.m`` models the merge buffer of one partition
cycle by cycle, with its hazard check and the single SRAM port. The models are checked exhaustively
with Rumur. ``make model`` runs them outside CI.

In every model a message or an access that the receiving state does not expect is an error. Data
is checked with version numbers. Every slot is read and then written once in each step, so a read in
step ``k`` must find version ``k`` and the write makes it ``k + 1``. Step numbers and versions are
kept modulo 4, and modulo 2 in the chain of stops model. Runs never end, so every step boundary of
both parities is covered without a step bound.

Exchange model
--------------

Four tiles form a 2x2 block. Tile 0 is at (0,0), tile 1 at (1,0), tile 2 at (0,1) and tile 3 at
(1,1), so every tile has the other three in its neighbourhood: two over faces and one over an edge.
Each tile has one partition, an x link and a y link. Messages go x first, then y, so tile 3 reaches
tile 0 through tile 2 and tile 0 reaches tile 3 through tile 1.

In the main configuration the traffic of a step is as follows:

- In odd steps tile 3 reads and then writes a slot in tile 0, which tile 2 forwards both ways.
  Tile 0 reads and writes a slot in tile 1 over their shared face.
- In even steps the owner of each slot reads and writes it locally.
- Every partition sends a marker to each of its three neighbours in every step, and finishes the
  step when its lane is done, its markers are sent and the markers of the step have arrived.

A link carries a message as one unit of two flits. Each virtual channel has a receive buffer of one
message, and the sender holds one credit for it. The RTL's buffer holds two messages, and the run
``ex_two_messages`` checks the main traffic with that buffer. A sender passes a message straight into the
receive buffer of the peer, so that buffer's head blocks everything behind it, as a blocked switch
output would. Each partition has one response slot, and each link side has a table of one read.

A reset takes tile 3 down in its step 1. Its peers see it down, clear their credits and receive
buffers, and answer every read they had sent toward it with ``RESP_ERR``. In one configuration the
tile then leaves reset, and the handshake must bring every link back to full credit.

The model checks the following:

- Every read returns the version written in the step before, locally and remotely.
- Markers from each source arrive in step order, and exactly the requests that the source sent in
  that step arrive ahead of each marker. A marker therefore never overtakes a request, and no
  request is lost or duplicated.
- A partition finishes a step only when it has the marker of that step from every neighbour.
- A response must match an outstanding read, both at the requester's slot and in the link's table,
  and a marker count never exceeds the number of markers expected on that link.
- A credit count never falls below zero or rises above the buffer size. The credits, the buffer
  occupancy and the credits owed never add up to more than the buffer size. A send into a full
  receive buffer is an error.
- Deadlock freedom is a liveness property. From every reachable state, the block must be able to
  reach a state in which all four tiles stand at the start of one common step, every buffer is
  empty and every link has its full credit. After a reset, a state must be reachable in which no
  read is outstanding, and if the tile comes back, every link is again at full credit.

The model leaves out the following:

- There is one partition per tile, so there is no traffic between z neighbours through the switch.
  The switch has no buffering of its own, and its arbitration and in-tile credits are not modeled
  here. The chain of stops model covers them.
- The flits of a message move together, so interleaving of the other channel's flits within a
  message is not modeled.
- A read is served in the same transition as its arrival. The hazard wait is covered by the merge
  buffer model, and the receiving side's table of outstanding reads is not exercised.
- A credit returns at once when a message leaves the receive buffer. Only the initial credits after
  the handshake are pulses that can be lost.
- Only tile 3 is reset, once and only in its step 1. It comes back only after the other tiles have
  stopped at the barrier. Traffic of the interrupted step that reaches the tile after it comes back
  is therefore not covered, and the tile is simply allowed to discard it.
- All faces are in link mode. Open faces, the NoC bridge and the registers are outside the model.

Chain of stops model
--------------------

The switch of each tile is a chain of four stops (``doc/specification.rst``, Exchange). A stop
registers a flit once, in the input buffer of the port or segment that it came by, and passes it on
toward the stop of its destination port. Each stop holds its own share of every link's switch input,
one entry per virtual channel, and grants a flit from one of its ports toward a link only with that
share. The link returns the share when it sends the flit on the face, so a flit on a segment never
waits for a link. The model checks that this keeps four tiles round a corner from waiting on each
other, and that order and data survive the extra buffering.

The model also keeps the fix that was built first, in which segment buffers keep three classes in each
virtual channel: R for a receiver in the tile, Y for the N or S link and X for the E or W link. The
constants ``SHARES`` and ``CLASS_RULE`` choose between the two, and the runs named ``ch_share_*`` are
those of the shares.

Four tiles form a 2x2 block, numbered as in the exchange model. Each tile keeps the two stops where
its traffic meets, one segment in each direction between them, and two partitions. Stop 0 serves
partition P, which reads and writes a slot in another tile, and the link that the requests for this
tile come in by. Stop 1 serves partition Q, which holds the slot that another tile's P uses, and the
link that P's requests leave by. In tile 0 these are stops 2 and 3 of the tile: p2 with link E, and p3
with link N. In tile 3 they are stops 1 and 0. In tiles 1 and 2 the two link stops are two apart
(3 and 1, 0 and 2), and the stop between them is left out, which removes buffer space but no route.

Two traffic patterns are checked:

- Ring. P of tile 0 reads and writes Q of tile 2 over N, tile 2 reaches tile 3 over E, tile 3 reaches
  tile 1 over S and tile 1 reaches tile 0 over W. In every tile, P's requests to its link and the
  requests that arrive for Q share the segment from stop 0 to stop 1, and the responses share the
  other segment. This is the case of row X1 in ``doc/design_review.rst``.
- Diagonal. Each P reads and writes Q of the diagonal tile. Requests go x first, so the x neighbour
  passes them from its x link to its y link, and responses come back y first, so it passes them from y
  to x.

In odd steps P issues a read, waits for the response, then issues the write and a marker. In even
steps P sends only the marker, and Q reads and writes its slot locally. The step barrier is one
counter for the block. Every tile starts a step once every P has sent its marker, every Q has taken
its source's marker and every local access is done. The ring is also run with two writes and no read
in odd steps (``READS``, ``WRITES``), which puts three requests of every tile in flight at once.

The buffers and credits are as follows:

- A link's input buffer at its home stop holds one message per virtual channel. The link
  controller's receive buffer and the stop's port buffer are taken as this one buffer.
- With shares, each segment has one buffer of one flit per virtual channel at the receiving stop. A
  link's switch input holds one entry per stop and virtual channel (``LINK_SHARE``). A flit takes its
  stop's share as it leaves the port input that it entered the tile by, and the link returns the share
  to that stop as it sends the flit. With reservation switched off (``SHARE_RESERVE``), the switch input
  has one entry per virtual channel that either stop may fill, and a flit from the other stop waits for
  it at the head of the segment.
- With class buffers, segment buffers sit at the receiving stop per virtual channel and class. Class R
  holds two flits and classes X and Y one each, and a stop sends to a link with the link's own credit.
  With neither classes nor shares (``ch_shared``), each segment has one shared buffer of one flit per
  virtual channel.
- Every sender counts credits for the buffer it sends into. A credit returns at once when the stop
  takes the flit.
- A stop takes the head flit of any input whose output has a credit, so every arbitration order is
  tried. Responses are always taken, and so are writes and markers. Q serves a read only when its
  response can leave. A partition hands a flit to its stop only with a credit at that stop's output,
  so the partition's own input buffer at the stop is not a separate state.

The model checks the following:

- A link-arrived flit takes only the turns of the crossbar: a request from x to y or to a receiver,
  a response from y to x or to a receiver. With requests sent y first (``ch_y_first``), the diagonal
  traffic needs a turn from y to x and fails this check.
- A credit count never falls below zero, credits and buffer occupancy add up to the buffer's depth,
  and a send into a full buffer is an error. A share is never taken when none is held, and never
  returned to a stop that holds all of its own.
- Q takes its source's reads, writes and marker in this order in odd steps, and only the marker in
  even steps. A marker therefore never overtakes a request, and no request is lost or duplicated.
- A remote read returns the version written in the step before, and Q's local access finds the
  version that P wrote.
- No flit is left in the switch at the step barrier.
- Deadlock freedom is a liveness property. From every reachable state, a state must be reachable in
  which every tile stands at the start of a step with every buffer empty.

The model leaves out the following:

- Cycle timing. A transition moves one flit one hop, and the registered credit pulses, the turns
  of the two virtual channels and the round robin at each output are replaced by every possible
  order.
- Two of the four stops of each tile are kept, and only two partitions. The NoC bridge, the sequencer
  and the configuration path are outside the model. A link's switch input therefore has two entries
  per virtual channel where the tile has four, and the bridge and the sequencer hold no shares.
- A share comes back in the transition that sends its flit, without the delay of the return pulse or
  of the link's registers on the face side.
- In ``ch_share_diagonal`` (``SHARE_HOP`` switched off), a flit that holds a share goes from its port
  input into the link's switch input in one transition, with a segment credit in hand, and its stay on
  the segment is left out. With the hop, a trial run was stopped at 300 s after more than 2,000,000
  states. An assertion added to a trial form of the model, with the same state counts, found that no
  switch input ever holds two flits of one virtual channel in ``ch_share_ring`` or
  ``ch_share_diagonal``, so the merged hop changes no order.
- Each partition has one read outstanding. The response channel then carries one response per
  tile, so the cycle of X1 on the response channel, which needs two responses waiting in each tile,
  cannot form in the model. It rests on the same rule as the request channel and is left to the bench
  run with every link saturated in both channels.
- Links never go down, and markers between tiles are replaced by the block's one barrier. Link
  reset and step skew between tiles are the exchange model's.
- Steps and versions are kept modulo 2. The block's barrier keeps every tile in one step, so a stale
  version can differ from the expected one only by one.

Merge buffer model
------------------

The partition has two words of two lanes on one single-port SRAM and two merge entries. Each entry
holds a word address, a lane mask, the lane data and, during a read-modify-write, the old word. One
Murphi rule is one clock cycle. In a cycle at most one read is offered for issue and at most one
write is offered to the buffer, and the model tries every choice. A cycle in which a requester
offers nothing is a stall, so every stall pattern of the lane and of remote requesters is covered.

Steps alternate between two access patterns:

- Even steps are aligned. Each of two cell groups reads one whole word and writes it back whole.
- Odd steps straddle words. Group 0 reads and writes lane 0 of word 0. Group 1 reads and writes
  lane 1 of word 0 and lane 0 of word 1. Group 2 reads and writes lane 1 of word 1.
- A group writes only after all of its reads have returned. The next step's reads may start in the
  cycle after the last write of the step has entered the buffer, while that write is still
  pending.

The buffer follows these rules each cycle:

- The hazard check compares the read that is offered with every pending entry of the same word. A
  read carries no lane mask, so it also waits for an entry that holds other lanes of its word.
- The SRAM port goes first to the write cycle of a read-modify-write in progress. Next it starts an
  eviction when both entries are valid, when the offered read matches an entry, or when no read is
  offered. A matched entry goes first, otherwise the older one. Only then does a read that matches
  nothing issue.
- An entry with all lanes present is written in one cycle. Any other entry is read in one cycle and
  written in the next.
- A write merges into the pending entry of its word, unless that entry writes the SRAM in this
  cycle. In that case the write takes an entry that was free at the start of the cycle, or it
  waits.

The model checks the following:

- Every read returns the last write before it in step order, for the lanes that its group uses.
- Every lane's newest value is held either in an entry or in the SRAM, so no partial write is
  lost.
- There is at most one entry per word. An entry is allocated only when free, so the buffer never
  overflows.
- Every step completes: from every reachable state, the start of a step is reachable.

Forwarding from the buffer is not modeled.

Results
-------

Rumur 2025.02.02 from the Debian package ``rumur`` was used. The figures below are from one run of
``make -f model/Makefile.model model`` on the models of 36cae56, with its build folder set by
``MODEL_BUILD`` and ``MODEL_RUMUR`` set to check with 3 threads. It took 19 min with generating and
compiling the nineteen verifiers. The runs that must fail show that the check catches the fault.
Their state counts vary slightly from run to run, because the threads race to the first violation. A
liveness violation is found only after the whole state space has been explored. The figure of
``ex_two_messages`` is from a run of its own with the same command and 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - expected
     - states
     - time
   * - ``ex_pairs``
     - main traffic, all links up
     - pass
     - 483,952
     - 52 s
   * - ``ex_two_messages``
     - main traffic, all links up, two messages per receive buffer
     - pass
     - 2,227,418
     - 224 s
   * - ``ex_reset``
     - tile 3 reads tile 0 and tile 0 reads tile 3, tile 3 reset
     - pass
     - 1,464,362
     - 103 s
   * - ``ex_revive``
     - tile 0 reads tile 3 only, tile 3 reset and back
     - pass
     - 1,299,211
     - 108 s
   * - ``ex_no_parity``
     - markers without step parity
     - fail: step finished without the marker
     - 52,194
     - 2 s
   * - ``ex_early_marker``
     - markers before the lane's last write-back
     - fail: remote read returned the wrong version
     - 102,676
     - 5 s
   * - ``ex_hold_to_down``
     - flits held for a peer that is down
     - fail: liveness
     - 853,771
     - 80 s
   * - ``ch_share_ring``
     - ring traffic, link shares
     - pass
     - 336,392
     - 51 s
   * - ``ch_share_diagonal``
     - diagonal traffic, link shares, segment hop merged into the grant
     - pass
     - 809,680
     - 151 s
   * - ``ch_share_writes``
     - ring with two writes and no read per tile, link shares
     - pass
     - 399,120
     - 85 s
   * - ``ch_share_none``
     - as ``ch_share_writes``, one switch input entry per channel without reservation
     - fail: liveness
     - 583,455
     - 104 s
   * - ``ch_ring``
     - ring traffic, class buffers
     - pass
     - 170,000
     - 34 s
   * - ``ch_diagonal``
     - diagonal traffic, class buffers
     - pass
     - 461,825
     - 119 s
   * - ``ch_shared``
     - ring traffic, one shared segment buffer per channel and no shares
     - fail: liveness
     - 104,361
     - 13 s
   * - ``ch_bypass``
     - ring traffic, class buffers, a stop may take a flit behind the head
     - fail: marker overtook a request
     - 11,712
     - 1 s
   * - ``ch_y_first``
     - diagonal traffic, class buffers, requests y first
     - fail: turn that the switch does not have
     - 23
     - under 1 s
   * - ``mb_policy``
     - rules above
     - pass
     - 1,348
     - under 1 s
   * - ``mb_merge_in_write``
     - write merges in the entry's write cycle
     - fail: partial write lost
     - 125
     - under 1 s
   * - ``mb_lazy_evict``
     - eviction only when both entries are valid
     - fail: liveness
     - 596
     - under 1 s
   * - ``mb_no_hazard``
     - hazard check removed
     - fail: stale read
     - 16
     - under 1 s

A first form of the chain model kept the partitions' own input buffers at their stops and versions
modulo 4. In trial runs its class-buffer configuration took 213 s for 1,104,354 states, and the one
without the class rule did not finish within 300 s, so both were cut to the form described above.

Faults found in the rules
-------------------------

**Markers carry no step.** A partition knows only the port that a marker came in by, and a
neighbour can be one step ahead. In ``ex_no_parity``, tile 0 finished step 0 and sent its step-1
marker to tile 2. That marker reached tile 2's y link ahead of tile 1's step-0 marker, which tile 0
forwards on the same link. Tile 2 counted two markers on that link and finished step 0 without tile
1's marker. In the tile, the north and south links each carry the markers of nine partitions in
three tiles, so the same happens there.

We propose that a marker carry the parity of its step in bit 0 of its word address field. That is
header bit [0] inside the tile and bit [33] on a link. A partition counts markers per port and per
parity. A step finishes when the count of its parity has reached the expected number on every port,
and that count is then cleared. One bit is enough, because a neighbour cannot finish a step before
it has this partition's marker of that step.

**Markers may leave before the lane has written back.** The rule sends the marker after the
partition's other requests of the step. An even step has no remote requests except writes
redirected to walls, so the marker can leave at the start of the step. In ``ex_early_marker``, tile
0 sent its step-0 markers before its lane had written its slot. Tile 3 finished step 0, read that
slot in step 1 through tile 2 and got the version of the step before. Swapped around, a
neighbour's write of step n+1 could also overtake the partition's own read of step n.

We propose that a partition send its markers only after its lane has handed its last group of the
step to the merge buffer and all its other requests are issued.

**Flits for a peer that is down.** The rules say what the receiving side does when its peer goes
down. They do not say what happens to flits still waiting to be sent toward that peer. In
``ex_hold_to_down`` such flits are held. Tile 0's read of tile 3 then waits in tile 1 forever, and
tile 0's lane never gets an answer.

We propose that, while the peer is seen down, the link discard every flit that the switch hands it,
and answer each discarded read with ``RESP_ERR``, as it does for a read already sent.

**One shared segment buffer per channel.** ``ch_shared`` reaches the cycle of review row X1. In
an odd step every tile's write had left for the next tile of the ring, and its marker followed it into
the buffer of stop 1 from stop 0, where it waited for credit on the outgoing link. The input buffer of
the incoming link at stop 0 held the write of the tile before, bound for Q, and it waited for that same
segment buffer. In tile 0 this is the buffer of stop 3 from stop 2, with p2's marker for tile 2 at its
head, and link E's input at stop 2 holding tile 1's write to p3. No flit can move in any tile.

With shares, the write takes stop 0's one share of the outgoing link, and the marker stays in P until the
link has sent the write on and returned the share. A flit on the segment always has its entry in the
link's switch input, so the segment drains, the write for Q passes and the incoming link's credit
returns. With class buffers, the write goes to class R and the marker to class Y of the same segment,
with the same effect.

With one flit of room the cycle needs only the write and the marker of each tile. A deeper shared buffer
needs as many more requests waiting in each tile as it has entries, which the real traffic of an odd step
always has. The same holds for a switch input that either stop may fill. In ``ch_share_none`` a flit for
the link at the other stop waits at the head of the segment for the link's one entry, and with two writes
a tile the ring closes as in ``ch_shared``. With the ring's own traffic, one read and one write a tile,
that configuration passes, because the cycle needs three requests of every tile in flight.

**Passing a blocked head.** A way round X1 without classes is to let a stop take a flit from behind a
head that has no credit. ``ch_bypass`` shows that this breaks order. In its trace the segment buffer at
stop 1 of tile 2 held tile 0's write to Q and its marker behind it, and the stop took the marker first,
so Q counted the marker of a step whose write had not arrived. Every buffer is first in, first out, in
both forms of the switch, and a stop takes only the head of each.

Rules decided for the models
----------------------------

The exchange model needed these rules, which the specification should state:

- The transmit side of each link keeps a table of the reads sent over it: requester partition, slot
  and return face, forwarded reads included. A read leaves only with a free entry, and its response
  frees the entry. The error responses after a peer goes down are built from this table.
- An error response is owed from the moment the peer is seen down. It is sent even if the peer comes
  back before the response can leave, and a later response cannot match that entry.
- The partition port serves requests in arrival order. A marker counts only after every request
  ahead of it from the same port has been performed: a read has read its data, or a write is in the
  merge buffer.
- A flit takes an output register only with a credit for its channel in hand, so a response never
  waits behind a request.
- Runs are started with the same step parity on every tile, and only when STATUS shows the peer up on
  every face in link mode. Otherwise the first requests of the run would be discarded. Tiles can
  start at different times, which the model covers.
- A tile that is reset during a run leaves its neighbours stopped at the barrier, because its
  markers never come. The host must reset those neighbours as well before the next run. Markers,
  writes and responses of the interrupted step can still reach the reset tile after it leaves
  reset, and the tile discards responses that match no outstanding read.

The chain of stops model needed these rules:

- A flit leaves a port input for a link only with its stop's share of that link and channel, and the
  link returns the share to that stop when it sends the flit on. A link-arrived flit takes only the
  crossbar's turns.
- A stop takes only the head of a buffer.
- A partition serves a remote read only when its response can leave, and always takes writes, markers
  and responses. Responses never wait on requests, so the request channel into a partition drains.
- The input buffer of a link at its stop needs no classes or shares of its own. A link-arrived flit
  without a share waits there, and in the model it holds one message per channel in every run that
  passes.

The merge buffer model needed the port priority, the merge rule and the word-address match given
above. An entry that retires in a cycle is not given to a new write in the same cycle.

Cases for the bench
-------------------

Each counterexample above is a case for the tile testbench:

- **Neighbour one step ahead.** On the south link, deliver the south tile's step-n marker, then its
  step-(n+1) marker with its step-(n+1) reads and writes. Only then deliver the step-n write and
  marker of the south-east tile, which the south tile forwards on the same link. The tile must not
  start step n+1 before the forwarded marker arrives. Its step-(n+1) reads must see the forwarded
  write. Repeat on the north link.
- **Marker before the last write-back.** In an even step, as a neighbour, issue a read as soon as
  the tile's step-n marker arrives. The read goes to a slot that the tile's last group of the step
  writes. It must return the step-n result.
- **Peer down with reads pending.** Take the east peer down while reads from the tile are waiting
  to be sent on the east link, and while others are outstanding over it. Every read must get
  exactly one ``RESP_ERR``, and the east link error bit must be set in STATUS. Repeat with a read
  that the tile forwards from the east link to the north link, taking the north peer down; the
  error response must go back over the east link with the requester's partition and slot. Bring
  the peer back before the error responses have all left. After the handshake, every read must
  still have exactly one response, and the credits must return to 4 per channel.
- **Write in the write cycle of a read-modify-write.** Send a remote write for lane 0 of a word
  whose lanes 1 to 3 the tile's own lane wrote a few cycles earlier. Sweep its arrival over every
  cycle around that entry's eviction. All four lanes must be in the word afterwards.
- **Read matching an entry that nothing completes.** Issue a remote read of a word with a pending
  partial entry, at a time when no further write to that word will come. The read must be answered
  within a bounded time.
- **Four tiles round a corner (X1), request channel.** Tiles A (0,0), B (1,0), C (1,1) and D (0,1),
  in an odd step. A.p2 writes to D.p2 over N, D.p1 to C.p0 over E, C.p2 to B.p1 over S and B.p2 to A.p3
  over W, each a long burst of whole-word writes followed by its markers, all four at full rate together.
  In every tile the outgoing writes and the incoming ones for the local partition share one segment:
  stops 2 to 3 in A, 1 to 2 in D, 1 to 0 in C and 2 to 1 in B. Every write must arrive, in order and
  ahead of its markers, and the step must end. The single-tile form of the same case holds back the
  VC 0 credits of the N peer while A.p2 streams writes to N and the E peer streams writes to A.p3. Every
  write to p3 must arrive while N is held, and A.p2's writes must all leave, in order, once the credits
  are returned.
- **Four tiles round a corner, response channel.** The same four tiles, with reads: D.p2 reads A.p2,
  C.p0 reads D.p1, B.p1 reads C.p2 and A.p3 reads B.p2, all at full rate. In A the responses for D wait
  for N-link credit on the segment from stop 2 to 3, and the responses from B to p3 must pass them there,
  and likewise in the other three tiles. In the single-tile form, the N peer keeps back its VC 1 credits
  while it reads from A.p2, and A.p3's reads over E must still be answered.
- **Forwarded flits behind a held link.** Hold the N peer's VC 0 credits while the E peer sends
  requests that tile A forwards to N mixed with requests to A.p2 and A.p3, and the S peer sends requests
  to A.p2 and A.p3. Once the E link's stop has used its share of N, E's requests wait in their port
  buffer in order. The S peer's requests must all be served while N is held, and E's must all arrive, in
  order, once N returns its credits. Then hold the E peer's VC 1 credits while the N peer sends responses
  that A forwards to E mixed with responses to A's own partitions. The W peer's responses to A's
  partitions must all arrive while E is held.
- **Marker behind its write in a segment buffer.** The E peer sends bursts of writes to A.p3, each
  closed by a marker, while A.p2 reads and writes p3 at full rate, so that both fill the segment buffer
  of stop 3 from stop 2. p3 must take every write before the marker that follows it.
- **Next step's read against a pending write.** Start step n+1 while the merge buffer still holds
  step-n writes of whole and partial words. In the first cycle of step n+1, read those words from
  the lane and with a remote read. Both must see the step-n data.

Running the models
------------------

``make model`` generates each configuration from its model by changing constants with ``sed``.
It then builds and runs the verifier in ``build/model``, and checks that the result is a pass or
the expected failure. For ``ex_reset`` the commands are:

.. code-block:: sh

   sed -e 's/^  DST1: 1;/  DST1: 3;/' -e 's/^  ALLOW_DOWN: false;/  ALLOW_DOWN: true;/' \
       model/exchange.m > build/model/ex_reset.m
   rumur --threads 4 --pack-state off --deadlock-detection off build/model/ex_reset.m -o build/model/ex_reset.c
   cc -O2 -mcx16 -o build/model/ex_reset build/model/ex_reset.c -lpthread
   timeout 300 build/model/ex_reset

A run that does not finish within 300 s fails. Deadlock detection is off because the exchange and
merge buffer models always have an enabled rule (an idle cycle, or a tile waiting at its barrier). The
liveness properties take its place in all three models.
