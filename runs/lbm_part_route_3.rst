lbm_part: third pass, routed to GDS
====================================

The third pass carried the partition from synthesis to a routed, extracted database and a GDS. It ran as
``make part-final NUM_CORES=8 PLACE_THREADS=8`` on 0172687, with the synthesis of the same partition RTL
(identical file contents) taken from the clean-checkout rehearsal of 6b2fa38. The partition RTL has not
changed since. Detailed routing ran twice: the first run (24 iterations, 8 threads) reached 45 violations,
but the fill step stopped on rows of LVT cells (DPL-0050, the fill list had only RVT fillers) and the
routed database was not written. The flow now writes the database before fill and fills with all three
threshold voltages (b4bd793). The second run used that script, 10 iterations and 12 threads. The stage
scripts of the tree and of the global route changed afterwards (the tile's clock trunk switch, and the
tile's setup repair switch, both off at the partition), so the stamps were brought up to date by hand
rather than by rerunning those stages.

.. image:: lbm_part_route_3.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - other figures
   * - placement (ideal clocks)
     - -93.7
     - -17.8
     - -5.1
     - 59,433 cells, 52.93%, spares 82 sets (2.96% of 55,384 instances)
   * - clock tree and repair
     - -102.4
     - -2.4
     - +14.6
     - 8,390 hold buffers, 56.94%, SLVT 1.1%, skew 391.7 ps
   * - global route (no repair)
     - -225.3
     - -24.9
     - -62.9
     - overflow 255 (M3 39, M4 121, M5 85, M6 10), 11 minutes
   * - detailed route, extracted
     - -191.4
     - -14.5
     - -59.8
     - 39 violations after 10 iterations (37 shorts), 1 h 16 min at 12 threads, 27.7 GB peak

The slack after the tree and on the extracted wires is with both corners loaded in one session: setup at
SS and hold at FF.

What the figures say
--------------------

Every worst setup path runs from the partition port's write request into the merge buffer's insert, and
ends on the clock-gate enables of the merge entries (``u_port/write_get`` to
``u_merge/gen_entry[*].gen_lane[*].u_gate/u_icg``)::

   0.0    0.0   clock clk_core (rise edge)
   493.5  493.5   clock network delay (propagated)
   ...
   2.6 1228.2 ^ u_merge/gen_entry[5].gen_lane[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   222.4 1222.4   clock network delay (propagated)          (required side)
   -102.4   slack (VIOLATED)                                (after the tree)

Each entry's clock gate sits at the top of its branch, so it is clocked about 270 ps before the registers
that launch its enable, and the enable comes through about 20 gates of match and free-entry logic. The
RTL must take the enables from registers: the merge buffer then accepts a write in one cycle and lands it in
its entry in the next, with the gate enables one AND gate from registers. That change is made and benched
(placed at -106.3 ps, with those paths gone and the partition's reset input and the local read select
now worst), and goes into the next pass.

Hold repair after the tree added 8,390 buffers, 7,351 of them on paths between registers (the rest at
inputs and logic outputs, none at the SRAM outputs). They follow from the tree's 390 ps of skew between
gated and free branches, and they fill the channels next to the SRAM pins, where most of the global
route's overflow lies. The worst hold path on the extracted wires is a scan input into its chain's first
flop (-59.8 ps at FF), then paths inside the port (-31.3 ps). The global route's wires give slew misses
on the port's response registers (463 ps against 320 ps), which the skipped repair on routed wires would
have taken.

Spare share after the tree is 2.44% of the instances, under the 2.5% floor of ``checks/spare_spread.tcl``,
since the hold buffers raised the instance count after the spares went in.

The ECO stage on the routed database (``flow/scripts/eco.tcl``) stopped twice in repair_timing, with
``RSZ-0074 Failed to build tree from global routes`` on a net that keeps its detailed wires; a global route
ahead of the incremental mode did not help, since it leaves routed nets alone. The final database is the
detailed route's. Not run in this pass: the shift mode's timing report in the flow (sign-off times it).
