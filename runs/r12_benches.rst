Run r12: benches ready to lock (release 2.1)
============================================

Run r12 is ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a clean clone of commit 0005595 (47 minutes,
``r12_signoff.txt``). It rebuilt the block from its RTL and ended in ``SIGNOFF PASS`` with 30 checks passed and
nothing open. The routed netlist was proved equal to the RTL. 13 of the 14 project checks passed. The new check, the
mutant proofs, failed because the proof of seed 3's mutant 98 ran out of its 600 s while the machine also ran CI
and the review draws (98 s alone in a development run, 187 to 370 s in others). The five longest proofs now have
1200 s and start first (commit 6d912cf), and the release run of release 2.1 runs them again. The synthesized netlist is byte-identical to run r11's, and the final DEF has sha256
77bd356e3fec52d99f927cfb15336e81e31b894b40cba8e64f0ccc7c1e95a425, the same as run r11's.

Release 2.1 changes the benches and their checks, and in the RTL only the candidate-number assertion, which now
waits for the first core reset. Synthesis drops the register that the assertion reads, since nothing else reads
it, so no cell of the layout changed.

Changes
-------

- The candidate-number assertion fired at 2 ns of ``+test=reset_both`` from a random start with Verilator seed 5,
  before the first reset. It is now disabled until the first core reset has been applied, and the same run passes.
- Five design bench runs start from a random state with their own seed (5 to 9), with the first reset at its
  minimum length in both domains (``+reset=min``): ``reset_both``, ``reset_core``, ``bist +sram_fault=u_macro``,
  ``collide +limit=write`` and ``shear +next=taps``.
- ``+test=reset_both`` takes its write mark before it forks the ``COEF_HI`` write and counts core edges from the
  write's start, so the order of the two branches no longer decides the reset's edge (DR-53). The run passes in
  the project's simulator at core cycle 12,982, where it stopped on the watchdog at 60,278 before, and in
  sign-off's simulator.
- The macro models of the main bench check every macro's pins in every run (DR-48). Reference bank 3 enabled on
  every cycle (seed 2, mutant 100) failed all twelve runs and the skip lost in coefficient copy 1 (seed 3, mutant
  95) the ten that estimate, where only the extra bench ``plaice_lwe_macro_access_tb`` caught them before, which a
  release does not run.
- The isolated latency of ``+test=worst`` (292 cycles) is now the sum of two bench defines of ``design.json``,
  ``LWE_FIRST_CANDIDATE_CYCLES`` (22) and ``LWE_ENGINE_CYCLES`` (267), plus the candidate edge and the result
  register. The run fails without them and when the first candidate would miss the 24-cycle solve budget.
- ``make mutant_proofs`` proves survivors equivalent from reset (design review, section "Answers of release 2.1").

Mutation draws
--------------

Each draw is ``signoff run signoff/plaice_lwe.toml --only mutants`` with ``--seed`` for the review draws, counted
on the design bench alone as at a release. "Before" is release 2.0's RTL with the benches of commit ac046a6, and
"after" those of commit 0005595 (the default draw in run r12, the review draws beside it).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - draw
     - before (all, control)
     - after (all, control)
     - survivors after, and their answers
   * - default
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 106 (proof ``default_106``)
   * - ``--seed 2``
     - 25 of 30, 18 of 20
     - 25 of 30, 19 of 20
     - 2, 22, 25, 26, 98 (proofs), 27 (listed)
   * - ``--seed 3``
     - 28 of 30, 15 of 20
     - 28 of 30, 16 of 20
     - 15, 29, 98, 99 (proofs), 91, 93 (listed)

Sign-off counts a proved mutant as a survivor, since its own proof gives up on it within a minute, so seed 2 stays
at 25 of 30, below the 26 that the bars ask of the default draw. In run r12 ``make mutant_proofs`` proved nine mutants and
the two properties of driving units (the loop controller's job rules and the lanes' row timing), and did not prove
the four deliberately wrong mutants or timings. Seed 3's mutant 98 timed out there, and was proved in 98 s in a
development run of the same proofs. The
three mutants with neither test nor proof, and what was tried for each, are in the design review.

Random-start runs and the lost resets
-------------------------------------

