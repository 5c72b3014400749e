Face link rate with linked faces
================================

The workload run measured the throughput with every face open, so no link carried a flit. An odd step with
faces E and W in link mode took about 101 cycles a cell against the 80 of the requirements.

Cause
-----

A face link received one message per virtual channel, and a message left only with two credits. A
popped message returns its credits in the next two cycles, so the credit round trip was 6 cycles and a
virtual channel carried one message every 6 cycles. An odd step puts 7,698 request messages on an x face
each way (reads of populations and flag words, writes and markers, specification, Segment load), which
at that rate need 46,188 cycles, more than the 40,960 of a step. The specification's earlier estimate of
960 flits a partition left out the walker's reads of flag words across the face.

Fix
---

- The receive buffer holds two messages per virtual channel, and a receiver returns 4 initial credits.
  A virtual channel then carries two messages every 6 cycles, and the requests of an odd step need 56% of
  the step at that rate.
- A side keeps 8 reads outstanding over its link and 8 received reads waiting for their partition, in
  place of 4. A read over the link returns in about 30 cycles.

Runs
----

The figures are the workload run of the tile testbench (``tests/bench/run.sh workload``): the tile's link
E wired to its own link W and N to S, FACE = 0xF, an even and an odd step of an all-fluid lattice that is
periodic in x and y, checked against the reference model. In the first three rows the step boundary was
read from STEP_COUNT over the NoC, to within about 75 cycles. The committed bench finds it from the faces'
markers and first requests, exact but for the end of the last step, which is an upper bound.

