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
   * - r02
     - d50917b
     - routed, GDS, views, whole sign-off: ``SIGNOFF PASS``
     - +43.0 (sign-off), +35.0 (flow)
     - 0
     - +10.3 at FF
     - 0
     - 0
     - 50,818 synthesized, 61,854 routed
     - 9,436 in cells, 55.8% with the macros
     - ``r02_first_full_pass.rst``
   * - r03
     - b224834
     - test-mode bypass, post-route ECO, routed, GDS, all hand-off views, whole sign-off from a clean clone:
       ``SIGNOFF PASS``
     - +33.6 (sign-off), +28.5 (flow)
     - 0
     - +13.5 at FF
     - 0
     - 0
     - 55,444 synthesized, 66,671 routed
     - 10,145 in cells, 57.7% with the macros
     - ``r03_bypass_and_eco.rst``
   * - r04
     - 2a48db9
     - macro clock gates and trunk, kept pins, routed, GDS, all hand-off views, whole sign-off from a clean clone:
       ``SIGNOFF FAIL`` (power goal, a test-mode bench run and one rounded view figure; see the record)
     - +30.2 (sign-off), +25.4 (flow)
     - 0
     - +13.9 at FF
     - 0
     - 0
     - 56,255 synthesized, 68,592 placed
     - 10,266 in cells, 58.0% with the macros
     - ``r04_macro_clock_gates.rst``
   * - r05
     - 4b230a9
     - repeated-read hold and register gates, routed, whole sign-off from a clean clone: ``SIGNOFF FAIL`` (the
       ``rtl`` check read an inferred memory cell; figures not recorded)
     - 
     - 
     - 
     - 0
     - 0
     - 54,434 synthesized
     - 
     - ``r06_power_attempts.rst``
   * - r06
     - c2fe18e
     - r05 with the cost unit's rows packed, routed, GDS, all hand-off views, whole sign-off from a clean clone:
       ``SIGNOFF OPEN`` (power goal and a test-mode bench run, both listed)
     - +28.7 (sign-off), +21.0 (flow)
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 54,380 synthesized, 66,072 placed
     - 10,110 in cells, 58.0% with the macros
     - ``r06_power_attempts.rst``
   * - r07
     - 5de7483
     - r06 with the ``corner`` scenario and the macro access bench, same final DEF, whole sign-off from a clean
       clone: ``SIGNOFF OPEN`` (as r06)
     - +28.7 (sign-off)
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 54,380 synthesized, 66,072 placed
     - 10,110 in cells, 58.0% with the macros
     - ``r07_mutation_tests.rst``
   * - r08
     - f7ee813
     - r07 with the power goal restated, the test-mode bench's contents check on the core clock and the
       ``corner`` scenario set by construction, same final DEF, whole sign-off from a clean clone:
       ``SIGNOFF PASS``
     - +28.7 (sign-off)
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 54,380 synthesized, 66,072 placed
     - 10,110 in cells, 58.0% with the macros
     - ``r08_power_goal_and_bench.rst``
   * - r09a
     - 7856370
     - spare clusters and metal revision, whole sign-off from a clean clone: ``SIGNOFF FAIL`` on ``rebuilt`` alone,
       the committed views being release 1.1's
     - +34.9 (sign-off)
     - 0
     - +13.8 at FF
     - 0
     - 0
     - 55,211 synthesized, 68,483 placed
     - 10,380 in cells, 58.8% with the macros
     - ``r09_spare_cells.rst``
   * - r09
     - a2cab32
     - r09a with the views written again, same final DEF, whole sign-off from a clean clone: ``SIGNOFF PASS``
     - +34.9 (sign-off)
     - 0
     - +13.8 at FF
     - 0
     - 0
     - 55,211 synthesized, 68,483 placed
     - 10,380 in cells, 58.8% with the macros
     - ``r09_spare_cells.rst``
   * - r10a
     - 449f83f
     - metal revision 1 on release 1.2's routed database, whole sign-off of the revision from a clean clone:
       ``SIGNOFF FAIL`` on ``rebuilt`` alone, the committed constraints of the revision being a dev layout's
     - +4.8 (sign-off)
     - 0
     - +13.8 at FF
     - 0
     - 0
     - 54,660 synthesized (patched RTL), 68,483 placed
     - 10,380 in cells, 58.8% with the macros
     - ``r10_metal_revision.rst``
   * - r10
     - 936da73
     - r10a with the constraints written again, same final DEFs, whole sign-off of the revision from a clean clone:
       ``SIGNOFF PASS``
     - +4.8 (sign-off)
     - 0
     - +13.8 at FF
     - 0
     - 0
     - 54,660 synthesized (patched RTL), 68,483 placed
     - 10,380 in cells, 58.8% with the macros
     - ``r10_metal_revision.rst``
   * - r11
     - 0a78197
     - release 2.0: candidate limit in the RTL, new spare mix and channel clusters, new placement, routed, GDS, all
       hand-off views, whole sign-off from a clean clone: ``SIGNOFF PASS``
     - +31.5 (sign-off), +20.4 (flow)
     - 0
     - +14.2 at FF
     - 0
     - 0
     - 54,544 synthesized, 68,015 placed
     - 10,309 in cells, 58.2% with the macros
     - ``r11_base_revision.rst``
   * - r12
     - 0005595
     - release 2.1: benches ready to lock, candidate assertion after the first reset, mutant proofs; same synthesized
       netlist and final DEF as r11, whole sign-off from a clean clone: ``SIGNOFF PASS``, 13 of 14 project checks
       (one proof timed out)
     - +31.5 (sign-off)
     - 0
     - +14.2 at FF
     - 0
     - 0
     - 54,544 synthesized, 68,015 placed
     - 10,309 in cells, 58.2% with the macros
     - ``r12_benches.rst``
   * - r13
     - d1a8551
     - release 3.0: AXI slave takes an access only on a real handshake and judges ``COEF_INDEX`` on bits 7:0,
       ``clk_core`` and ``rst_core_n`` on the east edge; new layout, whole sign-off from a clean clone:
       ``SIGNOFF PASS``, 14 of 14 project checks
     - +51.3 (sign-off), +44.4 (flow)
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 54,187 synthesized, 68,301 placed
     - 10,352 in cells, 58.3% with the macros
     - ``r13_release30.rst``
   * - r14
     - cda6d77
     - release 4.0: a superblock ends at its last block's result even where a framing error took its tile; new
       layout, whole sign-off from a clean clone: every check but ``rebuilt`` (views of release 3.0) passed,
       13 of 14 project checks (a mutant proof timed out)
     - +48.0 (sign-off), +41.0 (flow)
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 54,374 synthesized, 67,963 placed
     - 10,319 in cells, 58.2% with the macros
     - ``r14_release40.rst``

``signoff.csv`` is written by ``signoff run --record`` and holds the main figures of the last recorded run of each
configuration (r14 for ``plaice_lwe``, r10 for ``plaice_lwe_eco``, whose configuration lives at release 1.3's commit), which every later sign-off run is held to within
2%.
