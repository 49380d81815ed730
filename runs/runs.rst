Runs
====

Each row is one run of the flow on a committed RTL, with the commit that it ran on. Slacks are at the SS corner in
``func`` with the constraints' derates and uncertainty, in ps. Before the clock tree the clocks are ideal, so hold is
not judged and shows as a dash. Figures that rest on the typical-only macro view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - 1e91f94
     - placed and repaired
     - +49.0
     - 0
     - 
     - 
     - 
     - 51,150 synthesized
     - 20,141 placed, 54%
     - ``r01_first_placement.rst``
