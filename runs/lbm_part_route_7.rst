lbm_part: route 7, three ECO rounds on route 6
===============================================

Route 6's routed database (RTL 03f95eb) left five sign-off misses, all small: setup -7.6 ps on one lane
gate enable, hold -3.1 ps at FF on six scan-in pins, clock slew 70.7 ps at TT on 16 lane register pins,
53 pins over the slew limit at SS with 23 ports left on logic, and 12 M4 shorts at two SRAMs' pins. Route
7 takes that database through the ECO stage (``flow/scripts/eco.tcl``) three times, 8 threads, and then through
the final stage, the GDS and the views, with the Makefile's commands.

.. image:: lbm_part_route_7.png

The ECO stage
-------------

The stage extracts the routed wires and repairs on them:

- Clock leaves whose far sinks are over 58 ps of slew at SS are split in two halves along their longer
  side, each behind a BUFx12f at the half's centre. The lane's word registers hang 8 or 9 flops on a leaf
  spread over about 30 um, and the wire alone took their slew to 70 ps at TT.
- ``repair_design`` with 10 ps of slew margin.
- A BUFx4 next to every port pin whose net reaches logic. Timing repair had taken out the port buffers of
  ``seq_omega``, ``seq_start``, ``sw_in_head``, ``sw_in_valid``, ``sw_out_credit`` and ``scan_out[3]``.
- Setup, then hold with a 10 ps margin in the functional mode and under the shift mode's case analysis.

Its first version ran a full global route before the incremental one, and the detailed router then
routed every net again over its old wires::

    Completing 30% with 1129666 violations.
    elapsed time = 00:02:26, memory = 31420.74 (MB).

Taking the guides from the database and clearing the guides of the nets that keep their wires gave the
same (1,143,383 at 30%). This router does not route incrementally, so the stage now destroys every signal
wire and routes the whole level again on its guides, which the incremental global route has renewed for
the changed nets. That costs a full detailed route (38 to 46 minutes, 28 GB), and gives the router its
first rounds again on the whole level.

The first round's new clock leaves have no parasitics until they are routed, so its hold repair did not
see their extra insertion delay. Routed, the scan paths into the split leaves missed hold by up to 18.1 ps
(``u_lane/stage_pick[107]`` to ``word_q[10]/SI``, capture clock 264.5 ps against 210.7 ps). The second
round repairs them on the extracted leaves.

The whole sign-off run after the second round (``lbm_part_signoff_7.txt``) passed every check in
substance but one: 7 pins were 0.3 to 5.7 ps over the 320 ps slew limit at SS, in the FMA's logic
(``u_lane/g_fma[1].g_unit.u_fma/_11714_/A``, 325.7 ps), which the second round's repair had left under its
10% margin before its routing. Routing every net again moves slews by a few percent, so the third round
repairs slew with a 20% margin (``ECO_SLEW_MARGIN=20``). The partition's flow takes all three rounds
(``PART_ECO=1``). lvs, routing, slack and clocks failed in that run only because their route-6 pending rows
had become stale.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 6
     - round 1
     - round 2
     - round 3 (route 7)
   * - setup, extracted, SS
     - -7.6 ps
     - +2.6 ps
     - +5.1 ps
     - +7.8 ps
   * - hold, extracted, FF
     - -4.1 ps
     - -18.1 ps
     - +8.5 ps
     - +3.5 ps
   * - changes
     -
     - 19 leaves split, 56 slew buffers and 7 resized cells, 24 port buffers, 2 cells resized for setup,
       87 hold buffers (214 cells)
     - 1 leaf split, 1 slew buffer, 1 resized cell, 33 hold buffers (37 cells)
     - 58 slew buffers and 3 resized cells (42 nets over the 20% margin), 16 hold buffers (77 cells)
   * - router violations
     - 12 after ten rounds
     - 0 after nine rounds (46 min, 28.2 GB)
     - 0 after seven rounds (38 min, 28.0 GB)
     - 0 after nine rounds (44 min, 28.0 GB)
   * - utilization
     - 56.59%
     -
     - 56.69%
     - 56.72%

Own checks on route 7's final database: utilization 56.72% (``checks/utilization.tcl``), SLVT 193 of
64,035 cells (0.3%), 103 spare sets (3.22% of instances) with the worst point 16.4 um from a set, the four
scan chains flushed on the final netlist, and the four-state and normal-register checks pass
(``build/checks``).

The whole sign-off run after the second round is in ``lbm_part_signoff_7.txt``. The one on route 7's final
database (``lbm_part_signoff_8.txt``) ends in SIGNOFF PASS with 28 checks passing: setup +6.2 ps and hold
+3.5 ps in every mode and corner, routing, drc and lvs clean, ir, electrical and clocks within their limits,
and the mutant draw on the new bench with survivors 93, 105 and 107 only::

    SIGNOFF PASS lbm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