The five random-start runs pass in sign-off's bench in run r12. The lost resets of ``held_valid`` in every
reference bank and coefficient copy (the superset of seed 2's mutant 27) and of ``horizontal_count`` in both lanes
(seed 3's mutant 91) were applied to scratch copies of the RTL and passed all five runs and ``+test=workload`` and
``+test=worst`` from random starts with seeds 11 and 12, in sign-off's simulator. A minimum-length reset clears
both, so no random start shows them. The lost resets of ``stage_valid`` and ``access_lane`` are proved.

Checks that assume a pipeline depth
-----------------------------------

Line numbers are those of commit 27265eb. "Deeper" means a copy with one more register stage on
the reference read path (after the span register, with ``job_start`` one cycle later) or in the solver (the model
registered once more at the end of the schedule, ``done`` one step later), with unchanged results and budgets. Both
copies were run on the twelve design bench runs and on the three extra benches.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - file, line or task
     - what the check assumes
     - fails when deeper (read path / solver)
     - change
   * - ``tb/plaice_lwe_tb.sv`` 49 to 62, ``check_isolated_figure`` (1510), run ``+test=worst``
     - An isolated single-candidate block takes exactly 292 cycles at two lanes: 23 to the edge that takes the
       first candidate, 267 in the engine and 2 in the result register.
     - yes / yes (293 seen on both copies, "expected 292")
     - The figure is now ``LWE_FIRST_CANDIDATE_CYCLES + 1 + LWE_ENGINE_CYCLES + 2`` from the bench defines of
       ``design.json`` (22 and 267, so still 292). The run fails when either define is missing.
   * - ``check_isolated_latency`` (1527)
     - Every isolated block takes the same number of cycles, whatever cycle modulo 8 it ends on.
     - no / no
     - none (relative)
   * - ``test_throughput`` (1498), ``test_limit_reset`` (2846), ``scripts/candidate_rate.py`` (102), goal
       ``candidate_cycles_over_budget``
     - The candidate rate is within 80 + 480 / ``LANES`` cycles (320 at two lanes).
     - no / no (286 on both copies)
     - none (budget of the specification)
   * - ``test_limit_values`` (2855), ``test_limit_reset`` (2789)
     - The superblock takes as many cycles at 12 and 0 as at 9, and no fewer at a higher limit.
     - no / no
     - none (relative)
   * - limit window tracker (783), ``test_limit_write`` (2887)
     - A ``MAX_CANDIDATES`` write governs decisions from the second core edge after the AXI edge that raises
       ``s_axi_bvalid``. Both stages lie behind the decision.
     - no / no. Which blocks are cut depends on when the random writes land, so the counts differ (44, 29 and 42
       writes), and each result matched the model at its count.
     - none (latency stated by the interface specification)
   * - reset monitors (825 to 870), held result (757), BIST request monitor (963)
     - Edges of the reset synchronizers, of ``core_open`` and of the BIST hold.
     - no / no
     - none (not on either path)
   * - ``test_bist`` (2050, 2054), ``finish_bist`` (1942), ``test_bist_test_mode`` (2677)
     - ``bist_done`` 2,568 core edges after the write is taken, ``BIST_CYCLES`` 2,564 and at most 3,000.
     - no / no
     - none (March C- engine, not on either path)
   * - ``test_reset_core`` (2389)
     - A core reset 80 and 180 cycles after a result meets a candidate in the warp.
     - no / no (still inside a 268-cycle warp)
     - none (timing of the stimulus, not a check)
   * - ``test_collide`` (1731), ``queue_late_block`` (1927)
     - The late block's first candidate is offered while the released tile still shows for one cycle. It waits in
       the hold register for the last block's result, so neither stage moves it.
     - no / no (the ``cooldown == 2'd0`` stuck-at-1 fault is still caught on both copies)
     - none
   * - watchdogs: ``cycle_limit`` (176), ``STALL_LIMIT`` (46), ``wait_results`` (1380), ``AXI_TIMEOUT`` (45),
       ``wait_drivers_paused`` (2293), ``wait_idle`` (1400), the 1,500 and 3,000-cycle windows after BIST (2061,
       2067), the 2,000-cycle source wait (2203), ``BIST_MAX + 2000`` (1947)
     - Windows of 1,000 cycles or more against a loop of about 290. The longest run takes 236,137 of its 400,000
       cycles.
     - no / no
     - none
   * - ``FIGURE`` lines (1496, 1503, 2045, 2845)
     - Printed only, no value compared in the bench.
     - no / no. ``candidate_cycles`` 285 to 286 on both, ``worst_candidate_cycles`` 293 to 294 and 293,
       ``reset_limit_candidate_cycles`` 285 to 286, ``bist_cycles`` 2565 on both.
     - none
   * - ``check_late_reads`` (2992), ``test_late_reads`` (3031), ``tb/fakeram_256x64.sv`` (61, 67 to 96),
       ``+reads=late``
     - Read data is used only in the cycle after the read, and each coefficient copy and reference bank changes its
       output on the edge after a read. This is the access pattern of the interface specification, and the added
       stage takes the data in that cycle.
     - no / no (counts change, every bank and copy still changes)
     - none
   * - ``tb/plaice_lwe_bypass_tb.sv`` ``plaice_lwe_wrapper_check`` (42 to 85)
     - A wrapper's ``rdata`` equals the bypass word of the request on the edge before.
     - no / no (the stage lies outside the wrapper)
     - none. It would fail only for a stage inside ``lwe_sram_256x64``, which all 16 macros share.
   * - ``tests/read_repeat_tb.sv`` ``judge`` (228)
     - The wrapper alone returns the read word one edge after the request.
     - no / no
     - none (not run on the copies, since it simulates the wrapper only)
   * - ``tests/macro_access_tb.sv`` 306 to 320, 626
     - Units in reset from core edge 8 to R+6, and resets placed 37 to 291 cycles after given results.
     - no / no
     - none (reset windows, and stimulus timing)
   * - ``tests/macro_clock_tb.sv``
     - A macro edge exactly in the cycles with ``ce_in`` high, output held between accesses.
     - no / no
     - none
   * - ``tests/reset_xcheck_tb.sv`` (8, 9), ``tests/revision_tb.sv``, ``tests/scan_shift_tb.sv``,
       ``tests/scan_capture_tb.sv``
     - Reset settle and check windows, the ``ID`` read, chain lengths from the layout.
     - not run on the copies. None of them reads either path.
     - none
   * - ``model/gen_cases.py`` 624 to 633, ``check_corner`` (661), ``tests/cases/corner.*``, run ``+test=edges
       +next=corner``
     - The corner vectors are timed for 288 cycles between candidates, 270 between blocks and 23 for an invalid
       candidate, so that banks 6 and 7 are first read 871 idle cycles after their write in four superblocks.
     - no / no, but the check loses its fault. With the generator's figures raised by one cycle its own check
       stops ("a stale word in bank 6 changes a result in only 0 superblocks"). A wrapper copy that flips
       ``held_valid`` on idle cycles in bank 6 (DR-43) failed the run with seeds 1 to 5 on this release and passed
       it with seeds 1 to 5 on both deeper copies.
     - none. The vectors are data, and a fix needs new figures in the generator and a new superblock order. The
       specification now says so.
   * - ``tests/cases/*.trace.txt``
     - Per-block trace of samples, candidates, sub-block positions and results. It holds no cycle.
     - no / no
     - none
   * - ``model/lwe_model.py``
     - Bit-exact results, no timing.
     - no / no
     - none
   * - ``tests/faults/late_span_read.patch`` (sign-off ``faults``, not a bench)
     - The context of the span register in ``lwe_ref_tile``.
     - read path copy: the patch no longer applies (``faults`` ERROR). Solver copy: 4 of 4 pass.
     - none. The fault has to be written again for the stage that it removes.
   * - ``scripts/bench_run.py``, ``scripts/macro_clock.py``, two ``[[extra_bench]]`` in
       ``signoff/plaice_lwe.toml``
     - Routes that build the design bench.
     - (route, not a check)
     - They now pass the defines. ``bench_run.py`` refuses an extra bench that holds the design bench with other
       defines than ``design.json``.

Results
-------

The figures of the sign-off run are those of run r11, since the layout is the same:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r11
     - r12
   * - setup slack, SS / hold slack, FF
     - +31.5 / +14.2 ps
     - +31.5 / +14.2 ps
   * - power_mw, goal figure
     - 59.90, 19.90 mW
     - 59.90, 19.90 mW
   * - cells synthesized, placed
     - 54,544, 68,015
     - 54,544, 68,015
   * - bench figures (candidate, worst, BIST, reset limit cycles)
     - 285, 293, 2565, 285
     - 285, 293, 2565, 285
   * - bench simulation time in sign-off
     - 10.8 s
     - 12.2 s

The five random-start runs, the macro access check and the new ``reset_both`` pass in sign-off's ``bench`` (16 of
16 items) and in gate simulation on the synthesized and final netlists (24 of 24). The planted faults still fail
(``faults`` 4 of 4). The layout pictures of run r11 stand for this run.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS="-j 8 --release"`` on a clean clone of commit e44dad8 (40
minutes, ``r12_release.txt``). It ended in ``SIGNOFF PASS`` with 31 checks passed, ``record`` 22 of 22 and
``faults`` 4 of 4. Equivalence passed, all 14 project checks passed with every proof decided, and the final DEF is
run r11's (77bd356e). A first release run of the same commit at ``-j 6`` stopped at ``faults`` with an ERROR,
because the machine's disk filled while sign-off copied the project for its planted faults. Its other 30 checks
had passed. The second run started from a fresh clone after old build folders were removed.

What failed or went unchecked
-----------------------------

- The three survivors above have no answer.
- The links of three proofs to the block are read from the code (design review, section "Answers of release 2.1").
- The ``corner`` vectors would lose the fault of DR-43 on a design one cycle deeper, and ``late_span_read`` would
  need a new patch for a stage on the read path.
- The project's simulator runs the random-start runs from its own start state.
- The deeper copies of the depth test were run on the design bench and the extra benches, not on mutants or gate
  simulation, and are not committed.
