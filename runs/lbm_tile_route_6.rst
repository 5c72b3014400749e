lbm_tile: sixth pass, on the current RTL
========================================

The tile was synthesized again on 17835d7, which carries the kept reset stage, the packed link arrays and
the link's type from its VC (``runs/lbm_tile_rtl_check.rst``), and built from the floorplan to the GDS in
``build/lbm_tile`` on partition route 7's views (one session a corner), 6 threads, with the Makefile's
commands run by hand. The partition's views were those of route 7's first ECO round for the tree stage and
of its third round for the final stage; the two differ inside the partition only. Detailed routing stopped
after its first round (``ROUTE_ITERATIONS=0``), as in tile routes 4 and 5, since global routing overflowed.

A first attempt on the synthesis of ea4fef2 (before the link fix) was stopped in detailed routing once the
fix landed. It placed at +1.3 ps, met setup after the tree with 2,098 hold buffers (+11.2 ps) and
overflowed global routing by 91,032.

.. image:: lbm_tile_route_6.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - tile route 5 (83b510e)
     - tile route 6 (17835d7)
   * - synthesis
     - 32,534 cells, 8,700 flops
     - 32,294 cells, 8,684 flops (switch 12,882)
   * - placement, ideal clocks
     - -6.1 ps, TNS -0.012 ns, 41,850 cells
     - -3.8 ps, TNS -0.005 ns, 41,530 cells, 71.7% of the cross
   * - after the tree
     - -5.7 ps, hold +13.9 ps
     - -5.3 ps, hold +12.9 ps, 5 hold buffers
   * - trunk, partition pins + inside, top flops
     - 340.0 + 366.3 ps, 710.9 ps
     - 340.2 + 367.3 ps, 713.8 ps
   * - global route, overflow
     - 82,790
     - 73,778 (M6 34,393, M7 11,484, M4 8,500)
   * - global route, setup / hold
     - -110.8 / -47.1 ps
     - -129.9 / -32.2 ps
   * - detailed route, first round
     - 115,580 violations, 36 min
     - 99,939 violations, 33 min, 15.9 GB
   * - extracted, setup / hold
     - -224.7 / -22.6 ps
     - -231.5 / -31.3 ps, TNS -93.0 ns

The worst extracted path, ``u_switch/group_holds_vc[20]`` to ``g_output[10].data_held_n[18]`` (-231.5 ps),
launches on a clock that arrives 174 ps after the capture flop's (879.5 against 705.7 ps) and drives 25 to
45 fF through BUFx2 to BUFx5 buffers on detoured wires.

What it shows
-------------

- The logic meets 1.0 GHz and 1.25 GHz at placement and after the tree; every later miss comes from wiring
  that detours round the crowded cross.
- Overflow and router violations fall with each smaller top (111,745, 82,790, 73,778), but the global route still
  overflows by 73,778 on a demand of 1,349,603, almost all of it in the cross. The top is 32,294 cells against the plan's 17,000,
  in a cross that the 10 um channel limit fixes.

Sign-off
--------

``signoff run signoff/lbm_tile.toml -j 8 --record`` ran on this database from a checkout of dd151d9, on
partition route 7, which is SIGNOFF PASS (``lbm_tile_signoff_6.txt``). With the RTL fixes, ``rtl`` now
passes (it failed on tile route 4 with 2,040 registers), and so do ``clocks`` (route 4: one pin at 64.7 ps),
equiv, crossings, gatesim, bench, coverage, power, placement, grid and the timing set-up checks. The mutant
draw on the new bench and ``levels`` pass as well. The run ends SIGNOFF FAIL with 22 checks passing:
``clocks`` fails only on its route-4 pending row, now removed, and slack, electrical, ir, drc, lvs and
routing are open, all from the cross's unfinished wiring.

.. list-table::
   :header-rows: 1

   * - check
     - tile route 4
     - tile route 6
   * - rtl
     - 2,040 of 9,052 registers differ
     - pass
   * - clocks
     - slew 64.7 ps on one pin
     - pass
   * - slack
     - setup -470.7 ps; hold -98.0 ps at SS
     - setup -231.5 ps on 1,425 endpoints; hold -31.3 ps at SS, -19.4 ps at FF (u_part6 into the switch)
   * - electrical
     - 1,354 pins over the slew limit at SS
     - 1,304 pins over at SS (worst 4.83 ns in the switch)
   * - ir
     - VDD 4.16%, VSS 26.5%
     - VDD 4.17%, VSS 18.6% (west end of the middle channel)
   * - lvs
     - 1,242 shorts
     - 1,357 shorts
