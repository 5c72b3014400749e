lbm_tile: fifth pass, the switch of 83b510e
===========================================

The placement of the switch change (83b510e, ``runs/lbm_tile_route_4.rst``) was carried through the tree,
global routing, one round of the detailed router, the final stage and the GDS, on the views that partition
route 6's final database gives (one session a corner), with setup repair after the tree now on. The stages
were run by hand with the Makefile's commands, 6 threads, in a folder of their own. No sign-off run was
made on it, since the RTL check's fix (``runs/lbm_tile_rtl_check.rst``) landed while it was routed, and
tile route 6 is built on that.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - tile route 4 (03f95eb)
     - tile route 5 (83b510e)
   * - placement, ideal clocks
     - -196.4 ps clk_core, -31.2 ps clk_noc
     - -6.1 ps clk_core, +4.8 ps clk_noc
   * - after the tree (setup repair off in route 4)
     - -250.2 ps, hold +11.7 ps, 2,459 hold buffers
     - -5.7 ps, hold +13.9 ps, 3 hold buffers and 32 resized cells
   * - trunk, partition pins + inside, top flops
     - 341.3 + 407.4 ps, 748.8 ps
     - 340.0 + 366.3 ps, 710.9 ps
   * - global route, overflow
     - 111,745 (M6 50,461)
     - 82,790 (M6 37,534, M4 10,181, M3 9,968)
   * - global route, setup / hold
     - -335.1 / -21.0 ps
     - -110.8 / -47.1 ps
   * - detailed route, first round
     - 156,316 violations, 40 min
     - 115,580 violations, 36 min, 15.8 GB
   * - extracted, setup / hold
     - -470.7 / -25.2 ps
     - -224.7 / -22.6 ps, TNS -77.8 ns

The partitions' routed views put 366 ps of clock inside the partition, 41 ps less than the tree stage's
views of route 4 did, and the top's flops are balanced to 711 ps instead of 749.

The worst extracted path now runs from a switch input's valid flag through the output's group logic
(``u_switch/g_input[2].valid0`` to ``g_output[1].data_held_n[48]``, -224.7 ps). It is made by the routing
in the cross, not by the logic: a BUFx2 drives 30.7 fF (254 ps slew), an AO21 339 ps, and the launch flop's
clock arrives 110 ps after the capture flop's, on clock wires that detour round the crowded centre.

::

      3   30.7  254.4  107.9 1211.2 ^ u_switch/place8714/Y (BUFx2_ASAP7_75t_R)
      3   21.9  339.2  272.6 1684.3 ^ u_switch/_12017_/Y (AO21x1_ASAP7_75t_R)
                       879.3  clock network delay (propagated), launch
                       768.9  clock network delay (propagated), capture
                              -224.7   slack (VIOLATED)

What it shows
-------------

- The switch change halves the tile's placed and routed setup miss and takes a quarter off the global
  overflow, but the cross still holds about twice the top logic that its tracks can wire (71.7% of the
  cross at placement, against the plan's 17,000 cells).
- The partition's final views, written one corner a session, move the top's tree by 38 ps against the
  tree stage's views. The tile is balanced and repaired on them from now on.
- The routing figures are those of one detailed-route round on an overflowing global route, so timing
  after routing is set by detours. They decide nothing about the logic's own speed.
