# Aranda-LBT lattice-Boltzmann tile

`lbm_tile` collides and streams an 8x8x64 column of a D3Q19 lattice-Boltzmann grid for a CFD accelerator
that carries 256 tiles. Populations are stored as binary16 offsets from their rest weights in 80 SRAMs, and
are collided (BGK) in binary32. Eight identical hardened partitions `lbm_part` each own an 8x8x8 segment
with ten `fakeram_256x64` SRAMs, a collision lane with two fused multiply-add units and one adder, the AA
address generator, a merge buffer with its hazard tracker and the wall resolver. The top holds the
exchange switch, four 64-bit face links, the 64-bit NoC port and the step sequencer. The target is ASAP7
at 1.0 GHz.

![lbm_part routed, pass 3](runs/lbm_part_route_3.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the
review of the plan in `doc/design_review.rst`. The design is **not signed off**: the table below says what
is met, what is measured and what is still open.

## RTL freeze

The RTL is frozen at 31332d2. The partition that route 3 carried to GDS and the tile runs of
`runs/lbm_tile_route_1.rst` use that RTL. Later RTL changes need a reason from a report, a review or a
failing test. The first such change is benched and waits for the next pass: the merge buffer lands a write
in its entry one cycle after accepting it, so that the entries' clock-gate enables come from registers
(route 3's worst paths, -191.4 ps on the extracted wires).

The floorplan uses these outlines, from the synthesis of the frozen RTL at 56% utilization:

| level | outline | derivation |
|---|---|---|
| `lbm_part` | 246.24 x 123.12 um (456 rows, 2:1) | (7,859 um2 synthesized x 1.27 growth + 7,022 um2 of SRAM) / 0.56 |
| `lbm_tile` | 502.47 x 502.20 um | two partitions and a 9.99 um spine across, four partitions and a 9.72 um channel up; the upper pairs stand one row lower so that their mirrored pins are on the M4 tracks |

## Targets and results

Figures name the commit and the run that gave them. Timing before routing uses wires estimated from the
placement, and the SRAM has a typical-only model, so those figures are estimates. Runs are recorded in
`runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, hold at FF | placed -93.7 ps; after the tree -102.4 / +14.6 ps; extracted -191.4 ps setup, -59.8 ps hold (clock-gate enables of the merge entries) | route 3 (0172687), runs/lbm_part_route_3.rst |
| core and NoC clock, tile | 1.0 GHz, 1.25 GHz | placed, ideal clocks: -20.3 ps on the partition's route-3 views (31332d2) with the abutted floorplan, -133.4 ps on the row-aligned floorplan that the router needs (tile run 7); -0.1 ps clk_core and +2.1 ps clk_noc on the run-4 views; after the designed trunk -218.4 ps with setup repair left out, hold +12.4 ps | tile runs 5 and 6, runs/lbm_tile_route_1.rst |
| routing, partition | no overflow, no DRC marker | global route overflow 255; 39 router violations (37 shorts) after ten iterations | route 3 |
| routing, tile | no overflow | not routed: the clock pins of mirrored partitions had no access point (DRT-0073) on the abutted floorplan; the row-aligned floorplan places and its pins pass pin access, the tree stage with the trunk was started | runs/lbm_tile_route_1.rst |
| GDS | both levels | partition: `build/lbm_part/final.gds` from route 3; tile: none | route 3 |
| throughput | at most 80 cycles per cell | 60.61 cycles per cell | `signoff run --only bench`, workload run, 31332d2 |
| bench on RTL | every run passes | 10 of 10 runs pass at both levels | tile: `signoff run --only lock,design,bench` on 31332d2; partition: its whole run on route 3 |
| coverage | 90% of lines and branches | 99.3% lines, 98.4% branches at both levels | `signoff run --only coverage`, 044e342 |
| mutants | 26 of 30, 14 of 20 in control | partition: passes, 26 of 30 and 16 of 20 (cbb0efd); tile: 25 of 30 on 044e342, four survivors caught since, draw not rerun on 31332d2; partition's draw passes again in its whole run on 31332d2 | `signoff run --only mutants`, route 3 run |
| partition utilization | 56% | 56.94% after the clock tree | `checks/utilization.tcl`, route 3 |
| tile outline, channels | square, channels at most 10 um | 502.47 x 502.20 um, spine 9.99 um, channel 9.72 um | tile floorplan on the route-3 views |
| SLVT share | at most 35% per level | partition 1.1% after the clock tree; tile 0% placed | `checks/slvt_share.tcl`, route 3 and tile run 5 |
| partition size | about 27,000 cells | 55,777 synthesized, 59,433 placed, about 67,000 after the tree | route 3 |
| top size | about 17,000 cells | 31,186 synthesized | tile run 5 |
| remote read | at most 11 cycles | 11, straddling 12 | specification table, assertion in `lbm_tile` |
| spare cells | about 3%, every point within 25 um | partition: 82 sets, 2.96% placed, 2.44% after the tree (under the 2.5% floor), worst point 19.2 um | `checks/spare_spread.tcl`, route 3 |
| scan | every chain flushes | 4 partition chains of 2,705 to 2,707 flops and the tile's 6 chains flushed on placed netlists | `tests/scan/run.sh` |
| four-state | no control output unknown after reset | passes | `tests/fourstate/run.sh`, 31332d2 |
| sign-off | SIGNOFF PASS at both levels | partition, whole run on route 3: lock, size, placement, design, crossings, grid, equiv, parasitics, corners, bench, macros, exceptions, constrained, sdc, coverage, mutants, goals, drc and power (58.45 mW at the workload) pass; structure, lvs (one short), routing (39 M4 shorts), electrical (slew, port buffers), slack (-191.4 ps setup, -56.2 ps hold), clocks (slew, port skew), gatesim (response-latency assertion on both netlists), rtl (register mismatches) ir (2.31% against 0.75%) and record (no earlier row) fail, each with its row in `signoff/pending`; tile: not run | runs/lbm_part_signoff_3.txt |
| static IR drop, flat timing, A1 respin | | not run | |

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
