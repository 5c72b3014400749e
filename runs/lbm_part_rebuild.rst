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

Clean build of the present flow
-------------------------------

``make part-final`` (8 threads, the Makefile's defaults) ran in an empty build folder on 5d24718; the
commits after it up to this record change none of the partition's RTL, stage scripts or settings. It is
the first run of all seven ECO rounds with the present ``eco.tcl``. Route 9 ran its rounds 1 to 6 with earlier
versions of the script. The times are the databases' own:

.. list-table::
   :header-rows: 1

   * - stage
     - written
     - figures (SS setup / hold, ps, at the start of the next stage)
   * - synthesis
     - 16:36:46
     - not timed
   * - placement
     - 16:48:34
     - not timed
   * - clock tree
     - 16:52:15
     - -14.3 setup after the tree
   * - global route
     - 16:58:42
     - -190.5; overflow 584, left to the detailed router
   * - detailed route
     - 17:46:35
     - 0 violations after its 10 rounds; extracted -153.5 / -64.9
   * - ECO round 1
     - 18:42:42
     - 0 router violations; extracted -179.7 / -92.0
   * - ECO round 2
     - 19:32:49
     - 0; +1.5 / -17.9
   * - ECO round 3
     - 20:20:55
     - 0; +14.9 / -14.7
   * - ECO round 4
     - 21:19:17
     - 0; +13.5 / -6.2

Through the detailed route the figures are route 9's (README: after the tree -14.3 ps, global route
-190.5 ps with overflow 584, routed -153.5 ps). The ECO rounds differ from route 9's, whose third round
ended at -14.1 / -17.4 ps. Each round takes 48 to 58 minutes, most of it in the router (27 to 28 GB).
Rounds 5 to 7, the final stage, the GDS and the views had not finished when this record was written, so
the build has no final database yet, and neither ``make signoff`` nor any sign-off run has been made on it.
