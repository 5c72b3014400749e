lbm_tile: the present top past its trial global route, on tree-stage views
==========================================================================

Tile place 10 takes the top of the present RTL through the tile's trial global route with the trial
gate off, to see where the flow of ``make signoff`` goes after it. It ran with ``make PART_VIEW_STAGE=5_cts
TILE_THREADS=6 build/lbm_tile_on_5_cts/6_1_global_route.odb`` on 5feed8f, in ``build/lbm_tile_on_5_cts``,
beside the partition's own flow from a clean build (``make part-final``, 8 threads). The partition's views
are those of its clock tree stage (``views_5_cts``): the outline, pins and blockages of the routed
partition, timing on estimated wires, and M6 blocked over the whole partition, since the M6 shapes come only
from a final database. The top synthesized to 39,381 cells (5,970 um2) with 10,716 flops, as in tile place 9.

.. image:: lbm_tile_place_10.png

The picture is the legalized placement (``4_place.odb``).

Placement
---------

The regions were shared out as in tile place 9 (spine south 88%, west arm 83% and spine north 86% at 80%
fill), and global placement again stopped on divergence and went back to its iteration 323 at 19.4%
overflow (GPL-0324). Setup repair took the worst path from -353.3 ps to -175.9 ps (TNS -9.24 ns on 251
endpoints, into ``u_noc_bridge/u_outbound/read_pointer[3]``). Unlike tile place 9 on route 9's final views,
the legalization after repair placed every cell (41,997, none failed). From ``4_place.log``::

    spares: 61 sets, 1220 cells at a 16.0 um pitch, 2.95% of 41413 instances
    cross utilization 84.36% (cells 7341 um2, rows 8701 um2)
    fill spine_q0   1041.5 um2 of cells in  1087.4 um2 of rows,  95.8%
    fill spine_q1   1061.5 um2 of cells in  1097.0 um2 of rows,  96.8%
    fill centre       87.5 um2 of cells in    95.9 um2 of rows,  91.2%
    fill spine_q2   1045.6 um2 of cells in  1097.0 um2 of rows,  95.3%
    fill spine_q3   1015.7 um2 of cells in  1087.4 um2 of rows,  93.4%
    fill west_arm   1867.8 um2 of cells in  2118.2 um2 of rows,  88.2%
    fill east_arm   1220.9 um2 of cells in  2118.2 um2 of rows,  57.6%

Trial global route
------------------

From ``trial_route.log``; the make recipe printed its last line and went on::

    overflow spine_q0           2097
    overflow spine_q1            792
    overflow centre                9
    overflow spine_q2           2469
    overflow spine_q3           1408
    overflow west_arm           4058
    overflow east_arm            164
    overflow over_partitions   18435
    overflow reported 29432 in 16706 gcells
    FAIL trial global route: overflow 29432
    the tile goes on to its tree and routing with this overflow (TILE_TRIAL_GATE=0)

Most of the overflow lies over the partitions (18,435), on M6 (46,416 of the congestion report's 67,807
total), where these views block the whole layer. The cross itself overflows by 10,997.

Clock tree
----------

The tree stage (``cts.tcl``) built the trunk (111 clock gates on clk_core, 145 copies, 260 pad buffers)
and then started its first legalization, with the tile's reach of 2,400 by 240 um. That legalization had
not ended after 65 minutes on one thread (68 minutes into the stage), and the run was stopped, as tile
place 5's legalization of the spine was after 45 minutes. The stage therefore wrote no database.

Reading
-------

With the trial gate off, ``make signoff`` would hang in this stage on the present top for an unknown time.
The gate is therefore on by default again: the tile's flow stops at an overflowing trial global route, and
``make signoff`` signs the tile off without a layout, so that each check that needs one fails on the missing
files. ``TILE_TRIAL_GATE=0`` still takes a top that overflows on to its tree.

Not run: the tile's global and detailed routing, extraction and GDS, and every sign-off check of the tile.
The tile on the final views of a fresh partition was not placed, since the partition's ECO rounds had not
ended.
