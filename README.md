# Aranda-LBT lattice-Boltzmann tile

`lbm_tile` collides and streams an 8x8x64 column of a D3Q19 lattice-Boltzmann grid for a CFD accelerator
that carries 256 tiles. Populations are stored as binary16 offsets from their rest weights in 80 SRAMs, and
are collided (BGK) in binary32. Eight identical hardened partitions `lbm_part` each own an 8x8x8 segment
with ten `fakeram_256x64` SRAMs, a collision lane with two fused multiply-add units and one adder, the AA
address generator, a merge buffer with its hazard tracker and the wall resolver. The top holds the
exchange switch, four 64-bit face links, the 64-bit NoC port and the step sequencer. The target is ASAP7
at 1.0 GHz.

![lbm_tile after placement](runs/lbm_tile_place.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the
review of the plan in `doc/design_review.rst`. The design is **not signed off**: the table below says what
is met, what is measured and what is still open.

## Targets and results

Figures name the commit and the run that gave them. Timing before routing uses wires estimated from the
placement, and the SRAM has a typical-only model, so those figures are estimates. Runs are recorded in
`runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, hold at FF | after the clock tree: setup -12.6 ps, hold +11.5 ps (both corners loaded); on the global route without repair -97.0 and -64.2 ps | route 2, runs/lbm_part_route_2.rst |
| core and NoC clock, tile | 1.0 GHz, 1.25 GHz | placed, ideal clocks: -170.1 ps (clk_core), -86.2 ps (clk_noc) with the retimed top, from -398.8 and -339.5 ps; the first clock tree reached 1,480 ps of latency in the cross | tile run 4 (6501e4e) and run 3, runs/lbm_tile_place_3.rst |
| routing, partition | no overflow, no DRC marker | global route overflow 540, left to the detailed router; detailed route at 24,232 violations after its first iteration and 4,979 after its second, not finished (route 2); route 1 did not converge | runs/lbm_part_route_2.rst |
| routing, tile | no overflow | 47,534 overflow at global route; the M6 strip along the channel edge (22,523 in a trial) is in the flow | runs/lbm_tile_place_2.rst |
| throughput | at most 80 cycles per cell | 60.61 cycles per cell | `signoff run --only bench`, workload run, 044e342 |
| bench on RTL | every run passes | 10 of 10 runs pass at both levels | `make bench-part bench-tile`, 044e342 and 6501e4e |
| coverage | 90% of lines and branches | 99.3% lines, 98.4% branches at both levels | `signoff run --only coverage`, 044e342 |
| mutants | 26 of 30, 14 of 20 in control | partition: passes, 26 of 30 and 16 of 20 (cbb0efd); tile: 25 of 30 on 044e342, four survivors caught since, draw not rerun | `signoff run --only mutants` |
| partition utilization | 56% | 55.97% after the clock tree (60% in route 1 on the smaller outline) | `checks/utilization.tcl`, route 2 |
| partition outline | 1.5:1 to 2:1 | 2:1, 247.3 x 123.7 um in route 2; 246.2 x 123.1 um from the synthesis of 6b2fa38 (plan 194.4 x 97.2) | route 2; `make ci-place` on 6b2fa38 |
| tile outline, channels | square, channels at most 10 um | 504.6 um square from that outline, 9.99 um spine and channel | floorplan of run 3 |
| SLVT share | at most 35% per level | partition 0.7% after the clock tree; tile 0% placed | `checks/slvt_share.tcl`, route 2 and tile run 4 |
| partition size | about 27,000 cells | 55,777 synthesized, about 62,000 after the tree | synthesis and route 1 |
| top size | about 17,000 cells | 30,707 synthesized | tile place 2 |
| remote read | at most 11 cycles | 11, straddling 12 | specification table, assertion in `lbm_tile` |
| spare cells | about 3%, every point within 25 um | partition: 89 sets, 2.74% of 64,905 instances after the tree, worst point 15.5 um; tile: 59 sets, 3.16% placed | `checks/spare_spread.tcl`, route 2 and tile run 4 |
| scan | every chain flushes | 4 partition chains of 2,389 flops and the tile's 6 chains flushed on placed netlists | `tests/scan/run.sh` |
| four-state | no control output unknown after reset | passes | `tests/fourstate/run.sh`, c6a7068 |
| static IR drop, DRC, LVS, flat timing, A1 respin | | not run | |

Open items are listed in `signoff/pending`.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy; `rumur` (Debian) for
`make model`.

Test command (what CI runs):

    make ci

It runs `signoff lock`; `signoff run --only lock,design,bench,coverage,mutants` at both levels; the
partition flow through placement with the floorplan check; and `signoff run --early` on the placed
partition and on the tile's synthesized netlist. The mutant draws make CI take over an hour, against the
20-minute aim (`bench_runtime` in `signoff/pending`).

Other targets:

| target | what it does |
|---|---|
| `make part-final` | partition from synthesis through floorplan, grid, scan, placement with spares, clock tree, routing, extraction and GDS |
| `make tile-final` | the tile on the routed partition, to GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks: flat timing in every mode and corner, utilization, SLVT share, spare spread, scan shift and the four-state simulation |
| `make unit-tests` | unit benches of the FP units, lane, walker, access engine and top units |
| `make model-tests` | checks of the reference model |
| `make model` | the Murphi models of the exchange and the merge buffer |

`build/` holds every result and can be deleted; stages rerun when the content of their inputs changes.
Test vectors in `tests/cases/` are written by `model/gen_cases.py` (`python3 model/gen_cases.py --check`
compares them with a fresh run).
