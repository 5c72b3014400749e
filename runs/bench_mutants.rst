Bench: tests for the mutant survivors
=====================================

The partition's draw in route 6's whole run (03f95eb) left survivors 6 and 29, and in control 93, 105 and
107. The tile's draw on the switch of 83b510e (e52d811) left 11 and 12, and in control 92 and 109. Each was
worked through from the RTL against the specification and the interface note, then run on a bench built
as the mutants check builds it (the draw's ``mutated.v`` with the new testbench and cases, one run per
mutant with ``+signoff_mutant=N``). Three now fail a run. The other six change nothing that the tile's
ports or registers show, and the reason and the case tried are given below. The draw's rerun left 98,
which now fails ``links`` (see the last section).

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - what it breaks
     - test
     - with the mutant
   * - 6 (partition)
     - ``mant_a[10]`` inverted in the adder's trailing-zero count of ``a``
     - the sticky bit of the smaller operand is set when nothing was shifted out, so a tie rounds up
     - saturation case, new cells in every row and a new row in partition 0
     - ``noc_regs`` fails, 105 of 2,280 words differ
   * - 29 (partition)
     - bit 0 of the constant in ``trailing_zeros_b = 0`` inverted
     - a 3-place alignment of ``b`` drops its last bit from the sticky bit, so a round up becomes a tie
     - as for 6
     - ``noc_regs`` fails, 98 of 2,280 words differ
   * - 12 (tile)
     - ``u_part0.u_port.mark_rx`` stuck at 1
     - the partition counts a marker in every cycle and leaves its barrier without its neighbours' markers
     - ``links`` reads every PART_STATUS while the diagonal neighbour is held back and expects busy
     - ``links`` fails, PART_STATUS 0 reads 0 in the first step
   * - 98 (partition)
     - lane 0 clock-gate enable of ``u_merge`` entry 7 inverted
     - a write that lands in entry 7 loses lane 0
     - ``links`` fills partition 0's merge buffer in the odd step
     - ``links`` fails on seeds 1 to 3, 5 to 8 words differ

Adder cells
-----------

Binary16 populations leave the low 13 bits of every FP32 significand clear, so mutant 6 sets the sticky
bit of such an operand whenever it is aligned by 13 places or more, also where nothing set was shifted
out. The sticky bit decides a result only at a tie, and an FP32 ulp of an intermediate sum lies far below
a binary16 ulp of the outputs. Through a bit-level copy of the adder, neither mutant changes an output of
the saturation case's other fluid cells or of 3,000 random cells of the closed_box's range. Two cells were
built for them at omega 1, each with the large terms of the density and the momentum cancelled, so that
drho keeps the rounding of one sum and every output of a zero population carries it:

- 6: g0 = -1024, g1 = 2^-4 (1 + 2^-10), g2 = 1024, g3 = -1024, g7 = 1024. The sum s0 = g1 + g2 aligns g1
  by 14 places with its guard bit set and nothing below it, which is a tie that rounds to even. The mutant
  rounds it up and drho = t0 moves by 2^-9 of itself.
- 29: g0 = -1024, g1 = 3584, g2 = 4608, g3 = 1024, g4 = 5 x 2^-13, g5 = g6 = -4608, g9 = 1024. The sum
  t0 = s0 + s1 with s1 = 1024 + 5 x 2^-13 aligns s1 by 3 places with only its last bit in the sticky
  position, which rounds up. The mutant rounds to even and drho falls from 2^-10 to 0.

The copy of ``lbm_fadd``, which matches ``lbm_fp`` on 300,000 random pairs without the mutants, gives the
outputs that each cell changes (15 and 14 of 19). The cells are placed in every row of the
saturation case, and a fluid row is added at z = 0, y = 0, since the partition's draw instruments
``u_part0`` alone. The corner row adds the fewest loaded and read words. ``gen_cases.py saturation
--reference 3 --check`` collides every cell through ``lbm_fp`` and matches the committed files.

Held markers
------------

