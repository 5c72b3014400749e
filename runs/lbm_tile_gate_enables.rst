lbm_tile: clock-gate enables from flops
=======================================

After the tile's tree in tile route 2 the worst setup paths, at -216.4 ps, ended on the enables of the NoC
bridge's outbound FIFO entry gates, whose clocks arrive about 150 ps before their flops' clocks. The
enable was decoded in the cycle of the write from the switch's output register of port 12: the response
slot plus the write pointer, folded modulo nine and compared with each entry. The switch's input gates for
the links and the bridge were six to nine gates deep, since those senders decide their flit in the cycle
that presents it.

Changes
-------

- The outbound FIFO registers the entry select and the word in the cycle that takes a write, and writes
  the entry in the next cycle (``LATE_WRITE``). A packet is published from the cycle after its last
  response is taken, so every word lands before its entry is published.
- Each link and the bridge give the switch a flag per VC (``sw_out_pending``) that holds whenever a flit
  of that VC may be sent: the receive buffer's count for requests, the count or an entry waiting for its
  RESP_ERR for responses, and any state but the header state in the bridge. The switch opens the input
  register's gate while the register is empty and the flag is high. The sender's credit keeps a flit from
  reaching a full register, and a word loaded without a flit is never marked valid.
- ``link_X_tx_up`` is its register ANDed with the link's reset (see the bench failure below).

The group registers of the switch keep their enables. A group takes a flit when its arbiter picks one and
the held flit is free or leaving, which the output arbitration decides in the same cycle, and any looser
enable would overwrite a held flit that does not leave. The link's receive buffers and the inbound FIFO
are enabled from the flit at the tile's ports in the same cycle.

Measurement
-----------

The tile was synthesized before and after (``make NUM_CORES=3 build/lbm_tile/synth.v``) and timed in
OpenSTA 3.1.0 at SS with ideal clocks: the Liberty files of ``LIBS_SLOW``, the partition's view from route
4's tree stage (``lbm_part_slow.lib``), the netlist and ``constraints/lbm_tile.func.sdc``. For each ENA pin
the worst path was taken with ``find_timing_paths -to``, and its cells were counted from the launching
flop's output or input port.

.. list-table::
   :header-rows: 1

   * - gates
     - before: worst slack, cells (not buffers)
     - after: worst slack, cells (not buffers)
   * - outbound FIFO entries (9)
     - +243.0 ps, 13 to 15 (13)
     - +825.5 ps, 1 (1)
   * - switch inputs from the links (8)
     - +341.2 ps, 9 to 10 (6 to 9)
     - +655.0 ps, 3 to 6 (1 to 3)
   * - switch input from the bridge (1)
     - +525.2 ps, 6 (5)
     - +678.0 ps, 4 (2)
   * - switch inputs from the partitions and the sequencer (17)
     - +649.1 ps, 2 (2)
     - +648.9 ps, 2 (2)
   * - switch group registers (2)
     - +284.5 ps, 12 to 14 (9 to 12)
     - +244.2 ps, 14 to 17 (11 to 13)
   * - link receive buffers (16), from the link ports
     - +391.0 ps, 2 to 3
     - +391.9 ps, 2 to 3
   * - inbound FIFO entries (3), from ``noc_in_valid``
     - +277.6 ps, 4 to 5
     - +284.5 ps, 4 to 5

The added cells are buffers on high-fanout flops. The group registers' RTL did not change, and synthesis
restructured the switch's arbitration, so their worst enable lost 40 ps and is now the worst of the
top's enables. The worst setup slack of the top is the same in both netlists (-638.1 ps, an INVx1 driving
``seq_face`` to the eight partitions before any buffering), and synthesis gives 8,679 flops and 31,268
cells against 8,602 and 31,179.

Ports and the bench
-------------------

Every output port was traced in every cycle of the ten bench runs, on the RTL before and after. With the
enable changes alone the traces are identical. The ``tx_up`` change makes ``tx_up`` fall one cycle earlier
at a core reset, after which the bench's peers follow their own random course.

The bench run ``reset_both`` fails on the RTL before this change with two of 30 seeds
(``+verilator+seed+14`` and ``+16``)::

   BENCH ERROR at 1801000 ps: link N: tx_up is high during rst_core_n
   reset_both: 15583 core cycles, 4 errors

In both cases ``rst_core_n`` falls exactly on a rising edge of ``clk_core``. The bench counts that edge
as the first with the reset low and requires ``tx_up`` low from the fifth. The synchronizer is set at
once, but the first reset register behind it takes its old value on that edge, and the reset then needs
four more edges to clear the ``tx_up`` register, so ``tx_up`` falls only after the fifth edge. The top's
added reset register took the one edge of margin that there was. ``tx_up`` now falls with the link's
reset register and rises with its own register as before, so it falls at the latest on the fourth edge
that sees the reset low. ``reset_both`` then passes with all 30 seeds.

Not run
-------

The tile was not placed again, so the slack of these enables after the tree is not measured.
