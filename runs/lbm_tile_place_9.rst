lbm_tile: the top of the present RTL in the cross
=================================================

Tile place 9 is the first placement of the top with the link rate of e0bd00e and the sequencer's read port
of bd740b4. It ran with ``make`` from a checkout of bc325e0 plus the two flow changes below, on partition
route 9's views (round 7) with A0's and A1's M6 shapes, 8 threads. The top synthesized to 39,381 cells
(5,970 um2).

.. image:: lbm_tile_place_9.png

The picture is the global placement (``4_1_global_place.odb``), before spares, repair and legalization.

Flow changes
------------

- ``tile_place.tcl`` stopped before global placement on this top (``spine_south has no room for
  u_switch/u_stop1``). It now sizes every unit's stretch at 80% fill first, and a region whose units need
  more than its length shares the length out in proportion and prints the fill that results. The stretches
  of regions with room are as before, within one database unit.
- ``TILE_TRIAL_GATE=0`` lets a top whose trial global route overflows go on to the tree and the router,
  so that a whole sign-off run can count its misses. The gate was on by default in this run's flow. The
  router's default for the tile is its first round only (``TILE_ROUTE_ITERATIONS=0``), as tile routes 4
  to 7 were run.

Results
-------

The regions, from ``4_place.log``::

    placement: cells fill 79.0% of the cross (8701 um2), density 0.89
    region spine_south is over-full: its units need 274.5 um at 80% fill, it has 250.0 um, so they fill 88%
    region west_arm is over-full: its units need 253.6 um at 80% fill, it has 245.2 um, so they fill 83%
    region spine_north is over-full: its units need 268.0 um at 80% fill, it has 250.0 um, so they fill 86%

Global placement did not converge. It stopped on divergence (GPL-0323) and went back to its iteration 324,
with 19.4% overflow. The cells then stood in the cross as follows (``tile_regions.tcl``'s fill on
``4_1_global_place.odb``):

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - rows (um2)
     - fill
   * - spine_q0 (foot)
     - 981.8
     - 1,087.4
     - 90.3%
   * - spine_q1
     - 1,026.7
     - 1,097.0
     - 93.6%
   * - centre
     - 85.1
     - 95.9
     - 88.7%
   * - spine_q2
     - 1,009.4
     - 1,097.0
     - 92.0%
   * - spine_q3
     - 957.6
     - 1,087.4
     - 88.1%
   * - west_arm
     - 1,760.5
     - 2,118.2
     - 83.1%
   * - east_arm
     - 1,148.0
     - 2,118.2
     - 54.2%
   * - cross
     - 6,969.2
     - 8,701.1
     - 80.1%

The stage then inserted 61 spare sets (1,220 cells, 2.93% of 41,580 instances) and 482 buffers in 21
nets for slew and capacitance, and the first legalization passed. Setup repair took the worst path from
-331.8 ps to -171.5 ps (TNS -9.03 ns, 241 endpoints, ending at ``u_noc_bridge/u_outbound/read_pointer[0]``)
with 114 buffers, 344 cells sized up and 481 changed in threshold voltage. The second legalization then
failed::

    [INFO DPL-0034] Detailed placement failed on the following 17 instances:
    [INFO DPL-0035]  u_link_s/_7709_
    [INFO DPL-0035]  u_link_s/g_rx_vc\[1\].g_slot\[1\].payload_stored\[19\]$_DFF_P_
    ...
    [ERROR DPL-0036] Detailed placement failed.

Fourteen of the 17 are link S's cells and three are repair buffers, all at the foot of the spine.

Reading
-------

The top of the present RTL does not fit the plan's cross. Its cells fill 80% of the cross's rows before
spares, repair and the clock tree, and 88 to 94% of the spine's rows, where the links and stops must stand
beside their ports. Only the east arm has room (54%), and it lies away from the ports that the spine's
units serve. The smaller top of 2cb3e8c filled the spine's south half to 84 to 87% after the tree on
placement I, and none of its placements passed the trial global route (2,616 the least,
``lbm_tile_place_8.rst``).

Of the top's 5,972.6 um2 synthesized, sequential cells take 3,125.3 (52.3%). The four links take 2,994.8
um2, the switch's four stops about 2,050, the NoC bridge with its FIFOs 733.9 and the sequencer 186.1
(synthesis report ``synth_stat.txt``). The top therefore has no placement, tree or route on this RTL, and
sign-off checks that need a layout were not run on it. Closing it needs a change of the plan: a top near
its planned 17,000 cells, or a cross with more room than the 10 um channels allow.

Not run: the trial global route, the tree, routing, extraction and every layout check of the tile.
