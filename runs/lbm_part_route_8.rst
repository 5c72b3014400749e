lbm_part: routes 8 and 9, the partition on the mended RTL
=========================================================

The RTL of e0bd00e changes the partition in two places: the status register keeps a RESP_ERR that the
sampled word did not hold, and the merge buffer is drained before a step ends. Both are a few gates, but
synthesis numbers its nets afresh, so the partition was laid out again from synthesis with
``make part-final PLACE_THREADS=8``: synthesis, floorplan from the committed pin plan, grid, scan,
placement, tree, routing, three ECO rounds and the final stage. Synthesis gives 55,912 cells (route 7's
RTL: 55,868).

Route 8: logic in the SRAM pin channels
---------------------------------------

Route 8 ran the committed flow unchanged. The tree stage ended at +3.0 ps of setup, but the global route
overflowed by 754, 735 of it on M5, and its wires put setup at -337.8 ps. The detailed router ended with
14 violations after ten iterations, and the extracted setup was -370.8 ps (hold -114.3 ps)::

    worst slack max -370.8
    worst slack min -114.3

Every worst path lay inside one FMA::

    3   29.9  485.7  241.1  241.1 ^ u_lane/g_fma[1].g_unit.u_fma/s2_carry[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    3   37.9  314.9  134.3  694.6 ^ u_lane/g_fma[1].g_unit.u_fma/_13918_/Y (AND2x2_ASAP7_75t_R)
    2   13.9  225.2  288.2  982.8 ^ u_lane/g_fma[1].g_unit.u_fma/_14347_/Y (AND4x1_ASAP7_75t_R)

The placement picture showed the lane in the channels between the SRAM pairs, where the SRAMs' pins face
each other. FMA 0 lay in the band between the SRAM rows and FMA 1 partly in the channel between the
second and third SRAM pairs (x 70 to 143 um for 80% of its cells), so its nets crossed an SRAM column
on M5 and M6 over the macro. Route 7's placement had left those channels empty. The first ECO round then
stopped in hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'sw_in_head[31]'.

The port had only the kept buffer that the same round had put at its pin as a load.

Fixes
-----

- ``part_global_place.tcl`` puts a soft blockage over each of the four channels within the SRAM rows
  (16.7 to 28.1 um and 61.6 to 73.0 um, each 42 um high). The global placer keeps its cells out of them, and
  repair and legalization may still put buffers there. The density target counts the channels as taken.
- ``eco.tcl`` keeps the net of every input port whose loads are all kept buffers, so that hold repair puts
  its delay behind the buffer.

Route 9
-------

.. list-table::
   :header-rows: 1

   * - stage
     - route 8
     - route 9
   * - global placement
     - HPWL 414.7 mm, FMA 1 at x 70 to 143 um
     - HPWL 383.8 mm, FMA 1 at x 115 to 163 um, beside the SRAMs
   * - tree (setup, hold at SS, estimated wires)
     - +3.0 ps, -31.9 ps
     - -14.3 ps, -78.3 ps
   * - global route
     - overflow 754 (M5 735), -337.8 ps, TNS -32.86 ns
     - overflow 584, -190.5 ps, TNS -1.80 ns
   * - detailed route, extracted
     - -370.8 ps, hold -114.3 ps, 14 violations after ten iterations
     - -153.5 ps, hold -64.9 ps, TNS -1.39 ns, 0 violations

The ECO rounds
--------------

Each round extracts the routed wires, repairs clock leaves, slew, setup and hold on them, and routes every
net again on its guides.

.. list-table::
   :header-rows: 1

   * - round
     - extracted at the start (setup, hold, TNS)
     - after repair, before routing
     - cells changed
   * - 1
     - -153.5 ps, -64.9 ps, -1.39 ns (30 clock leaves split, 36 port buffers)
     - +5.9 ps, hold +7.9 ps
     - 325
   * - 2
     - -120.1 ps, -72.7 ps, -1.95 ns (22 clock leaves split), worst at ``u_addr_gen/fetch_group[4]``
     - +6.6 ps, hold +10.0 ps (103 hold buffers)
     - 164
   * - 3 (slew margin 20%)
     - -12.3 ps, -65.9 ps, -0.01 ns (2 clock leaves split, 36 slew repairs)
     - +5.9 ps, hold +10.2 ps (54 hold buffers)
     - 104

Each round routed every net again with 0 violations at the end. Routing every net again after a round's
repair moves setup and hold by tens of picoseconds on this layout, by more than 100 ps after round 1
(+5.9 ps before its route, -120.1 ps after it). Route 7's rounds moved it by a few picoseconds.

Round 2 first stopped at once in setup repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net seq_start

Round 1 had kept the 34 port nets from the start of repair, and setup repair could not reconnect a pin on
them. The nets are now kept during hold repair only. Round 1's database was not made again: its 34 nets
were released by a one-off script before rounds 2 and 3 ran with the Makefile's commands, so round 1 of
route 9 is that of 0d9b954's ``eco.tcl``, and a fresh ``make part-final`` runs all three rounds with the
present one, which was not run.

Round 3's database
------------------

The final stage on round 3's database reports, on extracted wires::

    worst slack max -14.1
    worst slack min -17.4
    tns max -14.8

Setup misses on two endpoints, from ``sw_in_head[31]`` into ``u_port/response_count[1]`` (-14.1 ps) and
``u_port/response_write_ptr`` (-0.8 ps), and hold at FF on lane word registers fed from ``u_lane/stage_pick``
(-17.4 ps worst). Design area 17,070 um2 (57%).

The first sign-off run on this database failed structure and equiv on one net::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": seq_status[2]
    fail outputs: 1 of 116 outputs differ from the synthesised netlist: seq_status[2]

Round 1 gave output port ``seq_status[2]`` a buffer and moved the port to the buffer's new net, while the
old net, which also feeds the status register's new ``error_seen`` flop, kept the port's name.
``write_verilog`` then tied that net to the port with an assign, which made two drivers and a loop through
the buffer. The database itself was right. A one-off script renamed that net (``eco_port_source_0``) in
the final database and wrote the netlist and DEF again, and the sign-off run was started again on it.
``eco.tcl`` now keeps the port on its own net and moves the driver and the internal loads to the new one.

Sign-off run 9 on this database failed slack (setup -25.6 ps at SS from ``sw_in_head[31]``, hold -17.4 ps
at FF), clocks (port skew 90.2 ps against 50 on 57 of 576 port registers, clock slew 181.4 ps at TT on 4
pins) and one gate-level run (``runs/lbm_part_signoff_9.txt``).


Rounds 4 to 6: the clock tree
-----------------------------

The late port registers sat on two groups of leaves around x = 180 um. The tree builder had placed their
level-5 buffers, ``clkbuf_5_13_0`` and ``clkbuf_5_15_0``, at x = 70 um in the SRAM pin channel, 133 and
125 um west of their leaves, and ten more leaves hung on level-5 buffers 100 to 123 um away. The long
wires made those leaves 60 to 90 ps later than the rest. The clock slew misses were four two-sink clock
nets in the lane, halves of leaves split by round 2, each of which ran about 150 um round a loop from
its buffer at x = 231 um to a sink at x = 212 um (DEF of the final database).

The ECO stage (8eb0342) now moves a branch buffer that lies more than 120 um from its loads to their
centre, hangs a buffer that lies more than 100 um from its parent on the nearest buffer of the parent's
depth, routes a clock net too small to split as a signal net, and puts a delay cell in front of any hold
endpoint that repair leaves. Rounds 4 to 6 ran with a 15 ps setup margin on the databases in place.

.. list-table::
   :header-rows: 1

   * - round
     - clock change
     - extracted at the start (setup, hold)
     - cells changed
   * - 4
     - ``clkbuf_5_13_0`` and ``clkbuf_5_15_0`` moved to their leaves and fed from ``clkbuf_3_5_0`` and
       ``clkbuf_3_6_0``
     - -14.1 ps, -17.4 ps
     - 55
   * - 5
     - ten leaves rehung on ``clkbuf_5_13_0``, ``clkbuf_5_15_0`` and ``clkbuf_5_20_0``
     - -140.1 ps, -41.3 ps
     - 53
   * - 6
     - the four two-sink nets routed as signal nets
     - +14.8 ps, -5.1 ps
     - 7

Round 4 repaired the moved buffers' registers without parasitics on their new nets (EST-0027), so its
routed result missed by -140.1 ps, on input paths into ``u_port`` that still carried the hold buffers of
the late clock. Round 5 repaired them on extracted wires. In a timing session on round 5's extracted database, every port
register lay within 44 ps of the mean at SS (425.3 ps against 381.6), and within 36 ps at TT and 29 ps at FF. The two-sink nets
kept their loops both with a new guide (round 5) and as signal nets (round 6), at 178 to 194 ps of slew.
The cause of the loop was not measured. The window between the buffer and the far sink holds cells at 73%
of its area, and M6 is an obstruction over x > 222 um, so horizontal tracks there are likely short; each
loop leaves the sink westward and climbs to y = 84 um before it turns east. Hanging each far sink on a leaf
of its own clock gate's tree that lies nearer to it is the next step.

The final database
------------------

.. image:: lbm_part_route_9.png

The final stage on round 6's database reports, on extracted wires::

    worst slack max 13.2
    worst slack min 9.9
    tns max 0.0

Design area 17,077 um2 (57%). Own checks, with the Makefile's commands:

.. list-table::
   :header-rows: 1

   * - check
     - route 9, round 6
     - route 9, round 3
     - route 7
   * - utilization (``checks/utilization.tcl``)
     - 56.58% (cells 10,055 um2, SRAMs 7,022 um2, core 30,184 um2)
     - 56.55%
     - 56.72%
   * - SLVT share (``checks/slvt_share.tcl``)
     - 281 of 63,637 cells (0.4%)
     - 232 of 63,566 (0.4%)
     - 0.3%
   * - spare spread (``checks/spare_spread.tcl``)
     - PASS: 103 sets, 3.24% of 63,647 instances, worst point 16.5 um from a set
     - PASS, 16.5 um
     - PASS, 16.4 um
   * - scan shift (``tests/scan/run.sh``)
     - PASS: four chains of 2,723 to 2,725 stages
     - PASS
     - PASS

Rounds 1 to 3 of this database came from earlier versions of ``eco.tcl`` (see above), and rounds 4 to 6
ran with the Makefile's commands outside make. A fresh ``make part-final`` runs all six rounds with the
present script from the routed database, which was not run.

Sign-off run 10
---------------

``signoff run signoff/lbm_part.toml -j 3 --record`` on the final database (``runs/lbm_part_signoff_10.txt``).
It was started with the rows ``lbm_part:slack`` and ``lbm_part:gatesim`` still in ``signoff/pending``, and
both checks failed only on that: every timing item and all 20 gate-level runs passed::

    FAIL  slack        36 of 37 items passed, 1831 s
            fail pending/*: nothing fails under the pending row lbm_part:slack: remove the row
    FAIL  gatesim      20 of 21 items passed, 5703 s
            fail pending/*: nothing fails under the pending row lbm_part:gatesim: remove the row

With the rows removed, a run of slack, clocks and gatesim gave::

    PASS  slack        36 of 36 items passed, 670 s
    OPEN  clocks       8 of 10 items passed, 1277 s
            fail slew/func/TT: 194.25 ps (at most 60), u_lane/g_bank[2].g_dir[17].g_lane[0].word_q[1]$_DFF_P_/CLK; 4 of 10898 pins over
    PASS  gatesim      20 of 20 items passed, 3599 s

Setup is +4.4 ps at SS (from ``sw_in_data[33]`` into the port's response buffer) and hold +9.9 ps at FF.

Round 7: far clock sinks
------------------------

The four pins over the clock slew limit were each the far sink of a two-sink net, split from a lane word
register's leaf in an earlier round. Their buffers stand in a cluster of some fifty tree buffers (the word
clocks' level-0 and level-1 buffers and the split leaves) and fourteen clock gates within 10 um of each
other at x = 224 to 233 um and y = 36 to 45 um. M6 is an obstruction over the lane (x > 222 um), so clock
nets leave the cluster on M4 and M5 only. Eight small clock nets from there had routes two to three times
the span of their pins, and the four over the limit ran up to y = 84 um to reach a sink 18 to 22 um away.

``eco.tcl`` now moves such a sink to the leaf net of its own clock gate's tree whose nearest sink lies
nearest to it. Where that net's buffer has one buffer fewer above it, the sink gets a buffer of its own
beside it, fed from that net, so that it keeps its count of buffers. The four registers had 400 ps or more
of setup slack and 12 to 44 ps of hold slack at FF, and an earlier clock only widens their hold slack.
Round 7 ran with ``ECO_LEAF_SLEW=60``, since two leaves at 58.0 to 59.4 ps at SS (under the limit at TT)
would otherwise have been split as well::

    eco: u_lane/g_bank\[2\].g_dir\[17\].g_lane\[0\].word_q\[1\]$_DFF_P_ 21 um from eco_leaf_21_011361 moved on eco_leaf_net_20_011356, 15 um from its nearest sink
    eco: 4 far clock sinks moved
    eco: 7 cells changed, 61840 nets routed again

Three sinks went behind new buffers and one straight onto a leaf of the same depth. Repair added one slew
buffer and two hold buffers and changed one cell's threshold voltage. The router ended with 0 violations
after 44 minutes (8 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - round 6
     - round 7
   * - setup WNS, final stage (ps)
     - +13.2
     - +16.7
   * - hold WNS, final stage (ps)
     - +9.9
     - +9.1
   * - worst clock pin slew at TT on the final SPEF (ps)
     - 194.25 (sign-off)
     - 51.4
   * - design area (um2)
     - 17,077
     - 17,078
   * - utilization (``checks/utilization.tcl``)
     - 56.58%
     - 56.58%
   * - SLVT share (``checks/slvt_share.tcl``)
     - 281 of 63,637
     - 282 of 63,643
   * - spare spread (``checks/spare_spread.tcl``)
     - PASS, 16.5 um
     - PASS, 16.5 um
   * - scan shift (``tests/scan/run.sh``)
     - PASS
     - PASS, four chains of 2,723 to 2,725 stages

Round 7 ran with the Makefile's command outside make on round 6's database, like rounds 4 to 6.

Sign-off run 11
---------------

``signoff run signoff/lbm_part.toml -j 3 --record`` on round 7's final database, on 904e03a, whose bench
holds the top with the sequencer's read port (``runs/lbm_part_signoff_11.txt``), in 130 minutes::

    PASS  slack        36 of 36 items passed, 2317 s
    PASS  clocks       10 of 10 items passed, 3786 s
    PASS  gatesim      20 of 20 items passed, 6002 s
    PASS  mutants      2 of 2 items passed, 7793 s
    figures: bench_cycles_per_cell=68.76 ... setup_slack_ns=0.0062 hold_slack_ns=0.009143
    SIGNOFF PASS lbm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +6.2 ps at SS, from ``sw_in_data[33]`` into the port's response buffer as in run 10, and hold
+9.1 ps at FF. IR drop is 0.32% on VDD and 0.29% on VSS against 0.75%. The mutant draw leaves 105 and 107
in control, as in runs 9 and 10. The hand-off files of A0 (``make handoff-a0-part HANDOFF_REBUILD=0``) were
written from this database.

