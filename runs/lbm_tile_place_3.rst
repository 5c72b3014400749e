lbm_tile: placement with the retimed top, and a first clock tree
================================================================

Two tile runs followed the placement record ``lbm_tile_place_2.rst``, both on partition views written from
the clock tree stage of partition route 2 (placement parasitics, outline 247.3 x 123.7 um, tile 504.6 um
square). Timing is at SS in ``func``; placement figures use ideal clocks.

Run 3 (44ad145, top RTL before the retiming) went on to the clock tree. Run 4 (after 6501e4e, the retimed
top, with spares at a 17 um pitch) was placed only.

Clock tree of run 3
-------------------

::

   0.0     0.0 source latency
   554.2         network latency u_switch/g_input[8].data0[26]$_DFF_P_/CLK
          1480.1 network latency u_link_w/g_in_vc[0].stored_head[19]$_DFF_P_/CLK
   1193.3 source latency u_switch/g_output[0].head_held_n[7]$_DFF_P_/CLK ^
   -414.3 target latency u_part0/clk_core ^

The register tree of clk_core had 10 to 11 levels for 3,337 sinks spread along the two 500 um arms of
the cross, and reached 1,480 ps at the end of the west arm, against 414 ps at the partitions' clock pins.
Setup repair then started from -838.9 ps at 3,121 endpoints and had made no progress after 40 minutes,
so the run was stopped. The stock tree builder, which divides the sinks' bounding box, does not suit
sinks that lie in a thin cross over the whole tile: the cross needs a designed trunk along the spine and
the channel, with taps at even spacing and the partitions' clock pins on the same trunk.

Placement of run 4
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile place 2 (old top)
     - run 4 (retimed top)
   * - clk_core WNS / TNS
     - -398.8 ps / -427.6 ns
     - -170.1 ps / -124.3 ns
   * - clk_noc WNS
     - -339.5 ps
     - -86.2 ps
   * - worst hold (ideal clock)
     - -6.2 ps
     - -6.1 ps
   * - cross utilization
     - 71.5%
     - 71.1% (6,313 of 8,875 um2)
   * - spares
     - none
     - 59 sets, 1,180 cells, 3.16% of 37,326 instances

The worst core path now runs from the inbound FIFO's head register through the bridge's packet decode
and back into the head register (the fetch decision), 20 cells with about 400 ps of wire across the foot
of the spine; the worst NoC paths run from the outbound FIFO's storage to its head register. Both stay
above the -50 ps and -40 ps that placement must reach. The next RTL step is to take the fetch decision
off the decode of the word that the head register holds, and to place the bridge's two FIFOs with their
readers.

Not run: global route and detailed route of run 4, shift mode.