.. list-table::
   :header-rows: 1

   * - RTL
     - even step (cycles a cell)
     - odd step (cycles a cell)
     - FIGURE cycles_per_cell
   * - one message per VC, 4 reads (3479855)
     - 62.38
     - 107.28
     - 84.83, fails the 80-cycle check
   * - two messages per VC, 4 reads
     - 61.95
     - 84.73
     - 73.34
   * - two messages per VC, 8 reads (this change)
     - 61.78; 61.71 in the committed bench
     - 79.32; at most 79.38 in the committed bench
     - 70.55 (71.12 from sign-off's random start)
   * - the same with ``FMA_UNITS`` = 1 (``BENCH_FMA_UNITS=1``, outside sign-off)
     - 81.77
     - 86.65
     - 84.21

Each step is checked against 512 x 80 = 40,960 cycles by ``tests/bench/run.sh step_rate_1`` to
``step_rate_3``, the workload run from random starts 1 to 3. With these link buffers the odd step took up to
41,926 cycles, over the limit, until register reads left the switch (Status reads during a run, below).
The last step's length is an upper bound, since its end is seen only through a NoC read of CTRL. The
sign-off bench's workload run checks the average of the two steps, since a failing run there also stops
coverage, gate-level runs and mutants.

Probes on a copy of the bench with the same wiring, on the workload image of the open-face case, one step
a run: an odd step took 54,569 cycles with one message per VC, 43,404 with two messages and 4 reads,
40,445 with two messages and 8 reads, 40,895 with three messages and 8 reads, 40,649 with two messages
and 16 reads, and 40,927 with three messages and 16 reads. Past two messages and 8 reads the link no
longer sets the rate. The lanes of p5 and p6 then stall about 22% of a busy step, waiting for responses
through the stops.

Status reads during a run
-------------------------

The workload run reads PART_STATUS of p1, p2, p5 and p6 in turn over the NoC while the steps run, and
STEP_COUNT after each sample until the second step starts. That is one register read every 29 cycles,
2,500 in the run. Each read went from the bridge at stop 0 to the sequencer at stop 3 as a REGRD on virtual
channel 0 and came back as a RESP on channel 1, so it put one flit on every segment in each direction,
the busiest segment between stops 1 and 2 included. At every stop the read's flit took its turn in the
round robin like any exchange flit. In about half of the hops it was granted an output that an exchange
flit was offering for in the same cycle (1,300 of the 2,500 reads at stop 0's up output, 1,250 at stop 3's
down output). In the odd step from the default start the remote reads of p5 and p6 then returned 1.2 to
1.9 cycles later on average (16.9 against 15.0 cycles port to port for p5), and their lanes stalled in
22.3% and 24.3% of their busy cycles against 19.2% and 21.9% without the reads.

We ruled out the other candidates with the same probes. The down buffer into stop 0, which carries every
response to the bridge, waited 2,129 cycles in the run with the reads and 2,076 without, because the
bridge returns each credit in the next cycle and never holds a flit. A flit of a read waited under one
cycle a hop on average, so none held a stop's output or a segment buffer beyond its own passage. The
polling rate matters only through the count of flits: with 100 cycles between reads the odd step from start 1 took 38,942 cycles.

The probes and the variants below were built on a copy of the RTL and bench in a scratch folder, with the
committed RTL for the first row. All figures are the odd step in cycles.

.. list-table::
   :header-rows: 1

   * - Variant
     - default start
     - start 1
     - starts 2 and 3
     - start 4
   * - committed RTL and bench
     - 40,642
     - 41,238
     - 41,926
     - 40,965
   * - bench copy without the status and STEP_COUNT reads
     - 39,422
     - 38,680
     - 39,404
     - 39,205
   * - bridge and sequencer flits granted only when no other input of their stop asks for the output
     - 41,208
     - 40,322
     - 40,102
     - 39,942
   * - register flits carried beside the switch by a 4-cycle delay line
     - 38,780
     - 39,461
     - 38,781
     - 39,019
   * - register reads over the bridge's read port (this change)
     - 38,797
     - 38,796
     - 39,432
     - 39,433

A lower priority for the bridge's and the sequencer's flits at their own stops leaves the flit in a
one-entry segment buffer on the way, where it holds back the flits behind it, and it misses the limit
from the default start. Giving it the lowest priority at every stop as well took 40,624 cycles from start 1.

The change takes register reads off the switch. The bridge sends a REG_RD to the sequencer over a
registered read port of its own (``reg_rd_valid``, ``reg_rd_address``), and the value returns on
``reg_rd_data_valid`` and ``reg_rd_data`` two cycles later. Register writes and their acknowledgements
still go through the switch, so a run command still follows the LOADs before it. A read waits until every
earlier write is acknowledged, and a later write reaches the sequencer at least 4 cycles after the read
is sampled (``doc/interface.rst``, Configuration path). The REGRD flit type is no longer used. The read
port is 42 wires between the bridge in the west arm and the sequencer in the east arm, across the spine
at the channel.

After the change ``tests/bench/run.sh`` passes all 16 of its runs, with the steps below, and every bench of
``tests/unit/top/run.sh`` passes. The four-state check's deliberate failure had not been inserted since the
link's ``credit_due`` became a 3-bit count, because its edit looked for a 2-bit reset. The edit now takes
any width, and the check rejects the broken link again (``tests/fourstate/run.sh``).

.. list-table::
   :header-rows: 1

   * - start
     - even step, before and after
     - odd step, before and after
     - lanes of p5 and p6 stalled over the run, before and after
   * - default
     - 31,598 and 31,618
     - 40,642 and 38,797
     - 13.6% and 14.9%, 12.7% and 12.6%
   * - 1
     - 31,590 and 31,618
     - 41,238 and 38,796
     - 13.1% and 15.6%, 12.7% and 12.6%
   * - 2 and 3
     - 31,630 and 31,593
     - 41,926 and 39,432
     - 13.7% and 16.3%, 13.4% and 13.4%

Cost
----

Each link grows from 1,075 to 1,363 flops and from about 562 to about 745 um2, and the top from
33,387 cells (5,181.5 um2) to 39,028 (5,940 um2) in synthesis (``runs/lbm_tile_area.rst``). The tile's
floorplan was not placed again with the larger top.

The read port takes the top from 39,028 to 39,381 cells and from 10,666 to 10,716 flops in synthesis
(``make build/lbm_tile/synth.v`` into a folder of its own), with the bridge at 1,788 cells (1,636 before)
and the sequencer at 1,601 (1,516).

Not run
-------

- The Murphi model of the exchange keeps one message per receive buffer in its main runs. The run
  ``ex_two_messages`` checks the main traffic with two (``doc/protocol_models.rst``).
- No run measures a step with walls and linked faces together.
- The top was not placed or routed with the read port, whose 42 wires cross the spine at the channel. A
  trial on the tops of bb8cc1a (without the port) and 6f932ed (with it), with views of route 9's round 7,
  stopped in the placement script for both before global placement::

      Error: tile_place.tcl, 186 spine_south has no room for u_switch/u_stop1 (576.8 um2, 193704 + 80755 of 250020) at 80% fill

  The larger links of e0bd00e no longer leave the spine's south stretch room for stop 1 at the script's
  fill, so the committed tile flow has not placed any top since that change.
- Sign-off was not run on the changed RTL.