In the links run the north-east tile sends nothing until the centre has sent all its traffic. With faces
N and E in link mode, every partition holds that tile in its marker set, so every PART_STATUS must read
busy until it is released. The run waited 2,000 cycles before its CTRL check. It now waits 1,000 cycles,
reads the eight status words and then CTRL, so the run is no longer than before.

Mutants that change nothing at the ports
----------------------------------------

- 93, ``merge_reset_n`` stuck at 1. The merge buffer keeps its entries through a core reset. Full entries
  are written at once, and partial entries below the high-water mark wait for a read or for pressure. Each
  is a write of the step that the reset cut short, which the interface note leaves inconsistent, or a word
  of a LOAD taken before the reset, which it does not discard. A LOAD after the reset merges into such an entry and fills all
  four lanes, so a reloaded image is exact. From the all-ones start of the mutants check the entries hold
  array 31, which has no SRAM, and drain in the first cycles. Case tried: the closed_box step cut by
  ``rst_core_n`` after 5,000, 15,000 and 25,000 cycles, the image loaded again and the step run again.
  All 2,560 words match the model with and without the mutant.
- 105, ``run`` stuck at 1 in the gate enable of lane register 20. The register is also written while the
  lane stands. ``run`` falls only at a slot boundary with no other cell in flight, and the pipeline clock
  stops with it, so the value written during the stop is the one that the register takes in the restart
  cycle anyway. The only read that sees it early is made in the restart cycle by an operation of the held
  phase, which belongs to an empty slot or is the new cell's first cycle, which reads populations only.
  All ten runs pass with it in the draw.
- 107, ``fill_start`` inverted for ``halo_outside``. The register loads the E and W link modes in every
  cycle but a window start, instead of only at one. The face changes only at ``seq_start``, and the first
  window start follows one cycle later, so the mutant holds the previous step's face for two cycles while
  the window is fetched. Lookups begin only once the window is ready, and from then on both hold the same
  value. The links run changes FACE from 0 to 0xF at its first step and passes with the mutant.
- 11, ``group_waits`` stuck at 1 in the hold term of ``turn_group`` (output 10, link E, responses). The turn
  bit then holds until the group register holds a response for link E, and not until then or until no
  partition waits. The bit is set only when a partition offers such a response, which stays in its switch
  input until the group register takes it, and the register holds it for output 10 in the next cycle. No
  cycle has the bit set with no partition waiting and none held, so the two terms never differ. All ten
  runs of the draw pass with it.
- 92, the value after ``if (grant[o][i])`` inverted at output 12 (the bridge). The inverted term is the OR
  of the grants from ports 0 to 11, which is constant 0 there, so ``direct_grant`` is always 1. The output
  register then sends an empty RD header on VC 0 in every idle cycle, which the bridge drops and credits
  back, and ``direct_turn[12]`` never sets. The bridge takes a read-like request only when no assembly is
  active, so a REGRD response from the sequencer never meets a partition's READ response at output 12, and
  the turn has no case to act on. All ten runs of the draw pass with it.
- 109, ``local_wr_valid`` stuck at 0 in ``pick_served`` of ``u_part5``. A served write always goes ahead of
  a walker write in the same cycle. Within a step every slot is written by one cell, so the two carry
  different lanes and merge the same in either order, and a LOAD during a run is order free. Served writes
  come at most every other cycle, so the walker is not starved. The workload takes 62,059 core cycles with
  and without the mutant.

Partition draw again
--------------------

The partition's draw was run again with the new bench (``signoff run signoff/lbm_part.toml --only mutants
-j 3``, 2,484 s). It passes with 30 of 30 in all (28 caught, 2 hung) and 16 of 20 in control (11 caught,
5 hung). 6 and 29 are caught by ``noc_regs``. 93, 105 and 107 survive as above, and 98 is new::

    note: survivor 98 (control): rtl/lbm_merge_buf.sv:217: u_merge.gen_entry[7].gen_lane[0].u_gate.enable inverted

