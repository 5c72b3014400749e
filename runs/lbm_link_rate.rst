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
``step_rate_3``, the workload run from random starts 1 to 3. The odd step takes at most 41,238 cycles
from start 1 and 41,926 from start 2, over the limit, while the default start gives 40,642 (the last
step's length is an upper bound, since its end is seen only through a NoC read of CTRL). These runs read
PART_STATUS and STEP_COUNT over the NoC during the step, and those reads cross the stops beside the link
traffic: a copy of the bench without them took 38,680 to 39,422 cycles for the odd step. The miss is
listed in ``signoff/pending`` (``step_rate_linked``). The sign-off bench's workload run checks the
average of the two steps, since a failing run there also stops coverage, gate-level runs and mutants.

Probes on a copy of the bench with the same wiring, on the workload image of the open-face case, one step
a run: an odd step took 54,569 cycles with one message per VC, 43,404 with two messages and 4 reads,
40,445 with two messages and 8 reads, 40,895 with three messages and 8 reads, 40,649 with two messages
and 16 reads, and 40,927 with three messages and 16 reads. Past two messages and 8 reads the link no
longer sets the rate. The lanes of p5 and p6 then stall about 22% of a busy step, waiting for responses
through the stops.

Cost
----

Each link grows from 1,075 to 1,363 flops and from about 562 to about 745 um2, and the top from
33,387 cells (5,181.5 um2) to 39,028 (5,940 um2) in synthesis (``runs/lbm_tile_area.rst``). The tile's
floorplan was not placed again with the larger top.

Not run
-------

- The Murphi model of the exchange keeps one message per receive buffer in its main runs. The run
  ``ex_two_messages`` checks the main traffic with two (``doc/protocol_models.rst``).
- No run measures a step with walls and linked faces together.
