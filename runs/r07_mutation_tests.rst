Run r07: tests for the surviving mutants
========================================

Run r07 is the whole sign-off of commit 5de7483 from a clean clone (``make signoff SIGNOFF_FLAGS="-j 8
--record"``, 31 minutes, ``r07_signoff.txt``). The RTL, the constraints and the flow are those of run r06, and the
flow wrote the same final DEF (sha256 19572239...), so every layout, timing and power figure of
``r06_power_attempts.rst`` stands for r07, and ``signoff.csv`` was written again with equal figures. The verdict is
``SIGNOFF OPEN``, with the same three open items as r06: the power goal, and coverage and mutants, which fail
only on the test-mode bench's run ``+test=bist_test_mode``.

Cause
-----

In run r06's default draw of the mutation check, the inverted next state of ``held_valid`` in reference bank 6
survived the design bench, because no run read a reference word right after writing it. Development runs of the
review draws ``--seed 2`` and ``--seed 3`` on the same RTL left 14 more survivors.

Changes
-------

- The design bench run ``+test=edges +next=short`` became ``+test=edges +next=corner``. The design check allows
  twelve design bench runs, and twelve were in use. The new ``corner`` scenario (``model/gen_cases.py``) has four
  superblocks of four blocks that end on ``last_block``, as ``short`` did, and its last two blocks read only row
  127 from column 101 on, so that the first access to bank 6 after each tile load reads the word just written.
  ``short`` still runs in ``+test=bypass``.
- A new extra bench, ``plaice_lwe_macro_access_tb`` (``tests/macro_access_tb.sv``), applies six core resets of
  the minimum eight cycles while the units are busy, replays the workload case after each and checks every result.
  A checker in each macro model fails an access inside a core reset and a repeated read that reaches a reference
  bank or coefficient copy.
- The design review answers every survivor in rows DR-48 to DR-51.

Results
-------

The mutation figures come from the release run of commit 5de7483 (``r07_release.txt``), which counts the design
bench alone, and from development runs of the review draws with the development configuration (both extra
benches, ``+test=bist_test_mode`` left out). The review draws' "before" figures are from the same runs on the
RTL of r06 without the new tests.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - draw
     - before (RTL of r06)
     - after (commit 5de7483)
   * - default, all modules
     - 30 of 30
     - 30 of 30
   * - default, control
     - 18 of 20 (survivors 99, 105)
     - 19 of 20 (survivor 105, argued in DR-50)
   * - seed 2, all modules
     - 25 of 30
     - 25 of 30 (five survivors argued in DR-51)
   * - seed 2, control
     - 18 of 20
     - 19 of 20 (survivor 97, argued in DR-49)
   * - seed 3, all modules
     - 28 of 30
     - 28 of 30 (survivors 15 and 29, DR-49 and DR-51)
   * - seed 3, control
     - 15 of 20
     - 16 of 20 (survivors 91, 93, 98 and 99, DR-49 to DR-51)

Coverage on the design bench stays at 99.55% of lines and 98.92% of branches. Seed 2's 25 of 30 is below the 26 of
30 that the bars ask of the default draw.

Unchecked
---------

- The catch of mutant 99 depends on an odd number of idle cycles between the last write to bank 6 and the read
  that follows it, which the random stream gaps gave in three of the four tile loads. A change of the bench's gap
  sequence could let it survive again.
- The arguments of DR-49 to DR-51 were checked by simulation against the design in every bench run, not proved.
- The review draws were run again on the RTL and benches of commit 5de7483, with the development configuration
  and both extra benches, and gave the figures above with the same survivors. They are development runs, not
  recorded ones.