Mutant 98 loads lane 0 of merge entry 7 in every cycle but the one that writes it, so a write that lands
there loses that lane. Entry 7 is taken only while the other seven entries are pending, which no run sets
up on purpose. The earlier draw caught it in ``links`` with seed 1, where one word of partition 1 came out
wrong after step 2. The status reads move that run's timing. Seed 1 now passes it, whether the reads come
before the CTRL check or after its full wait, and seed 2 catches it. The links run now fills partition 0's
merge buffer on purpose (below). The tile's draw was not run again (about 100 minutes at ``-j 3``), so 12
is confirmed only by its single run above.

Run times
---------

Seed 1, the bench before (d7e28a3) and after, run side by side on a shared machine (load 9 to 15), so the
wall times vary by a few seconds from one pair to the next:

.. list-table::
   :header-rows: 1

   * - run
     - before: core cycles, wall
     - after: core cycles, wall
   * - ``noc_regs``
     - 60,112, 29.6 and 31.1 s
     - 61,989, 27.5 and 33.0 s
   * - ``links``
     - 121,247, 57.0 s
     - 119,703, 59.4 s (51.7 and 58.3 s in the two plain bench runs)

The plain bench passes at both levels (``signoff run signoff/lbm_tile.toml --only bench`` and the same for
``lbm_part.toml``: 14 of 14 and 13 of 13 items, 253 s and 283 s of simulation in all). ``links`` and
``noc_regs`` also pass on seeds 2 and 3.

Merge buffer fill
-----------------

Entry 7 is given to a write only while entries 0 to 6 are pending. The port cannot get there alone. A
served write is taken in one cycle and lands in the next, and the port refills its two-flit buffer over
the switch's credit loop, so a partition takes at most two served writes in six cycles. A partial entry
costs its SRAM two cycles (the read and the merged write), so the evictions of a single SRAM keep up. We
first sent 32 partial writes from all four peers to SRAM 0 of an idle partition 0 at the end of
``link_reset``, and at most 6 entries were pending. The walker writes back a group in bursts of one write
every other cycle, and these land between the served writes, so the buffer fills where a burst of the
port meets one of the walker's. In the unchanged ``links`` run, seed 1, at most 7 entries are pending and
entry 7 is never used.

The odd step of ``links`` now carries the fill. From 25,000 cycles after its start, while partition 0
writes back its fluid layers 4 to 7, the four peers send single-lane writes to the 96 words of arrays 1
and 2 in layers 0 to 2 of partition 0. These words share SRAM 0, and no step traffic touches them (the
bench checks them against its plan of step words). Each word gets every lane once, so every write shows
in the twelve READs that follow. The round of 384 writes and 12 READs is made three times with new data.
The READs go out while the step runs, and the run fails unless all three rounds are done when the
partitions are read busy for the held markers. The data is a fixed hash of the write, so no random
number is drawn for it and the first step runs exactly as before.

A monitor on ``u_merge`` of ``u_part0``, in a scratch copy of the bench that is not committed because the
bench may not reach inside the tile, counted the writes that land in entry 7 of the unmutated RTL:

.. list-table::
   :header-rows: 1

   * - seed
     - writes into entry 7 (lane 0 among them)
     - served, walker
     - first and last, core cycle
   * - 1
     - 23 (6)
     - 10, 13
     - 71,161 and 77,240
   * - 2
     - 20 (12)
     - 7, 13
     - 71,153 and 77,422
   * - 3
     - 21 (9)
     - 12, 9
     - 70,852 and 77,132

Every one lands after the fill has begun (seed 1: the odd step starts at cycle 45,918, so the fill starts
at 70,918). Mutant 98 was then run on a single-mutant build of the rerun draw's ``mutated.v``
(``+verilator+rand+reset+1`` and ``+signoff_mutant=98``, as the mutants check runs it):

