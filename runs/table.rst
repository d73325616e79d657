Runs
====

Setup and hold are at the slow corner with 5% derates. Before clock tree
synthesis the clocks are ideal. Overflow and DRC count belong to routing, and
no run has reached it yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `First synthesis <synthesis-first.rst>`_
     - cle_part
     - synthesis
     - +1 ps (estimate)
     -
     -
     -
     -
     - 11,260 um2 cells
   * - `First synthesis <synthesis-first.rst>`_
     - cle_top
     - synthesis
     - +4 ps (estimate)
     -
     -
     -
     -
     - 9,253 um2 cells
   * - `First placement <placement-first.rst>`_
     - cle_part
     - placement, repaired
     - +16.2 ps
     - 0
     - +21.3 ps
     -
     -
     - 13,092 um2 cells, 63.3% of the core
   * - `First placement <placement-first.rst>`_
     - cle_top
     - placement, repaired
     - -74.2 ps (clk_core -28.2 ps)
     - -507 ps
     - +26.6 ps
     -
     -
     - 10,915 um2 cells
