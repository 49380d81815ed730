r06: repeated-read hold and gated idle registers
================================================

Run r04 drew 62.2 mW at TT on the sustained workload, against the specification's goal of 50 mW. Its power report
(``power/instances.tsv``) left 11.2 mW in the macros' Liberty views on top of the fixed 40 mW, 7.4 mW of it in the
four coefficient copies, and 3,099 registers that took the power of a register clocked in every cycle. Two further
attempts followed from these figures, specified in the plan's "Repeated reads and idle registers" before the RTL
(commit 4a60ab6):

- **Repeated reads.** A gated macro keeps the word of its last access at its output, so a functional read of the
  address that the macro last read, with no write or BIST access between, need not reach the macro. The wrapper
  parameter ``REPEAT_HOLD``, set in the reference banks and the coefficient copies, holds that address and a valid
  bit, and such a read then clocks neither the macro nor its enable. A monitor on the RTL counted 16% to 18% of
  the coefficient reads and 21% to 32% of the reference reads as repeats on the workload.
- **Idle registers.** The loop controller's destination and issue fields, the cost unit's delay and difference
  stages, the source buffer's read word, the coefficient store's staging registers and each collar's BIST input
  registers loaded on a condition but were clocked in every cycle. Each bank now sits behind a clock gate on that
  condition, which also removes the multiplexers of 501 enable registers.

One reviewer who had no part in the change read the plan before the RTL and the RTL diff after it. Its findings are
DR-41 to DR-47 in the design review. Two changed the design: bit 8 of the bypass word now takes the repeated-read
match, so that scan test sees the compare (DR-42), and the six new unit gates keep their reset input low, so the
banks behind them stay as they were through a core reset (DR-45). A unit bench and the project check
``read_repeat`` were written for the hold from the plan by a second author. Its self-test catches six bad wrappers.

Run r05, a clean clone of commit 4b230a9 built with ``make signoff SIGNOFF_FLAGS="-j 6 --record"``, ended in
``SIGNOFF FAIL`` on the ``rtl`` check alone: the cost unit's unpacked array of predicted rows, written on two clocks
once its last two rows moved behind a gate, read as a memory cell that no Liberty file holds. The array is now
packed (commit 79adbad). Run r05's figures were not recorded.

Run r06 is a clean clone of commit c2fe18e, rebuilt with ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in 36
minutes, with CI running beside it for its first 13 minutes. It ended in ``SIGNOFF OPEN``: 26 checks passed, and
coverage, mutants and the power goal are open, each on its row in ``tb/pending``. The routed netlist was proved
equal to the RTL, and all 11 project checks passed. The final DEF has the same digest as the development build
(sha256 19572239...). Excerpts are in ``r06_signoff.txt``.

.. image:: r06_units.png
   :alt: Placed cells colored by unit, with the macro row along the north edge

.. image:: r06_routed.png
   :alt: Routed layout

Power
-----