.. list-table::
   :header-rows: 1

   * - seed
     - bench before
     - bench after
   * - 1
     - passes (119,595 core cycles)
     - fails: 2 fill words (rounds 0 and 2) and 6 of 3,200 step words of partition 0
   * - 2
     - fails (above), not run again
     - fails: 4 fill words (rounds 0, 1 and 2) and 4 step words
   * - 3
     - fails: 1 word of partition 1
     - fails: 5 step words of partition 0

The step words that fail are written back by partition 0's walker during the fill, which lands them in
entry 7 too. Mutants 8, 91 and 95 are the draw's other catches in ``links``. 8 fails about 8,000 cycles
into the odd step and 91 and 95 in the even step, all before the fill begins, and the run is unchanged up to
that point. 8 and 91 were run again on the new bench and fail with the same first errors at the same
times as in the draw (53,857,000 ps and 217,068,000 ps). 95 hangs in the even step and was not run
again.

Run times of ``links`` on the plain RTL bench, the bench before (ea4fef2) and after, on a shared machine
whose load moves the wall times by several seconds:

.. list-table::
   :header-rows: 1

   * - seed
     - before: core cycles, wall
     - after: core cycles, wall
   * - 1
     - 119,703, 61.1 s
     - 121,083, 53.2 s
   * - 2
     - 119,817, 47.8 s
     - 120,453, 50.6 s
   * - 3
     - 119,997, 50.5 s
     - 119,947, 53.0 s

The fill stalls partition 0's walker while the buffer is full, which lengthens the odd step by up to
1,380 cycles (seed 1), about 1% of the run. The READs end within the step and add no readout time.

The plain bench passes at both levels (``signoff run signoff/lbm_tile.toml --only bench -j 2`` and the same
for ``lbm_part.toml``: 14 of 14 and 13 of 13 items, 293 s and 272 s of simulation in all). The
partition's draw was not run again (about 40 minutes at ``-j 3``), nor the tile's.

Survivors 93, 105 and 107 of route 7's draw
-------------------------------------------

The reasons given above for 93, 105 and 107 rested on the cases tried, and are replaced by this section. We
took the three up again on the draw of route 7's whole run (``runs/lbm_part_signoff_8.txt``), whose inputs
are those of 20b58c0. 105 and 107 are proved to change no output. 93 does change a reading, and a new case
catches it.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
     - where
   * - 93
     - ``merge_reset_n`` stuck at 1
     - caught, ``noc_core_reset`` fails
     - ``tb/lbm_tb_merge_reset.sv``
   * - 105
     - ``run`` stuck at 1 in the gate enable of lane register 20
     - proved, the enable never differs
     - ``tests/formal/lane_register20.sby``
   * - 107
     - ``fill_start`` inverted for ``halo_outside``
     - proved, no lookup that the walker uses differs
     - ``tests/formal/resolver_halo.sby``

Merge buffer through a core reset (93)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant the merge buffer keeps its entries, its eviction pipeline and its pressure flag through
``rst_core_n``, while the SRAM arbiter beside it is reset. Two things follow. An entry still pending at the
end of the reset is written afterwards, which the bench cannot tell from a write that reached its SRAM
before the reset. And the buffer goes on evicting under pressure while the arbiter is in reset. The arbiter
holds its macro enables and read selects clear, so an eviction granted in the last three cycles of the reset
gets no read data, and its merged write reaches the SRAM after the release with zeros in every lane that
the entry does not carry. That word holds neither its old value nor a written one. The interface note keeps
the SRAM contents through ``rst_core_n`` and lets the reset cut off a write on its way (``noc_core_reset``
checks a LOAD cut that way), so the bench can require every lane to be old or written.

Pressure evicts only while the buffer holds four entries or more, so the buffer must be close to full when
the reset comes, and the eviction must fall in a three-cycle window. The case makes that state often:

- Every partition runs an odd step with fluid cells in layers 0 to 3 and no-slip walls elsewhere, so the
  walkers write back partial words in bursts.
- From 600 cycles into the step, the four peers send 1,024 single-lane writes to eight words of layer 6 in
  arrays 1 and 2 of every partition. These share SRAM 0 with the step's words of directions 1 and 2, and no
  step traffic reaches them.
