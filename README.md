# Aranda-LBT lattice-Boltzmann tile

`lbm_tile` collides and streams an 8x8x64 column of a D3Q19 lattice-Boltzmann grid for a CFD accelerator
that carries 256 tiles. Populations are stored as binary16 offsets from their rest weights in 80 SRAMs, and
are collided (BGK) in binary32. Eight identical hardened partitions `lbm_part` each own an 8x8x8 segment
with ten `fakeram_256x64` SRAMs, a collision lane with two fused multiply-add units and one adder, the AA
address generator, a merge buffer with its hazard tracker and the wall resolver. The top holds the
exchange switch, four 64-bit face links, the 64-bit NoC port and the step sequencer. The target is ASAP7
at 1.0 GHz.

![lbm_part after placement](runs/lbm_part_place.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the
review of the plan in `doc/design_review.rst`. The design is **not signed off**: the table below says what
is met, what is measured and what is still open.

## Targets and results

Figures name the commit and the run that gave them. Placement timing is at SS in `func` with ideal clocks
and wires estimated from the placement, and the SRAM has a typical-only model, so those figures are
estimates. Nothing after placement (clock tree, routing, extraction, the full sign-off) has run yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS after placement, partition | WNS >= -50 ps at placement, 0 at sign-off | +14.9 ps, TNS 0 | `make part-place`, 6755e5b (partition RTL), build/ptime run 3 |
| core and NoC clock, tile | 1.0 GHz, 1.25 GHz | tile not placed yet | `make tile-place`, 3b85e38: GPL-0305 |
| throughput | at most 80 cycles per cell | 60.61 cycles per cell | `signoff run --only bench`, workload run, 3b85e38 |
| bench on RTL | every run passes | 11 of 11 runs pass at both levels | `make bench-part bench-tile` on a clean checkout of 3b85e38 |
| partition utilization | 56% | 55.43% to 55.95% | `make part-place`, runs/lbm_part_place_1.rst and build/ptime run 3 |
| partition outline | 1.5:1 to 2:1 | 2:1, 233.28 x 116.64 um (plan 194.4 x 97.2) | runs/lbm_tile_place_1.rst |
| tile outline, channels | square, channels at most 10 um | 476.55 um square, 9.99 um spine and channel | `make tile-place` floorplan, 3b85e38 |
| SLVT share | at most 35% per level | 0% in the placed partition | `checks/slvt_share.tcl`, place 1 and 2 |
| partition size | about 27,000 cells | 53,637 to 57,049 placed | runs/fma_units.rst, runs/lbm_part_place_1.rst |
| top size | about 17,000 cells | 29,958 synthesized | Yosys, top without partitions, 6755e5b |
| remote read | at most 11 cycles | 11, straddling 12 | specification table, assertion in `lbm_tile` |
| constraints | limits' periods, uncertainty, derates, budgets | `signoff --early`: PARTIAL (lock, sdc, constrained, exceptions pass) at both levels | build/signoff/*.early, c19752d and later |
| static IR drop, spare cells, DRC, LVS, A1 respin | | not run | |

Open items are listed in `signoff/pending`.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy; `rumur` (Debian) for
`make model`.

Test command (what CI runs):

    make ci

It runs `signoff lock`, `signoff run --only lock,design,bench` at both levels, the partition flow through
placement with the floorplan check, and `signoff run --early` on the placed partition and on the tile's
synthesized netlist.

Other targets:

| target | what it does |
|---|---|
| `make part-place` | partition synthesis, floorplan, power grid, scan, placement, reports and floorplan check |
| `make unit-tests` | unit benches of the FP units, lane, walker, access engine and top units |
| `make model-tests` | checks of the reference model |
| `make model` | the Murphi models of the exchange and the merge buffer |

`build/` holds every result and can be deleted; stages rerun when the content of their inputs changes.
Test vectors in `tests/cases/` are written by `model/gen_cases.py` (`python3 model/gen_cases.py --check`
compares them with a fresh run).
