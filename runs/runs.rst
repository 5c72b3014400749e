Runs
====

Timing is at SS in the functional mode. Before the clock tree it uses ideal clocks and wires estimated from
the placement.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells and macros)
     - record
   * - place 1
     - lbm_part
     - detailed placement
     - -179.6
     - -59.5
     - +13.7 (ideal clock)
     - not routed
     - not routed
     - 15,437
     - lbm_part_place_1.rst