- ``rst_core_n`` is pulsed at its minimum length 100 + 53r cycles after the first write of round r (r = 0
  to 9), and the 128 words are read back after each round.

The step is cut short in every round, so its own words are not checked. The tile bench already has its
twelve runs, so the case runs at the end of ``noc_core_reset``. The mutant was run on single-mutant builds as
the mutants check makes them (the draw's ``mutated.v`` in place of the partition, ``+verilator+seed+1
+verilator+rand+reset+1 +signoff_mutant=93``, and 150 for none), every partition carrying it as in the
draw:

.. list-table::
   :header-rows: 1

   * - exchange
     - with mutant 93
     - without
   * - crossbar (20b58c0), the case alone
     - fails in 7 of 10 rounds, 27 lanes
     - passes, 26,939 core cycles, 12.7 s
   * - four stops (work tree at 12:10 UTC), ``noc_core_reset``
     - fails in 5 of 10 rounds, 33 lanes
     - passes, 35,191 core cycles, 16.4 s

::

    BENCH ERROR at 16398000 ps: merge reset round 1: partition 3 array 2 word 100 lane 0 holds 0000, not a value it had or was sent

On the plain bench (``tests/bench/run.sh noc_core_reset`` on the work tree at 12:05 UTC, before the
free-slip case below) the run passes in 11.5 s.

Lane register 20 (105)
~~~~~~~~~~~~~~~~~~~~~~

The mutant opens the clock gate of lane register 20 on ``write`` instead of ``run && write``. The two differ
only in a cycle in which the lane stands on a control row that writes register 20. The lane stands only in
the first cycle of a slot (phases 0 and 60 at II 60), and neither row writes a register, so the gate opens
in the same cycles. ``tests/formal/lane_register20.sby`` proves it on ``lbm_lane`` with ``FMA_UNITS = 2``,
every input free:

- ``reset``: from any start state with ``rst_n`` low in the first cycle, ``run || !write`` holds in every
  later cycle.
- ``ones``: from the all-ones start of the mutants check (``+verilator+rand+reset+1``), it holds in every
  cycle, whatever ``rst_n`` does.
- ``cover``: a cycle with both high is reached after the reset (step 9), so the property is not vacuous.

