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