.. list-table:: Power at TT on the sustained workload, mW (sign-off, estimate)
   :header-rows: 1

   * - group
     - r03
     - r04
     - r06
   * - macros (40.0 of it the specification's figure)
     - 87.75
     - 51.21
     - 49.63
   * - clock network
     - 3.70
     - 3.39
     - 3.13
   * - sequential
     - 5.25
     - 5.22
     - 4.24
   * - combinational
     - 2.70
     - 2.42
     - 2.42
   * - total
     - 99.40
     - 62.24
     - 59.42
   * - leakage, within the groups above
     - 2.09
     - 2.09
     - 2.09

The coefficient copies fell from 7.38 to 6.25 mW and the reference banks from 2.96 to 2.50 mW, which is the
repeated-read hold. The source macros stayed at 0.87 mW, since none of their reads repeats. The register gates cut
the sequential group by 0.98 mW and the clock network by 0.26 mW. With every macro idle the figure would still be
59.42 - 7.56 = 51.9 mW, where 7.56 mW is what the macros' Liberty views charge above their leakage. The goal of
50 mW is therefore out of reach of any design change while sign-off adds the specification's 2.5 mW for a macro
accessed every cycle to every macro. This was the third attempt, after the macro clock gates of run r04, and the
goal stays open in ``tb/pending`` with this figure and cause.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - figure
     - r04
     - r06
     - source
   * - setup at SS, ``func`` and ``bist``
     - +30.2 ps
     - +28.7 ps
     - sign-off
   * - setup at SS, ``shift``
     - +612.8 ps
     - +610.8 ps
     - sign-off
   * - setup at FF, ``func`` and ``bist``
     - +272.2 ps
     - +267.6 ps
     - sign-off
   * - setup at FF, ``shift``
     - +792.2 ps
     - +791.4 ps
     - sign-off
   * - hold at SS, every mode
     - +37.6 ps
     - +36.2 ps
     - sign-off
   * - hold at FF, every mode
     - +13.9 ps
     - +13.7 ps
     - sign-off
   * - macro margin into the macros (estimate)
     - 192.5 ps
     - 170.3 ps
     - ``macro_margin`` check
   * - macro margin into the gate enables (estimate)
     - 156.4 ps
     - 100.0 ps
     - ``macro_margin`` check
   * - macro margin out of the macros (estimate)
     - 70.5 ps
     - 85.6 ps
     - ``macro_margin`` check
   * - IR drop, VDD and VSS
     - 1.09%, 0.94%
     - 0.96%, 0.91%
     - sign-off
   * - power at TT, workload (estimate)
     - 62.2 mW
     - 59.4 mW
     - sign-off
   * - cells, synthesized and placed
     - 56,255, 68,592
     - 54,380, 66,072
     - sign-off
   * - utilization at the floorplan, routed
     - 54.9%, 58.0%
     - 54.6%, 57.6%
     - ``utilization`` check
   * - routed wire length
     - 500,074 um
     - 499,547 um
     - sign-off
   * - port skew at SS, ``core_clk``
     - 12.1 ps
     - 11.2 ps
     - sign-off
   * - March C- on all macros
     - 2,565 cycles
     - 2,565 cycles
     - bench ``+test=bist``
   * - candidate rate, workload and worst case
     - 285, 293 cycles
     - 285, 293 cycles
     - bench, ``candidate_rate`` check
   * - scan chains
     - 8 of 1,546 flops
     - 8 of 1,559 or 1,560 flops
     - ``chain_lengths`` check

The cells fall by 1,875 at synthesis, below release 1.0's 55,444, since the gates replace the enable multiplexers,
and the 108 registers of the hold add 13 flops to each chain. The enable margin fell from 156.4 to 100.0 ps,
because the address compare now lies on it (DR-41). Its worst path starts at the coefficient store's
``commit_valid``, which the compare does not lengthen, so the figure follows the layout as much as the logic.

.. list-table:: Clock arrivals, nominal delays without OCV, ps (``make insertion``)
   :header-rows: 1

   * - corner
     - pins
     - r04 min, mean, max
     - r06 min, mean, max
   * - SS
     - core registers
     - 286.7, 297.7, 315.8
     - 292.5, 304.3, 315.1
   * - SS
     - macros
     - 299.9, 304.6, 309.5 (9.6 apart)
     - 300.2, 304.8, 310.0 (9.8 apart)
   * - SS
     - AXI registers
     - 310.8, 311.3, 311.9
     - 310.5, 311.0, 311.7
   * - FF
     - core registers
     - 169.2, 177.1, 187.6
     - 174.1, 182.9, 190.5
   * - FF
     - macros
     - 173.2, 175.6, 177.8 (4.6 apart)
     - 174.7, 177.5, 181.0 (6.3 apart)
   * - FF
     - AXI registers
     - 180.3, 180.7, 181.1
     - 180.2, 180.8, 181.1

The core tree's mean insertion delay rose by 6.6 ps at SS, and the AXI tree now arrives 6.7 ps after it (13.6 ps in
r04). The macros' mean is 0.5 ps after the registers' at SS. The 34 new gates are sinks of the core tree, and the
12 ``u_held_gate`` cells each drive the eight ``held_addr`` registers of their wrapper.

Coverage and mutants
--------------------

Both checks stopped at the failing run ``+test=bist_test_mode`` of the test-mode bench, as in r04. A development
run on the RTL of r06 with that run left out (its own configuration and ``--out``) gave 99.55% of lines and 98.92%
of branches, 30 of 30 mutants over all modules and 18 of 20 in control logic, after nine mutants that change only a
RAM's idle pins, unused reads or scan mode were set aside and redrawn. One survivor is r04's (``count == 2'd2``
stuck at 1 in the cost unit's tag counter). The other inverts the next state of ``held_valid`` in reference bank 6:
a write then marks the held word valid, and a read of the same address right after it returns the old word. The
``read_repeat`` check catches that fault in its unit bench (DR-43), but no run of the design bench reads a
reference word right after writing it, and a unit bench cannot count for a mutant that names one instance of the
top. A design bench run that does so is still to be written.

What was not checked
--------------------

- The macro has a typical Liberty view only and no layout, so the macro margin, power and IR drop are estimates.
- The kit has one set of extraction rules, so SS and FF use equal parasitics.
- DRC with seeds 2 and 3 found no marker on the layout of run r05, and with seed 2 none on the layout of r06.
- Mutants of other seeds were not drawn for this RTL.
- The repeated-read hold is checked on the RTL only, in the unit bench and the design bench. The next-state logic
  of ``held_valid`` cannot be tested by scan (DR-42).