The only assumption is the reset in the first cycle of ``reset``, which the interface note gives ("Both
resets together return the whole tile to its reset state from any start state") and which the bench applies
from time 0. In that first cycle the mutant may load register 20 once more, which leaves it holding another
unreset value, as it may hold any at power-up.

Halo flags (107)
~~~~~~~~~~~~~~~~

The mutant loads ``halo_outside`` in every cycle but a window start, instead of only at one. The register
feeds only the lookup stages of the resolver (``r1_w``, ``r1_v`` and ``r1_u``, then ``word_mask``,
``redirect``, ``zero`` and ``slip_qual``), which are loaded in every cycle. The walker uses their outputs only
in ``WB_ISSUE`` (``wr_load``, ``wb_done``, the state change and, through ``lane_issue``, ``slip_issue``), and a
value used in an issue cycle was looked up two cycles before, in ``WB_LOOK``, ``WB_CLASSIFY`` or
``WB_ISSUE``. The lane that the walker names is taken into ``slip_issue_axis`` in every cycle, but that
register is used only with ``slip_issue``, and the axis bits behind it come from the flags and not from
``halo_outside``.
``tests/formal/resolver_halo.sby`` keeps a register loaded as the mutant loads it beside the RTL's
``halo_outside`` and proves on ``lbm_addr_gen``, every input free:

- ``reset``: from any start state with ``rst_n`` low in the first cycle, the two are equal in every later
  cycle in one of those three states.
- ``ones``: the same in every cycle from the all-ones start, whatever ``rst_n`` does.
- ``cover``: ``wr_load`` is reached after the reset (step 44).

Every value that the walker takes from a lookup is therefore the same. The stage registers that differ are
overwritten within two cycles, so no other register and no output of the partition changes. The reset
assumption is the one of 105.

``tests/formal/run.sh build/formal`` gives 6 passed, 0 failed, in 82 s. Each property was seen to
fail on a bad variant, which is not committed: ``run || phase != 0`` fails one cycle after the reset, and
the halo equality required in every cycle fails there too, since the RTL's register has no reset.

Partition draw on the four-stop exchange
----------------------------------------

The partition's draw was run again with the merge reset case in the bench, on the work tree of 12:10 UTC,
whose partition RTL is that of route 7 and whose exchange is the chain of four stops (``signoff run
signoff/lbm_part.toml --only lock,design,bench,mutants -j 4 --out build/signoff/lbm_part.mutants``, 2,418 s). The
bench passes 13 of 13 items (356 s of runs), and the draw passes:

.. list-table::
   :header-rows: 1

   * - draw
     - route 7's whole run
     - again
   * - all modules
     - 30 of 30 (29 caught, 1 hung)
     - 30 of 30 (29 caught, 1 hung)
   * - control
     - 17 of 20 (15 caught, 2 hung), survivors 93, 105, 107
     - 18 of 20 (14 caught, 4 hung), survivors 105, 107
   * - mutants check
     - 2,864 s
     - 2,416 s

::

    note: survivor 105 (control): rtl/lbm_lane.sv:613: u_lane.run stuck at 1 in 'run && write', in the logic of u_lane.g_register[20].g_used.u_gate.enable
    note: survivor 107 (control): rtl/lbm_resolver.sv:121: u_addr_gen.u_resolver.fill_start inverted as the condition of 'if (fill_start) begin', in the logic of u_addr_gen.u_resolver.halo_outside

93 fails ``noc_core_reset`` with the error shown above, in round 1. The two survivors are the proved ones.
The merge reset case fills entry 7 too, so 98 now fails there as well (round 5, lane 0 of a layer-6 word of
partition 0 holds 7bff). 90 and 104, caught by ``noc_regs`` before, now hang in ``closed_box``, which the
check takes as caught.

Tile draw on the four-stop exchange
-----------------------------------

The tile's draw was run on the RTL of the chain of stops before its class R depth and link changes, the four-stop exchange in its form after the
switch's step F, with the merge reset case in the bench (``signoff run signoff/lbm_tile.toml --only
lock,design,bench,mutants -j 4 --out build/signoff/lbm_tile.mutants``, 4,781 s). A first start at 12:55, on the
switch of step D, was stopped after 33 mutants when step F came in. The bench passes 16 of 16 items (446 s
of runs), and the draw passes:

.. list-table::
   :header-rows: 1

   * - draw
     - tile route 7's whole run (crossbar)
     - again (four stops)
   * - all modules
     - 29 of 30 (25 caught, 4 hung), survivor 11
     - 29 of 30 (25 caught, 4 hung), survivor 32
   * - control
     - 18 of 20 (16 caught, 2 hung), survivors 92, 109
     - 19 of 20 (15 caught, 4 hung), survivor 109
   * - mutants check
     - 5,025 s
     - 4,779 s

