lbm_part: fifth pass, routed to GDS
===================================

The fifth pass ran ``make PLACE_THREADS=8 NUM_CORES=8 build/lbm_part/final.gds`` and ``make part-views`` on
05a9470, from an empty ``build/``. Against route 4 it carries these changes:

- RTL: the FMA's stage-1 register holds only the 144 product-row bits that can change, and stage 2 only
  carry bits 76:1 (from 308 and 77). Synthesis had replaced the constant flops by constants, so the
  sign-off check ``rtl`` could not match 118 registers after them. The partition synthesizes to 55,932
  cells (from 56,004) and 10,691 flops (from 10,693).
- Clock tree: each SRAM clock pin hangs on its register-tree leaf through a BUFx8 of its own beside the
  pin. A pin is 25 fF, as much as fifty flops, and two SRAMs on one leaf had raised its slew past 100 ps.
  On route 4's placement the worst clock slew after the tree fell from 109 to 65 ps at SS, and from 42
  pins over 60 ps to 6.
- The ECO stage repairs slew before timing (see below; it was not used in the end).

.. image:: lbm_part_route_5.png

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
     - -35.0
     - -1.10
     - -6.2
     - 59,907 cells, 53.13%, spares 103 sets (3.69% of 55,846 instances), SLVT 0%
   * - clock tree and repair
     - -150.8
     - -0.41
     - -0.3
     - hold repair: 4,347 endpoints, 114 hold cells and 48 resized; setup skew 246.5 ps (u_lane/run to
       u_lane/u_pipe_gate)
   * - global route (no repair)
     - -127.5
     - -3.45
     - -31.7
     - overflow 210 (M2 2, M3 31, M4 76, M5 100, M6 1)
   * - detailed route, extracted
     - -146.9
     - -4.90
     - -18.9
     - 26 violations after 11 iterations (22 shorts, 3 spacing, 1 end of line), 608,378 um of wire,
       1 h 04 min at 8 threads, 26.6 GB peak

Slack after the tree and on the extracted wires is with both corners loaded in one session, setup at SS
and hold at FF. The own checks on the final database (``make build/checks/lbm_part.*.log``): utilization
56.38% (cells 9,996 um2, SRAMs 7,022 um2, core 30,184 um2), SLVT 188 of 63,258 cells (0.3%), spares PASS
with the worst point 15.9 um from a set, four-state PASS, normal registers PASS.

What the figures say
--------------------

Hold at FF improved from -59.3 ps to -18.9 ps, since the SRAM leaves no longer carry 50 fF each.

Setup is worse than route 4 (-146.9 against -68.0 ps) on a few endpoints. The worst paths come from the
switch port's inputs: ``sw_in_head`` reaches the enables of the port's clock gates ``u_port/u_head_gate``
(-146.9 ps) and ``u_second_gate`` (-126.3 ps) and the response entries (-101.4 ps). The inputs arrive
500 ps after the registers' mean clock, and the tree clocks a gate about 200 ps before that mean, by the
delay of its gated branch. Route 4's tree happened to clock these gates later. The fix is in the RTL: the
port's registers take plain load enables, or the gate enables come from registers, since the plan gives
clock gates to the lane banks, the merge buffer and the link FIFOs and not to the port. The next worst
path, ``u_port/local_rd_check_addr`` to ``local_rd_addr`` (-95.5 ps), is a compare and select in one
cycle.

The 26 router violations lie at the M4 pins of ``u_sram4``, ``u_sram6`` and ``u_sram9`` (15) and in the
logic (11).

The ECO stage
-------------

With ``PART_ECO=1`` the ECO stage read the routed database, repaired 40 slew violations (48 buffers),
resized 105 cells for setup and added 181 hold buffers, 381 cells and 749 nets in all. Its detailed route
then counted 1,187,086 violations at 30% of the first iteration and 2,602,146 at 80%, at 34 GB, and was
stopped. The stage routes every net globally before the incremental mode starts (timing repair needs
global routes), so every net has new guides, and the router reroutes all of them over their existing
wires. The final database was then written from the detailed route (``PART_ECO=0``). The ECO stage has to
keep the detailed wires of unchanged nets out of the router's work before it can be used.

Not run in this record: the partition's whole sign-off run (``runs/lbm_part_signoff_5.txt``), the scan
shift simulation (running when this was written).
