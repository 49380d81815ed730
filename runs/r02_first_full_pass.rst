r02: first full pass and sign-off
=================================

The frozen RTL (commit d50917b, 50,818 cells at synthesis) was taken through clock trees, routing, GDS and the
hand-off views with ``make final handoff``, in the frozen outline of 432.54 x 86.94 um. The whole sign-off run
(``signoff run signoff/plaice_lwe.toml -j 4 --record``) ended in ``SIGNOFF PASS`` with 29 checks passed and
frozen, antenna, levels, faults and record not applicable. ``make checks`` then passed all eight project checks.
The flow took about 8 minutes from synthesis to the views, and the sign-off run 34 minutes.

.. image:: r02_routed.png
   :alt: Routed layout: sixteen macros along the north edge, logic in the band below

Clock trees and routing
-----------------------

The first tree gave the macros no tree of their own, but hung them on the register tree, each through a
``BUFx12f`` above the leaf of its nearest core register. The AXI tree, 103 sinks against 11,239, was delayed at its
root by nine ``BUFx4`` cells to the core tree's mean arrival::

  clock trees balanced with 9 buffers at the AXI root, 10.5 ps apart at SS
  clock core_clk slow  mean insertion delay  282.6 ps
  clock axi_clk  slow  mean insertion delay  279.2 ps
  clock pin slew at most 32.0 ps at SS (gen_lane[1].u_lane.gen_column[7].rows[46]$_DFF_P_/CLK)

Sign-off's port skew, measured against each clock's mean arrival at its port registers, is 24.6 ps for
``core_clk`` (limit 47.2) and 0.6 ps for ``axi_clk`` at SS. The spread over the whole tree is larger: the flow's ``report_clock_latency`` gives 148 ps at
the earliest register and 338 ps at the latest macro clock pin at SS, and timing holds with it.

Global routing gave no overflow on M2 to M7 with no layer adjustment, the tightest gcell at 119% of what detailed
routing can fill. The detailed router went from 5,645 violations after its first iteration to none after its
seventh.

.. list-table:: Slack at each stage, flow reports, ps
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - placement, ideal clocks
     - +34.8
     -
     -
     -
   * - clock trees, repaired
     - +25.4
     - +30.1
     - +233.8
     - +15.0
   * - global route, before repair
     - +1.4
     - +17.6
     - +262.5
     - +1.1
   * - global route, after repair
     - +26.9
     - +39.4
     - +256.2
     - +15.0
   * - detailed route, extracted
     - +35.0
     - +32.6
     - +281.9
     - +10.2

Sign-off
--------

Sign-off times every mode at SS, TT and FF on its own extraction. Its worst slacks, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +43.0
     - +34.4
     - +287.3
     - +12.3
   * - ``bist``
     - +43.0
     - +34.4
     - +287.3
     - +12.3
   * - ``shift``
     - +833.1
     - +34.4
     - +886.0
     - +10.3

The worst setup path at SS runs inside the vertical filter of lane 1, from ``vertical_operand[68]`` to
``vertical_product[107]``. The worst hold of the run, +10.3 ps at FF in ``shift``, runs from the port ``s_axi_wdata[7]`` into ``thresh[7]``.
The macro paths have 132.7 ps of margin at SS at worst (``gen_bank[6]`` read data to ``span_data[50]``), against
the 47 ps that the specification asks for, by the project's own check and the typical-only macro view.

Other figures of the run: static IR drop 1.48% on VDD and 1.63% on VSS (limit 3%), with ideal supplies on the 20
M9 pin shapes of each net; 99.3 mW at TT on the ``workload`` run; no routing violation, open or short on 66,968
signal nets; 458,849 um of signal wire; the DRC deck clean in the 80 windows that it samples; lines 99.55% and
branches 98.93% covered; mutants 29 of 30 (all) and 19 of 20 (control) caught. ``runs/r02_signoff.txt`` and
``runs/r02_checks.txt`` hold excerpts of both reports.

``make signoff`` on a clean clone of commit f155c76 rebuilt everything from synthesis and repeated the run in 43
minutes: ``SIGNOFF PASS``, the record check held all 20 figures to ``runs/signoff.csv``, the routed netlist was
proved equal to the RTL, and the eight project checks passed with the same figures. The layout is the same at a
fixed thread count (the final DEF of the frozen-outline rebuild had the same digest as before). ``make
checks-selftest`` caught 20 of 20 damaged inputs.

A first whole run on the same layout, while the testbench was being changed for the new reset timing, failed
coverage and gatesim on five runs whose checks were wrong (a BIST end counted one edge late, a framing flag
cleared by the testbench itself, and coefficient writes issued while the block was busy) and record, since
``runs/signoff.csv`` did not exist yet. The testbench was corrected, with no RTL change, and this run passed.

What was not checked
--------------------

- The macro has a typical Liberty view only, so every path into or out of a macro, the 47 ps macro margin and
  the macros' power are estimates.
- The kit has one set of extraction rules, so the SS and FF parasitics are equal.
- The DRC deck ran on 80 of the die's 396 windows, and 43,416 markers in 15 rules that stock blocks break too
  were not judged. The macro has no layout and is a black box in DRC and LVS, and LVS traced metal and vias to
  the cells' pins without extracting devices.
- The sign-off RTL comparison rests 1,104 of its 35,526 compare points on 20,000 random cycles. The equivalence
  job on the routed netlist (``make equiv_final``) proved the whole netlist equal to the RTL.
- IR drop is static, with ideal supplies at the M9 pins.
- Two mutants survive, and the testbench section of the plan says why neither can reach an output.