The check proved 5 (``mask[i] | pick[i]`` inverted in a stop's round robin) and 23 (the reset of a
synchronizer in the bridge's inbound FIFO) equivalent, and set 11 aside by its rule (bit 46 of a constant
in the write data of the bridge's outbound FIFO), so each was redrawn. 11 and 92 of the
crossbar's draw are gone with the crossbar.

::

    note: survivor 32 (all): rtl/lbm_resolver.sv:224: bit 3 of 'w_near[1] & {5{sel_shift[1]}}' stuck at 0, in the logic of u_part0.u_addr_gen.u_resolver.g_lane[3].w_cell (Yosys's $and, pin Y, bit 3 of 5)
    note: survivor 109 (control): rtl/lbm_merge_buf.sv:98: u_part5.u_merge.local_wr_valid stuck at 0 in '~local_wr_valid', in the logic of u_part5.u_merge.pick_served

Free-slip axis of lane 3 (32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant reads the normal axis of the cell w as x instead of z for lane 3 of ``u_part0`` in every
direction with c_x = 0. Axis z then selects the wrong v and u cells, so such a result never qualifies for
free slip, and the status word's hit count and last normal axis change. The walls case counts 155 hits in
partition 0, which the status word stops at 63, and its last hit has axis x, so neither field showed the
lost hits. The new
case (``test_slip_axis``, in the same file and run as the merge reset case) puts a row of six fluid cells
at x = 3, y = 1 to 6, z = 3 of partition 0 between a free-slip floor and ceiling, with no-slip walls
elsewhere, and runs one step. Directions 5 and 6 qualify from all six cells and 15 to 18 where the cell
beside it in y is fluid, so PART_STATUS 0 must read 32 hits with axis z:

.. list-table::
   :header-rows: 1

   * - tile draw's ``mutated.v``, bench of 13:44 with the case
     - PART_STATUS 0 [15:0]
     - ``noc_core_reset``
   * - without a mutant (150)
     - a060 (32 hits, axis 2)
     - passes, 69,341 core cycles, 43.6 s
   * - mutant 32
     - 0060 (0 hits, axis 0)
     - fails

The count of 32 was worked out from the rule of the specification before the run, and the RTL gives the
same. The step of this case takes about 34,000 cycles, most of it in the wall groups.

Served writes first (109)
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant makes the merge buffer of ``u_part5`` take a served write before a walker write whenever both
come in one cycle, where the RTL takes them in turn. It changes only the order of those two writes and the
cycles in which the walker's writes are taken. Within a step every slot is written by one cell, so the two
never carry the same lane of one word, and a LOAD against the step's own writes is order free in the
interface note. Served writes reach the port at most two in three cycles and end with the traffic that
sends them, so the walker's writes are delayed but never held for good, and no run hangs. No reading that the interface note fixes can differ, so no test can catch it, and since the
timing of the partition's outputs does change, no proof that it changes no output exists either. It stays
listed as a survivor.

Tile draw on the link shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw ran again on 2cb3e8c (segment buffers of one flit per VC, per-stop shares of the links' inputs)
with the bench of fd5658d, which carries ``test_slip_axis`` (``signoff run signoff/lbm_tile.toml --only
lock,design,bench,mutants -j 8 --out build/signoff/lbm_tile.mutants_shares``). The bench passes 16 of 16
items (296 s of runs), and the draw passes:

.. list-table::
   :header-rows: 1

   * - draw
     - result
   * - all modules
     - 30 of 30 (26 caught, 4 hung); 5 and 23 proved equivalent and 11 set aside, as before, and redrawn
   * - control
     - 19 of 20 (17 caught, 2 hung), survivor 108
   * - mutants check
     - 2,410 s

Survivor 108 is the served-writes-first mutant of ``u_part5`` that the earlier draws numbered 109 (above).
Survivor 32 of the earlier draw did not come up in this one, so this draw does not show the free-slip case
catching it. It is caught on the single-mutant builds (above).

::

    note: survivor 108 (control): rtl/lbm_merge_buf.sv:98: u_part5.u_merge.local_wr_valid stuck at 0 in '~local_wr_valid', in the logic of u_part5.u_merge.pick_served

Open
~~~~

- The RTL changes between 13:44 and 2cb3e8c had no draw of their own.
- ``test_slip_axis`` was run on the single-mutant builds of the tile's draw (the RTL of 13:44) and on the
  plain bench of the work tree at 15:25 UTC (``tests/bench/run.sh noc_core_reset``, passes, PART_STATUS 0
  reads a000, 69,322 core cycles, 16.3 s). The tile's draw on the link shares ran with it, the partition's has not.

The tile on the present RTL
---------------------------

The tile's draw was made again on the RTL and bench of bc325e0 (the link rate and the three mends of
e0bd00e, the sequencer's read port of bd740b4), with ``signoff run signoff/lbm_tile.toml --only
lock,design,bench,coverage,mutants -j 6``. The bench passed 16 of 16 items (487 s of runs), coverage 99.27%
of lines (2,430 of 2,448) and 98.34% of branches (1,007 of 1,024), and the draw passed:

.. list-table::
   :header-rows: 1

   * - draw
     - result
   * - all modules
     - 30 of 30 (28 caught, 2 hung); 5 and 23 proved equivalent, 11 set aside and redrawn
   * - control
     - 20 of 20 (15 caught, 5 hung), no survivor
   * - mutants check
     - 3,602 s

The served-writes-first mutant of ``u_part5`` (survivor 108 of the draw above) was not drawn this time, so
this draw does not show it caught.

Partition unit bench: the port's idle flag
------------------------------------------

A one-operator fault in the partition port's idle flag (``rtl/lbm_part_port.sv``, the ``&`` after
``~walker_held`` turned into ``|``) passed every test that CI ran. It lets the partition finish while its
second marker still waits at the port for a request credit: ``seq_done`` rises with one of the step's two
markers sent, against the step barrier of the specification (a partition finishes once its requests and
markers have left on its switch port).

The partition's unit bench (``tests/unit/part/run.sh``, ``lbm_part`` with ``FMA_UNITS = 1`` at its own
ports, the bench playing the switch, the sequencer and the z neighbours) now:

- gives the partition the one request credit of the switch input that it feeds (one flit per virtual
  channel), and fails when more than one flit per channel is in flight;
- holds the credit of each step's first marker for 200 cycles, so that the second marker waits at the
  port while the merge buffer drains, and fails if it did not wait;
- fails when ``seq_done`` rises with fewer than the step's two markers sent, or when a read, write or
  marker leaves while ``seq_done`` is high;
- runs on the open-faced case ``tests/cases/z_latency`` and refuses a case with a linked face or a
  periodic wrap, since it plays open faces only.

``make ci`` now runs it (``make unit-part``). The tile bench, which the sign-off's bench and mutant draw
use at both levels, has no such check and was not run on the fault: by reasoning, in the tile the early
``seq_done`` shows only in the partition's busy bit while its marker waits, since the sequencer waits for
all eight partitions and the marker's receiver cannot finish without it. A draw that picked this fault
could therefore leave it as a survivor there. Runs of ``tests/unit/part/run.sh`` on 5d24718 with this bench,
in clones of their own:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - as committed
     - PASS: even step 41,415 cycles and odd step 41,478, the second marker sent 203 cycles after the
       first and ``seq_done`` 2 cycles after it, 0 mismatches; the corrupted expectation is caught
   * - idle flag mutated
     - BENCH FAIL, 8 errors: ``seq_done rose with 1 of the step's 2 markers sent`` (odd step, cycle
       135,210) and ``flit of type 2 sent while seq_done is high`` (a marker, in both steps)
   * - as committed, ``PART_CASE=tests/cases/workload``
     - FAIL: ``tests/cases/workload is not a case with open faces``

Before this change the bench ran on ``tests/cases/workload``, whose faces have been linked with a periodic
wrap since d88ed35, and its odd step failed on the present RTL (2,072 mismatches). The same bench passed on
e0bd00e, whose workload case still had open faces, and on the present RTL with ``+case=tests/cases/z_latency``.
The mutated flag passed that earlier bench on the open-faced case too: the partition's credit came back
within three cycles of each flit, and, by reasoning rather than a probe, the finish condition (merge buffer
empty, the neighbours' markers in) did not meet a waiting marker within that time.

The other unit benches were run once on the present RTL (``make unit-tests``'s scripts, one at a time): the
FP units, the lane (both FMA counts) and the top units pass. The walker's bench passes 1 of 18 runs: it
leaves the walker's ``merge_empty`` input, added in e0bd00e, unconnected, so no step finishes. It passed 18 of
18 on 2cb3e8c. That bench is not in CI, and the miss is listed in ``signoff/pending`` (unit_walker_bench).
