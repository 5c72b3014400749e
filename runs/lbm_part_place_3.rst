lbm_part: placement after the partition's timing changes
=======================================================

Place 2 missed setup by 208 ps at SS. Its failing endpoints were in the walker (352), the merge buffer
(176), the SRAM inputs (99), the lane (43) and the port (6), and the worst path ran from the port's served
read address through the merge buffer's address compare, the SRAM arbiter and the port into the walker's
next address, in 25 levels. The walker's ``rd_ready`` and ``wr_ready`` came combinationally through the
hazard compare and arbitration.

We cut that path in the RTL (6755e5b). The SRAM inputs and write data are registered at the arbiter, the
walker's requests pass through registered buffers, and the arbiter grants an SRAM slot without looking at
the hazard result: a granted read that matches a merge entry is cancelled in the same cycle and retried,
so the hazard check still decides in the cycle of issue. The partition index and the expected marker
count are registered. The lane had its own round (617c2f4): a six-stage FMA and a faster conversion to
binary16.

The run was ``make part-place BUILD=build/ptime NUM_CORES=4 PLACE_THREADS=4`` on the working tree that
became 6755e5b, before the synthesis hook of 3b85e38. Timing is at SS in ``func`` with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - place 2
     - place 3
   * - WNS / TNS
     - -208.1 ps / -61.6 ns
     - +14.9 ps / 0
   * - worst hold, ideal clock
     - -5.1 ps
     - +21.7 ps
   * - cells placed
     - 53,637
     - 57,049
   * - utilization
     - 55.80%
     - 55.43%

The worst remaining path runs from the ``rst_n`` input into the lane's control registers. The extra cycle
at the SRAM inputs makes an uncontended remote read 11 cycles, the whole budget, and a straddling read 12
(``signoff/pending``). The port grew from about 1,640 to 2,800 synthesized cells. The clock tree, hold at
FF and routing were not run, and place 3 has not been repeated with the synthesis hook of 3b85e38.
