lbm_tile: RTL check on tile route 4
===================================

The whole sign-off run on tile route 4 (RTL 03f95eb) failed the ``rtl`` check, while ``equiv`` between the
final netlist and ``synth.v`` passed, and clocks, resets and macro inputs were proved::

    fail outputs: 12 of 342 outputs differ from the RTL: link_e_rx_credit[0], link_e_rx_credit[1], ...
    fail registers: 2040 of 9052 registers' next states differ from the RTL: u_link_e.out_face[0][0], ...
    note: 46 registers of the RTL have no partner: u_link_s.credit_due[1][0], u_link_s.credit_due[1][2], ...
    note: 8 registers of the final netlist have no partner: link_reset_n[0], link_reset_n[1], ...

Shared reset stage
------------------

``top_reset_stage_n`` had no ``keep`` attribute, and it has the same input as the partitions' copies
(``core_reset_stage_n``). Synthesis merged it into ``part_reset_n[7]``. In ``synth.v`` and in the final
netlist the flop ``part_reset_n[7]$_DFF_P_`` drives the net ``top_reset_stage_n``, which feeds ``u_part7``
and the D pins of ``link_reset_n[0..3]``, ``switch_reset_n``, ``bridge_reset_n`` and ``seq_reset_n``.

The check pairs a flop by its instance name before its output net, so that flop was paired with the RTL's
``part_reset_n[7]`` and the RTL's ``top_reset_stage_n`` was left without a partner. The next states of the
seven copies read it and could differ. The four ``link_reset_n`` bits form one vector, so the check took
them for a recoded state register, whose values then clashed, and they lost their partners in both
designs. Every link register with a synchronous reset, the links' ``rx_credit`` and ``tx_up`` and the
switch registers behind the links failed from there. The shared stage now carries ``(* keep *)`` like
the copies (f2f399d).

Link arrays
-----------

The flow's ``memory -nordff`` (flow/scripts/synth_names.tcl) widens each unpacked two-entry array of the
link into one word, so ``credit_due[1][0]`` becomes ``credit_due[0][3]``. The same holds for
``sw_credit_count``, ``link_credit``, ``header_entry`` and ``payload_entry``. On 03f95eb's switch the check
paired the renamed bits by behaviour. On the switch of 83b510e it did not, and 98 RTL and 80 netlist
registers of the links had no partner. The arrays are now packed (f9f6df9), so every link register keeps
its RTL name. ``memory -nordff -nowiden`` gives the same names, but the script is shared with the
partition, whose netlist it would change.

Results
-------

Each netlist below was synthesized with ``make build/lbm_tile/synth.v``, read without placement into a
database by ``flow/scripts/load.tcl`` and ``write_db``, and checked with
``signoff run signoff/lbm_tile.toml --only rtl -D tile=DIR``. Such a database has no scan, and the check
compares the functional mode only.

.. list-table::
   :header-rows: 1

   * - RTL
     - netlist
     - outputs
     - registers
     - without partner (RTL, netlist)
   * - 03f95eb
     - tile route 4, final
     - 12 of 342 differ
     - 2,040 of 9,052 differ
     - 46, 8
   * - 03f95eb
     - synthesized
     - 12 of 342 differ
     - 2,048 of 8,966 differ
     - 46, 4
   * - 03f95eb, reset stage kept
     - synthesized
     - 342 proved
     - 8,693 of 8,699 proved, random runs pass
     - 1, 0
   * - switch of 83b510e
     - synthesized
     - 12 of 342 differ
     - 2,359 of 8,989 differ
     - 55, 4
   * - switch of 83b510e, reset stage kept
     - synthesized
     - 4 of 342 differ
     - 2,378 of 9,009 differ
     - 98, 80
   * - switch of 83b510e, reset stage kept, link arrays packed
     - synthesized
     - 342 proved
     - 8,683 of 8,689 proved, 2 differences in the random runs
     - 4, 0

The 6 registers that rest on the random runs are ``u_seq.entry[44:45]``, ``u_seq.sw_out_head[25:26]``,
``u_switch.g_input[10].head0[12]`` and ``u_switch.g_input[13].head1[30]``. The tile bench passes on both
changes (60.6 cycles per cell), and the four-state check passes with them on 03f95eb's switch. The packed
arrays add 115 cells and 12.2 um2 to the synthesized top.

Open
----

On the switch of 83b510e the random runs report::

    fail random: 2 differences from the RTL in 64 random runs of 20000 cycles:
      u_switch.g_output[9].head_held_n[12] in cycle 10, u_switch.g_output[8].head_held_n[12] in cycle 21

This is not yet diagnosed. The switch and the E link, each simulated in Icarus against its own module of
the synthesized netlist with random inputs (1,500 to 20,000 cycles, inputs also changed at the falling
edge), show no difference on any output. The four-state check does not build on the switch of 83b510e,
since Icarus rejects ``offer_vc`` in ``lbm_switch.sv`` being used before its declaration. No tile layout
has been built on either change.
