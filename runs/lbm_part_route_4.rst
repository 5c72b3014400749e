lbm_part: fourth pass, routed to GDS
====================================

The fourth pass ran ``make part-final NUM_CORES=8 PLACE_THREADS=8`` and ``make part-views`` on 2afedce, the
head of the branch ``part-write-retime``: the RTL changes that route 3's paths called for, on the flow of
main at 09c5b63. Against route 3 it carries these changes:

- RTL: the merge buffer lands a write one cycle after accepting it, with the entry gates' enables from
  registers; the partition's ``rst_n`` is registered on entry (one copy per unit), and the top's units see
  one more reset register to match; the walker's oldest read waits in a head register, and the hazard
  compare has its own copy of the head's address; the remote-read checker arms only after it has seen its
  reset.
- Synthesis keeps the RTL's state encoding (``fsm_encoding none``), so that registers keep their meaning
  under the RTL's names.
- Floorplan: the height is rounded to a multiple of four row pairs, a whole number of M4 tracks. The
  outline stays 246.24 x 123.12 um; without the rounding the grown netlist gave 247.32 x 123.66 um, whose
  mirrored copies would have had their pins off the tile's tracks.
- Power grid: the SRAM grid's halo equals the placement halo, and a strap pair stands at each end of the
  strips between SRAM columns (the static drop on route 3's placement fell from 14.3 to 2.2 mV on VDD).
- Spares on a 15 um grid. The tree: the SRAMs' clock pins join the register tree after it is built, and
  hold repair may use the kit's hold buffers.

.. image:: lbm_part_route_4.png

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
     - +3.9
     - 0.0
     - -5.7
     - 59,910 cells, 53.16%, spares 103 sets (3.69% of 55,849 instances), SLVT 0%
   * - clock tree and repair
     - -28.1
     - 
     - +14.8
     - 4,064 hold cells (8,390 in route 3), 56%, the SRAMs 2 to 22 um from their register-tree leaves
   * - global route (no repair)
     - -112.5
     - -0.38
     - -57.4
     - overflow 108 (M2 6, M3 1, M4 27, M5 63, M6 11), 739,240 um
   * - detailed route, extracted
     - -68.0
     - -0.34
     - -59.3
     - 2 violations after 10 iterations, 1 h 39 min at 8 threads, 26.5 GB peak

Slack after the tree and on the extracted wires is with both corners loaded in one session: setup at SS,
hold at FF. The own checks on the final database: utilization 56.40% (cells 10,002 um2, SRAMs 7,022 um2,
core 30,184 um2), SLVT 185 of 63,216 cells (0.3%), spares 103 sets, 3.26% of 63,226 instances, worst
point 16.9 um from a set (PASS).

What the figures say
--------------------

Route 3's worst paths (the merge entries' gate enables, -191.4 ps) are gone. The worst setup path now
ends on a lane bank's clock-gate enable, from the lane's ``run`` register (-68.0 ps); the next ones run
from the port's ``write_get`` into the merge buffer's ``landing`` registers (-31.9 ps). Both are short of
logic and long in wire: the gate enable fans out to the banks beside the SRAM columns, and ``landing`` is
read by every entry.

Hold at FF is -59.3 ps on scan paths between lane banks (``word_q`` QN to the next bank's SI). The chain
is stitched by location, and neighbouring banks sit behind different clock gates whose flops arrive up to
100 ps apart on the routed clock wires, while the tree stage repaired them on estimated wires. A chain
order that stays within one gate's flops, or hold repair after global routing, is the fix.

Not run in this record: the flow's ECO stage (it still stops in repair_timing on a routed database).
