lbm_part: route 7 rebuilt from a fresh checkout
===============================================

Since route 7 (its sign-off is ``runs/lbm_part_signoff_8.txt``), the shared stage scripts ``cts.tcl``,
``global_route.tcl`` and ``eco.tcl`` changed where the tile differs from the partition, and
``noc_nets.tcl`` was added. The partition makes the same calls as before, but its stamps in the working
build are stale, and ``make`` would run its stages again. This run shows what it then builds.

Run
---

``make part-final PLACE_THREADS=8`` in a fresh checkout of 897d551 in another folder. Its build folder
held a copy of route 7's, but every stamp named the other checkout's paths, so every stage from synthesis
on ran again (synthesis, floorplan, grid, scan, placement, tree, global and detailed route, three ECO
rounds, the final stage). The outputs were compared with route 7's:

.. list-table::
   :header-rows: 1

   * - output
     - compared with route 7's
   * - ``synth.v``, ``4_1_global_place.odb``, ``5_cts.odb``, ``6_1_global_route.odb``, ``6_route.odb``
     - the same bytes
   * - ``6_3_eco.odb``, ``6_4_eco.odb``, ``6_5_eco.odb``, ``final.odb``
     - differ (``final.odb``: 28 bytes of 277,613,870, the same size); not traced
   * - ``final.def``, ``final.v``
     - the same bytes
   * - ``final.spef``
     - the same but for its ``*DATE`` line
   * - ``final.gds``
     - the same records but for the 168 dates of the library and its structures (checksum of every other
       record)

The GDS rule stopped the first time: the layer file for KLayout (``klayout.lyt``) was the copied one,
which names the LEFs relative to the other checkout, so the stream lost its vias (``Invalid via name``),
and the rule's own check of the stream's log failed on it. The layer file is rebuilt only when a LEF
changes, not when the checkout moves; in an empty build folder it is always written anew. With it written
again the GDS compares as above.

So ``make`` rebuilds route 7's layout, netlist and parasitics from the committed files, and the script
changes since route 7 do not change the partition.
