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

The cause is in the next section. The switch and the E link, each simulated in Icarus against its own module of
the synthesized netlist with random inputs (1,500 to 20,000 cycles, inputs also changed at the falling
edge), show no difference on any output. The four-state check does not build on the switch of 83b510e,
since Icarus rejects ``offer_vc`` in ``lbm_switch.sv`` being used before its declaration. No tile layout
has been built on either change.

Switch input register read before it is written
-----------------------------------------------

Both differences come from ``u_switch.g_input[10].head0[12]``, one of the six registers that rest on the
random runs. Bit 12 of an in-tile header is route bit 0, which a link fills only for a request forwarded
from E or W to N or S (the return face, 2 for E and 3 for W). Every header from the E link therefore has
bit 12 clear. The check's optimised reading of the RTL (its Yosys script, run alone) flattens the tile,
finds the register's input constant and drops the register, as flattened synthesis would::

    connect { \u_switch.g_input[10].head0 [24:21] \u_switch.g_input[10].head0 [12] } 5'00000

Synthesis keeps the switch and each link as modules of their own, with ``face`` a port of the link, so
the netlist keeps the flop ``\g_input[10].head0[12]$_DFF_P_``. Its D pin comes from an ``AND3x1`` of the
E link's ``face[0]``. Once loaded it holds 0 like the RTL, and the two differ only if the register is read
before its first load.

The RTL allows that read. The switch registers of the link and bridge inputs load on the sender's pending
flag of each VC, but the switch puts a flit on a VC by its type, and the link passed on the peer's type
field unchanged. A request type on link VC 1 was therefore pushed into the switch's VC 0 register, whose
clock gate had not opened, and the register was marked valid with whatever it held. The credit then went
back on VC 0. The random runs drive the link inputs freely and reach this state. Input 10 reaches only
outputs 8 and 9 (N and S) directly on VC 0, and those two outputs carried the netlist flop's start value
against the RTL's 0. The W link's bit 12 is set for a forwarded request, so both designs keep that flop
and start it from the same state. No other output takes bit 12 from a link input register.

A directed Icarus run of ``lbm_link`` (face E) and ``lbm_switch`` shows the read in the RTL. After reset
and ``rx_up``, one message of type RD on link VC 1 leaves::

    input 10: valid0 1 head0 XXXX0000 to0 xxxxxxxxxxxxxx

A message of type RESP on VC 0 leaves ``valid1`` set over an unknown ``head1`` and ``to1`` in the same
way. The same netlist with that one flop replaced by a tie cell at QN passes the random runs.
``u_switch.g_input[13].head1[30]`` is the same kind of register, since the sequencer sends RESP only, but
the sequencer's input loads on its push, so it is never read before it is written.

The link now sets the type inside the tile from the link VC. A flit of VC 1 is passed on as RESP_ERR when
bit 62 is set and as RESP otherwise, which is how the switch stores a response type. A RESP or RESP_ERR
type on VC 0 becomes the unused type 7, which the partitions drop. A push therefore always finds its
register loaded, and every credit returns on the VC that was charged. The VC 1 header entries no longer
store type bits 63 and 61, so the tile has 16 flops fewer (8,684). The rule is given with the face links
in the interface specification. In the directed run RD on VC 1 now reaches partition 3 as RESP, and RESP
on VC 0 reaches it as type 7.

.. list-table::
   :header-rows: 1

   * - RTL
     - netlist
     - outputs
     - registers
     - random runs
   * - 68c4d9a
     - synthesized
     - 342 proved
     - 8,683 of 8,689 proved
     - 2 differences
   * - 68c4d9a
     - synthesized, ``g_input[10].head0[12]`` tied to 0
     - 342 proved
     - 8,684 of 8,689 proved
     - pass
   * - link VC fix
     - synthesized
     - 342 proved
     - 8,667 of 8,673 proved
     - pass

The six registers that rest on the random runs remain, ``g_input[10].head0[12]`` among them, because a
flop of the netlist cannot be proved equal to a constant of the RTL from a free start state. On the fix
the tile bench passes (14 of 14, 60.6 cycles per cell), as do the design check and the four-state check.
The bench's link peers send only types that agree with their VCs, so the new rule is covered by the
check's random runs and by no bench case. No tile layout has been built on the fix.
