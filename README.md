# Aranda-LBT lattice-Boltzmann tile

`lbm_tile` collides and streams an 8x8x64 column of a D3Q19 lattice-Boltzmann grid for a CFD accelerator
that carries 256 tiles. Populations are stored as binary16 offsets from their rest weights in 80 SRAMs, and
are collided (BGK) in binary32. Eight identical hardened partitions `lbm_part` each own an 8x8x8 segment
with ten `fakeram_256x64` SRAMs, a collision lane with two fused multiply-add units and one adder, the AA
address generator, a merge buffer with its hazard tracker and the wall resolver. The top holds the
exchange switch, four 64-bit face links, the 64-bit NoC port and the step sequencer. The target is ASAP7
at 1.0 GHz.

![lbm_part routed, route 9](runs/lbm_part_route_9.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.
The partition of the present RTL is route 9, laid out anew from synthesis after the three RTL mends of e0bd00e
and taken through seven ECO rounds (`runs/lbm_part_route_8.rst`). It is **signed off** (SIGNOFF PASS, 28
checks, setup +6.2 ps at SS and hold +9.1 ps at FF, `runs/lbm_part_signoff_11.txt`). Revision A1 on route 9 is
built but not signed off: its whole run passes 28 checks and misses only setup, -212.3 ps on the write-back
address through the spare gates (`runs/lbm_part_a1_signoff_4.txt`). The tile is **not signed off**, and the
present RTL has no tile layout. Its exchange switch was rebuilt as a chain of four stops with per-stop shares
of the links' inputs after the crossbar's wiring did not fit the cross, and no placement of that top (2cb3e8c)
passed its trial global route (2,616 at best, `runs/lbm_tile_place_8.rst`). The present top, with the larger
links of e0bd00e and the sequencer's read port of bd740b4 that brought the linked step under 80 cycles a cell,
fills 80% of the cross's rows at global placement and 88 to 94% of the spine's, and does not legalize (tile
place 9, `runs/lbm_tile_place_9.rst`). At 39,381 cells against the plan's 17,000 it needs a change of the
plan, less logic or more room than the 10 um channels give. The table below says what is met, what is measured
and what is still open.

## RTL freeze

The RTL was frozen at 31332d2. Since then, changes have been made only where a report called for them:

| change | reason | commit |
|---|---|---|
| the merge buffer lands a write one cycle after accepting it, and the entry gate enables come from registers | route 3's worst paths (-191.4 ps extracted) ended on those enables | 2afedce |
| the partition registers `rst_n` on entry, one copy per unit, and the top's units see one more reset register | placed -106.3 ps from the 500 ps input budget into every unit's reset | 2afedce |
| the walker's oldest read waits in a head register, and the hazard compare has its own copy of its address | placed -95.5 ps through the hazard compare | 2afedce |
| the remote-read checker arms only after it has seen its reset | gate-level runs from random state failed before any reset | 2afedce |
| the FMA's stage-1 register holds only the product bits that can change | sign-off `rtl` failed on 118 FMA registers after synthesis removed constant flops (route 4) | 05a9470 |
| no clock-gate enable of the partition port depends on an input port: a buffer register that holds no flit is clocked every cycle | route 5's worst paths, -157.9 ps from `sw_in_head` into the port's gate enables | a0e2a0d |
| the NoC bridge's outbound FIFO gates and the switch's input gates are enabled from flops, and `tx_up` falls with the link's reset at once | tile route 2's worst paths after the tree (-216.4 ps); `reset_both` failed on 2 of 30 seeds | 03f95eb |
| the switch arbitrates on registered credit flags, a held group flit leaves in the next cycle with its output to itself, and the two VCs of an input take turns | tile route 4's placed worst path, -196.4 ps through the switch's VC selection, group and output arbitration into its credit counters; the switch alone maps to 577.8 ps at SS instead of 712.9 ps | 83b510e |
| the top's shared reset stage is kept as a flop of its own | synthesis folded it into `part_reset_n[7]`, and sign-off `rtl` failed on 2,040 of 9,052 registers behind the link resets (tile route 4) | f2f399d |
| the link's two-entry register arrays are packed | synthesis widened each pair into one word and renamed its second entry, which sign-off `rtl` could not pair on the switch of 83b510e | f9f6df9 |
| the switch declares `offer_vc` ahead of its first use | Icarus rejected the use before the declaration, so the four-state check did not build | c7e558f |
| the switch is a chain of four stops along the spine, each with one register per hop and its own share of every link's input (class buffers on the segments until 2cb3e8c); the sequencer acknowledges every register write, and the NoC bridge passes a write to CTRL only when every earlier register write is acknowledged | tile route 7's global route overflowed by 79,448, almost all within 75 um of the centre where the crossbar sat, and more metal did not fit it (runs/lbm_tile_route_7.rst); the run command could overtake a configuration write | 50e17f0 |
| the face link keeps one message per virtual channel (2 initial credits) and 4 reads each way, and returns a popped message's first credit in the next cycle; segment buffers hold one flit | the top of the chain of stops came to 6,350 um2 synthesized against about 4,800 that the cross holds at 70% (runs/lbm_tile_area.rst) | 50e17f0 |
| the remote-read checker of `lbm_tile` is left out of synthesis | its per-flit arrays kept the synthesis front end busy for over 13 minutes; with the guard it reads the tile in 32 s | e087212 |
| the remote-read checker reads the credit pulses as one flat vector | Icarus rejected the checker's index into both dimensions of a packed array, so the four-state check did not build | 00c5da8 |
| each stop holds one share per virtual channel of every link's input in place of class buffers on its segments: segment buffers hold one flit per virtual channel, a link's input from the switch keeps four entries per virtual channel and returns each to the stop the flit entered by, and a link's `tx_valid` is masked by its reset | the class buffers made stops 1 and 2 (872 um2 each) too large to stand in the spine beside their ports, and their wiring from the channel's inner ends overflowed the trial global route (runs/lbm_tile_place_5.rst); a flit sent on the edge at which the reset reached the link stayed valid for a cycle after `tx_up` fell | 2cb3e8c |
| the face link's receive buffer holds two messages per virtual channel (4 initial credits), and a side keeps 8 reads outstanding each way | an odd step with linked x faces took about 101 cycles a cell, since a virtual channel carried one message every 6 cycles (runs/lbm_link_rate.rst) | e0bd00e |
| a partition clears status bit 2 only when the word that the sequencer sampled held it | a RESP_ERR arriving one or two cycles before a status read was never reported | e0bd00e |
| the merge buffer writes back its partial entries once the walk ends, and a partition finishes a step only with its merge buffer empty | a core reset after a finished step lost the step's last partial writes | e0bd00e |
| the NoC bridge reads the sequencer's registers over a registered port of its own, and register writes alone cross the switch | status polling during a run put a flit on every segment each way for every read, and the odd step with every face linked took up to 41,926 cycles (runs/lbm_link_rate.rst) | bd740b4 |

Partition route 9 is built on the partition RTL of e0bd00e, which later commits leave unchanged, with the
flow of 42e311a through its routed database; its ECO rounds 1 to 3 ran with `eco.tcl` of 0d9b954 and
42e311a, rounds 4 to 6 with that of 8eb0342 and round 7 with that of b494fab. Its sign-off run 11 ran on
904e03a, whose bench holds the top with the sequencer's read port. Its A1 ECO is `flow/scripts/eco_a1.tcl`, whose net names are those of route 9's netlist.
Partition route 7 (route 6 through three ECO rounds) was built on 03f95eb, and its A1 ECO is
`flow/scripts/eco_a1.tcl` as of 3479855, whose net names are those of route 7's netlist. Tile routes 7 and 8 were built on 17835d7, the crossbar's RTL; the chain of stops with link shares
(2cb3e8c) has been placed but not routed (`runs/lbm_tile_place_6.rst` to `runs/lbm_tile_place_8.rst`), and
the top with the sequencer's read port (bd740b4) failed its placement on the flow of this revision
(`runs/lbm_tile_place_9.rst`).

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
| core clock, partition | 1.0 GHz at SS, hold at FF | route 9 (present RTL): after the tree -14.3 ps, global route -190.5 ps, routed -153.5 ps, after three ECO rounds -14.1 / -17.4 ps, after six +13.2 / +9.9 ps, after seven +16.7 ps setup and +9.1 ps hold; sign-off +6.2 ps at SS and +9.1 ps at FF, passed in both modes; route 7 (RTL before e0bd00e): +7.8 / +3.5 ps, and sign-off slack passed in both modes | runs/lbm_part_route_8.rst, runs/lbm_part_signoff_11.txt |
| core and NoC clock, tile | 1.0 GHz, 1.25 GHz | present top, tile place 9: -331.8 ps with ideal clocks and -171.5 ps after setup repair (into the NoC bridge's outbound read pointer), before legalization failed; chain of stops with link shares (2cb3e8c), placement U: ideal clocks -136.8 ps (TNS -21.2 ns), from `noc_out_ready` over its unbuffered net to the outbound FIFO's read pointer; after the tree -103.0 ps, hold +11.3 ps (tile route 13); placement L, ideal clocks: -163.3 ps, -82.8 ps within clk_core from stop 1 to link W; placement K3: -176.7 ps (placement I: -261.5 ps); class buffers, placement C: -80.5 ps; the crossbar's tile route 7: placed -0.1 ps, extracted after one router round -249.6 / -56.1 ps | runs/lbm_tile_place_9.rst, runs/lbm_tile_place_8.rst, runs/lbm_tile_place_7.rst, runs/lbm_tile_place_6.rst, runs/lbm_tile_route_7.rst |
| routing, partition | no overflow, no DRC marker | route 9: global route overflow 584, left to the detailed router, which ends with 0 violations, also after each of the seven ECO rounds (route 8, with logic in the SRAM pin channels: 754 and 14 violations); route 7: overflow 0 | runs/lbm_part_route_8.rst |
| rebuild | `make` rebuilds every result from committed files | route 9 ran every stage from synthesis to its routed database with `make part-final`, but its seven ECO rounds came from four versions of `eco.tcl` (0d9b954, 42e311a, 8eb0342, b494fab), and rounds 2 to 7 and the final stage ran with the Makefile's commands outside make; a fresh `make part-final` in an empty build on 5d24718 gave route 9's figures through the detailed route (routed -153.5 ps, 0 violations) and ran ECO rounds 1 to 4 with the present script (+13.5 / -6.2 ps after round 4); its rounds 5 to 7, final database and sign-off had not finished; route 7 was rebuilt byte for byte from a fresh checkout of 897d551 | runs/lbm_part_route_8.rst, runs/lbm_part_rebuild.rst |
| routing, tile | no overflow | present top (bd740b4): on route 9's views no legal placement, so no trial global route (tile place 9); on a fresh partition's tree-stage views it legalizes (cross 84.4%, spine quarters 93 to 97%), its trial global route overflows by 29,432, of which 18,435 lie over the partitions, where those views block M6, and the tree stage's legalization did not end within an hour (tile place 10); chain of stops with link shares (2cb3e8c): trial global route of placement U (the committed floorplan and regions, the bridge in the rest of the west arm above the NoC pins) overflows by 3,159 with the partition's abstract blocking M6 only under the partition's own wires, and the global route after its tree by 6,164 (tile route 13); placement L (the bridge sized to 80% at the arm's inner end) 2,616 in the trial and 11,598 after the tree, placement K4 (the bridge after link W) 3,434 (runs/lbm_tile_place_8.rst); with M6 blocked but the strips K4 gave 5,785 (K3, without the larger NoC drivers, 5,609), in the west arm beside the bridge, over p1 where the bridge's port to stop 0 turns down, and at the partitions' pin banks; placement I (NoC pins at the foot) 9,271, of which the bridge's wires made 84% (probes); placements D to J: 6,572 to 361,113; with class buffers placement C gave 37,010; the crossbar's tile route 7 placement gives 68,818 on the same trial and overflowed 79,448 after its tree | runs/lbm_tile_place_10.rst, runs/lbm_tile_place_9.rst, runs/lbm_tile_place_7.rst, runs/lbm_tile_place_6.rst, runs/lbm_tile_place_5.rst, runs/lbm_tile_route_7.rst |
| GDS | both levels | partition `build/lbm_part/final.gds` (route 9 after seven rounds); the tile of the present RTL has none, since its placement does not legalize (tile place 9); tile route 8 of the crossbar had one | route 9 |
| throughput | at most 80 cycles per cell | every face linked (the tile's faces wired to the opposite faces): the even step at most 31,618 cycles (61.75 a cell) and the odd step at most 39,432 (77.02 a cell) from the default start and random starts 1 to 3, with the bench reading status over the NoC during the steps; with every face open 60.65 before the linked case replaced it | `tests/bench/run.sh step_rate_1` to `step_rate_3` and `workload`, runs/lbm_link_rate.rst |
| bench on RTL | every run passes | tile: 16 of 16 items; partition: 13 of 13; A1 partition: 15 of 15 on the RTL and bench that `make a1-rtl` patches (`make bench-a1`); the partition's unit bench at its ports (`make unit-part`) passes, and fails on the port's idle flag mutated (runs/bench_mutants.rst); all in CI of cab4de9; the walker's unit bench passes 1 of 18 runs (`signoff/pending`, unit_walker_bench); the tile's 16 of 16 again in its mutant run on bc325e0; `tests/bench/run.sh` passes all 16 runs on bd740b4, step_rate_1 to step_rate_3 among them | `.ci/run`, `tests/bench/run.sh` |
| coverage | 90% of lines and branches | passes at both levels (3 of 3 items each) in CI of cab4de9, whose percentages were not kept; the tile on bc325e0: 99.27% of lines and 98.34% of branches | `signoff run --only lock,design,bench,coverage`, runs/bench_mutants.rst |
| mutants | 26 of 30, 14 of 20 in control | partition, route 9's whole runs 9 to 11 on the RTL of e0bd00e: pass, survivors 105 and 107 in control; the tile on bc325e0 (present RTL): 30 of 30 and 20 of 20 in control, no survivor, though the link shares' survivor 108 was not drawn; before e0bd00e: partition: 30 of 30 and 18 of 20 in control, survivors 105 and 107 proved to change no output (`make formal`), 93 now caught by `noc_core_reset`; tile (link shares, 2cb3e8c): 30 of 30 and 19 of 20 in control, survivor 108 open (it changes only an order that the interface leaves free) | runs/bench_mutants.rst |
| partition utilization | 56% | 56.58% routed (route 9; route 7: 56.72%) | `checks/utilization.tcl` |
| tile outline, channels | square, channels at most 10 um | 502.47 x 502.20 um, spine 9.99 um, channel 9.72 um | tile floorplan on the route-3 views |
| SLVT share | at most 35% per level | partition 0.4% (282 of 63,643 cells, route 9) and tile 1.6% (tile route 7) routed | `checks/slvt_share.tcl` |
| partition size | about 27,000 cells | 55,902 synthesized, 63,643 routed (route 9); route 7: 55,868 and 64,035 | route 9 |
| top size | about 17,000 cells | 39,381 synthesized with the sequencer's read port, 39,028 (5,940 um2) with the link rate of e0bd00e alone, 33,387 before it; class buffers 30,649 synthesized and 38,779 placed (placement C); the crossbar: 32,294 and 41,550 | runs/lbm_tile_area.rst, runs/lbm_tile_place_5.rst |
| remote read | at most 11 cycles | 11 on adjacent stops, 9 for p3-p4, on every pair with 12 to 50 uncontended reads each (open faces, case `z_latency`); a straddling read's two reads leave 4 to 6 cycles apart | `tests/bench/run.sh z_latency` and the assertion in `lbm_tile` |
| spare cells | about 3%, every point within 25 um | partition: 103 sets, 3.24% of 63,653 instances, worst point 16.5 um routed (PASS, route 9); tile: 61 sets, 3.00% of 40,669 instances, worst point 15.2 um routed (PASS, tile route 7) | `checks/spare_spread.tcl` |
| scan | every chain flushes | partition: 4 chains of 2,723 to 2,725 flops flushed on route 9's final netlist; tile: 6 chains (four of 21,776 to 21,800 stages through the partitions, 8,411 top flops on clk_core and 389 on clk_noc, each chain in runs of one clock gate) flushed on tile route 7's and route 7's final netlists | `tests/scan/run.sh` |
| four-state | no control output unknown after reset | passes on the chain of stops, and rejects a link without the reset of its credit count | `tests/fourstate/run.sh`, 00c5da8 |
| sign-off | SIGNOFF PASS at both levels | partition A0, route 9 after seven ECO rounds (present RTL): **SIGNOFF PASS**, 28 checks passing, mutants among them (survivors 105 and 107 in control, both proved earlier to change no output) (runs/lbm_part_signoff_11.txt); route 7 on the RTL before e0bd00e was SIGNOFF PASS too (runs/lbm_part_signoff_8.txt); tile A0: no whole run on the present RTL, whose top does not legalize (tile place 9); the crossbar's tile route 7 ended SIGNOFF FAIL with 22 checks passing (runs/lbm_tile_signoff_7.txt); partition A1 on route 9: see the A1 row; tile A1: configuration only, since the tile has no layout of the present RTL | as listed |
| static IR drop, flat timing | at most 2.25% at the tile, 0.75% in the partition | partition IR passes sign-off (route 9: VDD 0.32%, VSS 0.29%, of 0.75%); tile IR passes on tile route 8's grid, which the chain of stops keeps: VDD 1.91%, VSS 1.15%; flat timing last ran on route 7 with tile route 7 (the crossbar): setup -249.6 ps, hold -49.3 ps (func, SS) | `signoff run --only ir`, `checks/flat_timing.tcl` |
| A1 respin | metal only, no cell added, moved or resized; proved equivalent to the A1 RTL; empty XOR of base layers; free slip in up to 30 gates | route 9's A1 after seven rounds (`flow/scripts/eco_a1.tcl`, every signal net routed again): whole run SIGNOFF OPEN with 28 checks passing, frozen 7 of 7, equiv 6 of 6, routing, lvs, clocks, gatesim (24 of 24) and mutants among them; 98 spare cells used, of which 92 gates for free slip against 30; setup -212.3 ps on the write-back address (slack open) (runs/lbm_part_a1_signoff_4.txt); the router needs more than 20 rounds on it (0 violations in its 51st, 17 shorts when capped at 20); route 7's A1 (`eco_a1.tcl` as of 3479855): 97 spare cells, setup -261.0 ps, 0 router violations | `make a1`, runs/lbm_part_a1_eco.rst, runs/lbm_part_a1_signoff_4.txt |

Open items are listed in `signoff/pending`.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy; `rumur` (Debian) for
`make model`.

Test command (what CI runs):

    make ci

It runs `signoff lock`, then side by side `signoff run --only lock,design,bench,coverage` at both levels,
revision A1's partition bench on the RTL and bench that `make a1-rtl` patches (`make bench-a1`), the
partition flow through placement with the floorplan check, `signoff run --early` on the placed
partition and on the tile's synthesized netlist, and the partition's unit bench at its ports with one FMA
(`make unit-part`). The mutant draws are left to `make mutants` and to the
whole sign-off runs of `make signoff`, since they took 48 and 94 minutes. CI took 1,484 s in a clean clone
of cab4de9 (`.ci/run` with an empty HOME on 15 cores, beside a partition ECO round's router on 8 threads).

Other targets:

| target | what it does |
|---|---|
| `make part-final` | partition from synthesis through floorplan, grid, scan, placement with spares, clock tree, routing, six ECO rounds on the routed database, extraction and GDS |
| `make tile-final` | the tile on the routed partition, to GDS; it stops after the trial global route when that overflows, as the present top's does, unless `TILE_TRIAL_GATE=0` |
| `make mutants` | the mutant draw at both levels (`signoff run --only lock,design,bench,mutants`) |
| `make signoff` | the partition, its A1, the tile and the tile's A1, one after another: each level's flow to GDS, then `signoff run --record` on it, then the project's own checks: flat timing in every mode and corner, utilization, SLVT share, spare spread, scan shift and the four-state simulation. A level whose flow stops before its GDS is still signed off, with its layout folder set to an empty one, so that every check that needs the layout fails on the missing files. A level that fails does not stop the others; the run ends with the list of what failed and fails if anything did. The tile's flow stops at its trial global route when that overflows (`TILE_TRIAL_GATE=1`, the default), as the present top's does (29,432 on the partition's tree-stage views, tile place 10), so the tile and its A1 are signed off without a layout. It has not been run whole from a clean checkout (`signoff/pending`, signoff_whole_run) |
| `make a1` | revision A1 of the partition: the patched RTL and bench, its synthesis, the ECO on the partition's final database with spare cells only, extraction, GDS and views |
| `make handoff` | the views that chip integration takes, for A0 and A1 at both levels, in `build/handoff/` |
| `make unit-tests` | unit benches of the FP units, lane, walker, access engine and top units; the walker's bench fails on the present RTL (`signoff/pending`, unit_walker_bench) |
| `make unit-part` | the partition's unit bench alone, as CI runs it |
| `make model-tests` | checks of the reference model |
| `make model` | the Murphi models of the exchange and the merge buffer |

`build/` holds every result and can be deleted; stages rerun when the content of their inputs changes.
Test vectors in `tests/cases/` are written by `model/gen_cases.py` (`python3 model/gen_cases.py --check`
compares them with a fresh run).
