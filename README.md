# Aranda-LBT lattice-Boltzmann tile

`lbm_tile` collides and streams an 8x8x64 column of a D3Q19 lattice-Boltzmann grid for a CFD accelerator
that carries 256 tiles. Populations are stored as binary16 offsets from their rest weights in 80 SRAMs, and
are collided (BGK) in binary32. Eight identical hardened partitions `lbm_part` each own an 8x8x8 segment
with ten `fakeram_256x64` SRAMs, a collision lane with two fused multiply-add units and one adder, the AA
address generator, a merge buffer with its hazard tracker and the wall resolver. The top holds the
exchange switch, four 64-bit face links, the 64-bit NoC port and the step sequencer. The target is ASAP7
at 1.0 GHz.

![lbm_part routed, pass 4](runs/lbm_part_route_4.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the
review of the plan in `doc/design_review.rst`. The design is **not signed off**: the table below says what
is met, what is measured and what is still open.

## RTL freeze

The RTL was frozen at 31332d2. Since then, changes have been made only where a report called for them,
and all of them are in 2afedce, the RTL of route 4:

| change | reason |
|---|---|
| the merge buffer lands a write one cycle after accepting it, and the entry gate enables come from registers | route 3's worst paths (-191.4 ps extracted) ended on those enables |
| the partition registers `rst_n` on entry, one copy per unit, and the top's units see one more reset register, so both ends of a port leave reset in the same cycle | placed -106.3 ps from the 500 ps input budget into every unit's reset |
| the walker's oldest read waits in a head register, and the hazard compare has its own copy of its address | placed -95.5 ps from the read pointer through the hazard compare |
| the remote-read checker arms only after it has seen its reset | gate-level runs from random state failed before any reset |

The tile pass of `runs/lbm_tile_route_2.rst` used the top of 31332d2 (synthesized on abba788).
Two later changes are benched on branches and not merged: `tile-gate-enables` (NoC bridge FIFO gate
enables from registers; merged with 2afedce it fails the bench run `reset_both`) and `part-hazard-retime`
(registered hazard match bits, placed +11.3 ps, its formal proof undecided).

The floorplan uses these outlines at 56% utilization:

| level | outline | derivation |
|---|---|---|
| `lbm_part` | 246.24 x 123.12 um (456 rows, 2:1) | (7,856 um2 synthesized x 1.27 growth + 7,022 um2 of SRAM) / 0.56, the row pairs rounded to a multiple of four so that the height is a whole number of M4 tracks |
| `lbm_tile` | 502.47 x 502.20 um | two partitions and a 9.99 um spine across, four partitions and a 9.72 um channel up; the upper pairs stand one row lower so that their mirrored pins are on the M4 tracks |

## Targets and results

Figures name the commit and the run that gave them. Timing before routing uses wires estimated from the
placement, and the SRAM has a typical-only model, so those figures are estimates. Runs are recorded in
`runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, hold at FF | placed +3.9 ps; after the tree -28.1 / +14.8 ps; extracted -68.0 ps setup (a lane bank's gate enable), -59.3 ps hold (scan paths between lane banks); sign-off slack: setup -68.0 ps at SS, hold -59.3 ps at FF | route 4 (2afedce), runs/lbm_part_route_4.rst |
| core and NoC clock, tile | 1.0 GHz, 1.25 GHz | placed, ideal clocks: -44.3 ps clk_core, -12.7 ps clk_noc on route 3's views; after the designed trunk -216.4 ps (the NoC bridge FIFOs' gate enables) with setup repair left out, hold -10.6 ps | tile route 2 (abba788), runs/lbm_tile_route_2.rst |
| routing, partition | no overflow, no DRC marker | global route overflow 108; 2 router violations after ten iterations | route 4 |
| routing, tile | no overflow | global route overflow 103,150; 70,333 router violations after three iterations, the fourth running when this was written: the top's wiring does not fit the cross | tile route 2 |
| GDS | both levels | partition: `build/lbm_part/final.gds` from route 4; tile: not yet (its last routing iteration, final stage and GDS were running) | route 4, tile route 2 |
| throughput | at most 80 cycles per cell | 60.61 cycles per cell | `signoff run --only bench`, workload run, 31332d2 |
| bench on RTL | every run passes | 13 of 13 runs (partition) and 14 of 14 (tile) pass | partition: its whole run on route 4 (2afedce); tile: `signoff run --only lock,design,bench` on 434085e, the same RTL |
| coverage | 90% of lines and branches | 99.3% lines, 98.4% branches at both levels | `signoff run --only coverage`, 044e342 |
| mutants | 26 of 30, 14 of 20 in control | partition: passes, 26 of 30 and 16 of 20 (cbb0efd); tile: 25 of 30 on 044e342, four survivors caught since, draw not rerun on 31332d2; partition's draw passes again in its whole run on 31332d2 | `signoff run --only mutants`, route 3 run |
| partition utilization | 56% | 56.40% routed | `checks/utilization.tcl`, route 4 |
| tile outline, channels | square, channels at most 10 um | 502.47 x 502.20 um, spine 9.99 um, channel 9.72 um | tile floorplan on the route-3 views |
| SLVT share | at most 35% per level | partition 0.3% routed; tile 0% placed | `checks/slvt_share.tcl`, route 4 and tile route 2 |
| partition size | about 27,000 cells | 56,004 synthesized, 59,910 placed, about 63,200 routed | route 4 |
| top size | about 17,000 cells | 31,643 synthesized | tile route 2 |
| remote read | at most 11 cycles | 11, straddling 12 | specification table, assertion in `lbm_tile` |
| spare cells | about 3%, every point within 25 um | partition: 103 sets, 3.69% placed, 3.26% routed, worst point 16.9 um | `checks/spare_spread.tcl`, route 4 |
| scan | every chain flushes | 4 partition chains of 2,705 to 2,707 flops and the tile's 6 chains flushed on placed netlists | `tests/scan/run.sh` |
| four-state | no control output unknown after reset | passes | `tests/fourstate/run.sh`, 31332d2 |
| sign-off | SIGNOFF PASS at both levels | partition: whole run on route 4 ended SIGNOFF FAIL with 19 checks passing (gatesim, ir, structure, drc, power, mutants, coverage, bench and equiv among them); open: rtl (118 FMA registers), routing, lvs (one short), slack, clocks, electrical; the other failures are pending rows that are to be removed (runs/lbm_part_signoff_4.txt); route 3's whole run is in runs/lbm_part_signoff_3.txt; tile: not run | route 4, runs/lbm_part_signoff_3.txt |
| static IR drop, flat timing, A1 respin | | partition IR: 2.22/2.45 mV (0.32%/0.35%) on route 3's placement with route 4's grid in an own analysis, sign-off's figure pending; flat timing and the A1 respin not run | |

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
