PLAICE-LWE release notes
========================

PLAICE-LWE is the AV1 local warp parameter estimator of one encoder pipe, a flat ASAP7 block that closes at 943 ps
(1.06 GHz) at the SS corner. Every release builds and signs off from its own commit with the command that the
releases table of the README gives, and the excerpt of its release run is committed in ``runs/``.

Release runs
------------

Each release run was a clean clone of the release commit running the command of its release. Every one ended in
``SIGNOFF PASS`` with the release bars and nothing open, with its recorded figures equal to ``runs/signoff.csv`` of
that commit, and every project check passed. For releases 1.0 to 1.2, 2.0, 3.0 and 4.0 the routed netlist was proved equal to
the RTL. For release 1.3 the revision was proved equal to the patched RTL, and the change script's self-test passed.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - minutes
     - sign-off checks passed
     - recorded figures
     - project checks
     - final DEF
     - excerpt
   * - 1.0
     - 19c3356
     - 49
     - 30
     - 20
     - 9
     - run r03's
     - ``runs/r03_release.txt``
   * - 1.1
     - 04d662c
     - 27
     - 31
     - 21
     - 11
     - run r08's
     - ``runs/r08_release.txt``
   * - 1.2
     - b338ae8
     - 43
     - 31
     - 21
     - 12
     - run r09's
     - ``runs/r09_release.txt``
   * - 1.3
     - 1a67794
     - 40
     - 32
     - 22
     - 13
     - run r09's, with the revision in ``build/eco/``
     - ``runs/r10_release.txt``
   * - 2.0
     - b25eeea
     - 31
     - 31
     - 22
     - 13
     - run r11's (sha256 77bd356e...)
     - ``runs/r11_release.txt``
   * - 2.1
     - e44dad8
     - 40
     - 31
     - 22
     - 14
     - run r11's (and r12's)
     - ``runs/r12_release.txt``
   * - 3.0
     - d92276c
     - 45
     - 31
     - 22
     - 14
     - run r13's (sha256 6f4d5912...)
     - ``runs/r13_release.txt``
   * - 4.0
     - bcc97df
     - 46
     - 31
     - 22
     - 14
     - run r14's (sha256 6a78956f...)
     - ``runs/r14_release.txt``

Figures by release
------------------

Each column is the run whose layout the release carries, with the commit that the run was made on. Setup is at SS
and hold at FF, in every mode, by sign-off. Power is at TT on the sustained workload, an estimate on the typical
macro view, and ``power_less_fixed_macro_mw`` leaves out the fixed 2.5 mW that sign-off charges each macro.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, run r03 (b224834)
     - 1.1, run r08 (f7ee813)
     - 1.2, run r09 (a2cab32)
     - 1.3, run r10 (936da73)
     - 2.0, run r11 (0a78197)
     - 3.0, run r13 (d1a8551)
     - 4.0, run r14 (cda6d77)
   * - setup slack
     - +33.6 ps
     - +28.7 ps
     - +34.9 ps
     - +4.8 ps
     - +31.5 ps
     - +51.3 ps
     - +48.0 ps
   * - hold slack
     - +13.5 ps
     - +13.7 ps
     - +13.8 ps
     - +13.8 ps
     - +14.2 ps
     - +13.7 ps
     - +13.7 ps
   * - ``power_mw``
     - 99.40 mW
     - 59.42 mW
     - 60.10 mW
     - 60.01 mW
     - 59.90 mW
     - 59.97 mW
     - 60.19 mW
   * - ``power_less_fixed_macro_mw`` (goal 29.7 mW from release 1.1)
     - 59.40 mW
     - 19.42 mW
     - 20.10 mW
     - 20.01 mW
     - 19.90 mW
     - 19.97 mW
     - 20.19 mW
   * - cells, synthesized and in the layout
     - 55,444 and 66,671
     - 54,380 and 66,072
     - 55,211 and 68,483
     - 54,660 (patched RTL) and 68,483
     - 54,544 and 68,015
     - 54,187 and 68,301
     - 54,374 and 67,963
   * - spare cells
     - none
     - none
     - 874 in 46 clusters
     - 874, 79 of them in use
     - 1,062 in 54 clusters
     - 1,062 in 54 clusters
     - 1,062 in 54 clusters
   * - ``ID``
     - ``0x4C57_0100``
     - ``0x4C57_0100``
     - ``0x4C57_0100``
     - ``0x4C57_0101``
     - ``0x4C57_0200``
     - ``0x4C57_0300``
     - ``0x4C57_0400``

The README's targets table gives every target of release 4.0, and each run's record in ``runs/`` gives the rest.

Release 4.0
-----------

Release 4.0 (commit bcc97df) is a new layout of the block (run r14). It mends the loop control, which a tile found bad late in its
superblock could stop until a core reset. The outline, the floorplan, the pins, the modes and the port budgets are
those of release 3.0, and the abstract and the spare map are unchanged. What changes for you:

- ``ID`` reads ``0x4C57_0400``.
- A superblock ends when its last block's result enters the result register, whether or not its tile is still
  held. That result releases the superblock's source block, and the tile held at that moment if it carries the same
  number. Release 3.0 released both only where a tile of that number was held, so a tile packet that ended early
  between the last warp launch of the last block and its result stopped the estimator, with ``busy``,
  ``tile_valid`` and ``source_valid`` set, until a core reset.
- A retransmission of the bad tile that arrives after that result is released as older than the next superblock,
  and ``sb_drop`` is set.
- The design bench checks the mend at the end of ``+test=collide`` (``+framing=late``), which sweeps the beat on
  which the tile ends and sends the next superblock with and without a retransmission. It fails on the loop control
  of release 3.0.
- The hand-off constraints carry the new clock arrivals (core clock 384.0 ps late at SS, 378.5 ps in release 3.0).

The integration notes are measured again on this layout. The `record of run r14 <../runs/r14_release40.rst>`_
sets its figures beside those of release 3.0.

Release 3.0
-----------

Release 3.0 is a new layout of the block (run r13). It mends two faults of the AXI4-Lite slave and moves the core
clock and reset pins to the east edge. The outline, the floorplan, the modes and the port budgets are those of
release 2.0. What changes for you:

- ``ID`` reads ``0x4C57_0300``.
- A ``COEF_INDEX`` write ignores bits 31:8, and only bits 7:0 are compared with 192. Release 2.x refused a write
  with any of bits 31:8 set with SLVERR and set ``STATUS.coef_refused``.
- The slave takes an access only on an edge where its valids and readies are both high. Release 2.x took the access
  on the edge after it raised its readies even where the valids had fallen, so a master that entered an AXI reset
  between those edges could write whatever register the bus then carried.
- ``clk_core`` and ``rst_core_n`` stand on the east edge, ``clk_core`` on M4 two tracks above ``clk_axi`` and
  ``rst_core_n`` on M6 two tracks above ``rst_axi_n``, in the shapes of the other east pins. Every other pin keeps
  its position, layer and shape, so a top floorplanned around release 2.x moves only these two connections. The
  core clock tree runs from the east edge, which adds about 70 ps of insertion delay at SS, and the hand-off
  constraints carry the new arrivals.
- The design bench checks both mends in ``+test=collide`` and ``+test=reset_axi``, and both checks fail on the RTL
  of release 2.1.
- Release 2.1 counted seed 2's mutant 2 among the proved survivors, but its proof holds only for a narrower change.
  The drawn mutant also keeps a released tile present, ``+test=collide +limit=write`` now catches it, and the
  proof ``seed2_2_netlist`` refutes it.

The integration notes are measured again on this layout. The `record of run r13 <../runs/r13_release30.rst>`_
sets its figures beside those of release 2.0.

Release 2.1
-----------

Release 2.1 (commit e44dad8) keeps the layout of release 2.0 and changes its benches, so that they can be locked for
a later job that raises the core clock. The synthesized netlist and the final DEF are those of run r11, so every
figure of the targets table stands as run r11 gave it, and run r12 measured them again. What changes for you:

- The RTL assertion on the candidate number waits for the first core reset. No cell changes.
- Five design bench runs start from a random state, with the first reset at its minimum length in both domains.
- The main bench checks every macro's pins in every run: no clock edge without an access, no access in a core
  reset, and no repeated read that the held word should serve.
- ``+test=reset_both`` has no scheduling race and passes in the project's simulator as well.
- The candidate loop's depths are bench defines in ``design.json``. A design one stage deeper in the solver or on
  the reference read path declares them there and keeps today's checks, as strict as before.
- ``make mutant_proofs`` proves ten of the thirteen surviving mutants of sign-off's three draws equivalent from
  reset, and CI runs it.

Release 2.1 leaves open the three survivors with neither test nor proof, the links of the proofs that are read from
the code, and the ``corner`` vectors, which are timed for today's loop. The README lists them.

Release 2.0
-----------

Release 2.0 (commit b25eeea) is a new base-layer revision. It carries the function of release 1.3 in the RTL, so
that a new placement and a full mask set start from sources that say what the silicon does. Its layout is that of
run r11, and the `record of run r11 <../runs/r11_base_revision.rst>`_ sets its figures beside those of releases 1.2
and 1.3. The commit also passed ``signoff lock``, and ``tb/pending`` is absent.

What changes for you:

- ``ID`` reads ``0x4C57_0200`` (release byte 02, metal revision 00).
- ``THRESH.MAX_CANDIDATES`` keeps the field, reset value and write latency of release 1.3, and the interface
  specification gives them. ``lwe_axi_regs`` holds ``max_candidates`` on ``clk_axi``, and ``lwe_sample_select``
  retimes it in ``retimed_limit`` and registers the stop compare in ``limit_reached`` a cycle ahead of the loop
  decision. The field is compared as written, so 0 keeps the loop running and 10 to 15 need no clamp. The plan
  gives the design in sections "Candidate sequencing" and "Spare cells", and rows BR-1 to BR-5 of the design review
  give the faults that a review of the change found and their covers.
- The band clusters of spares have a new mix with single-stage AND2, OR2, AO21 and OA21 gates, a 2:1 multiplexer (an
  ``AO22x1``, since the kit has no MUX2 cell), an x3 inverter and an x4 buffer. Each of the eight macro pin channels
  has a small cluster at mid-height, so a channel cell lies within 22.7 um of a spare
  instead of 70.3 um (``spare_cells`` check, runs r10 and r11).
- The bench of release 1.3 is folded into ``tb/``, ``tests/`` and ``model/`` with no check dropped. The limit tests
  follow three runs (``+test=worst +limit=values``, ``+test=reset_axi +limit=reset`` and ``+test=collide
  +limit=write``), so the workload run alone gives the activity for power, as in release 1.2.
- The metal revision flow of release 1.3 (its patches, change script, configuration, limits and views) is no part of
  this release, because it rebuilds release 1.2 from the RTL in the checkout. Only the block's limits stay locked.
  The project check ``metal_revision`` reads the RTL of the checkout and expects ``0x4C57_0200``, and
  ``spare_cells`` holds every spare of the new mix to the rule of unused spares.

Every item under "What is open" in the README applies to release 2.0. Run r11 also left these unchecked: the review
draws of mutants and the hand sweep of the limit logic ran before ``+reads=late`` joined the bench, and the split of
the setup gap between extraction and timer was measured on one path.

Release 1.3
-----------

Release 1.3 (commit 1a67794) adds ``THRESH.MAX_CANDIDATES`` (bits 11:8, reset value 9), which bounds the
candidates of each block, and reads ``0x4C57_0101`` in ``ID``. At 0 and 9 every result equals release 1.2's. Its
release run first rebuilds release 1.2 from its frozen sources into the same final DEF as run r09, by sha256, and
then makes the revision into ``build/eco/``. Run r10 and run r10c (``runs/r10c_signoff.txt``) passed the same way on
commits 936da73 and 8f0819e. The `record of run r10 <../runs/r10_metal_revision.rst>`_ sets release 1.3 beside
release 1.2.

The change was made in metal alone, on the routed database of release 1.2, by a flow that lives at that commit:

- An RTL patch and a bench patch changed copies of the frozen sources. The RTL kept the field and the count of
  removals that it allows in the AXI slave, retimed the count in four core registers in the sample selector, and
  registered the stop compare a cycle ahead of the decision. The bench read ``ID`` as ``0x4C57_0101`` and extended
  three of its twelve runs with the tests of the field.
- A script checked that the base DEF was release 1.2's by sha256, took the nearest free spare of each kind for each
  function of the gate-level change, and rewired it. Of the 874 spares, 79 are in use: 13 flip-flops and 66 gates.
- The changed nets were routed with every other net held as fixed metal, so no other wire moved. No cell was added,
  removed, resized or moved, and M8, M9, V7 and V8 are release 1.2's. The LEF abstract is release 1.2's file.

What release 1.3 leaves open:

- Setup at SS has 4.8 ps of slack, on the path from the cost compare through the loop decision and the join of the
  candidate limit to ``smp_ready``. The flow's own timer reads -0.2 ps on that path with the sign-off extraction.
  The join took three spares in series, because the spare mix had no AND gate. The record of run r10 lists every new
  path with its slack.
- Its power figures come from the workload run, which in its bench goes on after the workload with the test of
  writes while blocks are in flight, so the activity is not exactly release 1.2's.
- The specification asked that the revision's configuration name in ``[frozen] layers`` the layers that the change
  uses. Sign-off holds every layer named there unchanged, so the configuration names the layers that the change
  leaves alone (M8, M9, V7, V8), and the change's layers (M1 to M7 and V1 to V6) are in its comment and in the run
  record.
- A seed-2 draw of mutants on an earlier version of the patched RTL, before the stop compare was registered, caught
  25 of 30 and 19 of 20, with no survivor in the new logic. It was not run again on the final patch.
- The macro channels hold no cluster. A change to a collar or a macro clock gate there takes a spare up to 70 um
  away (DR-57).

Release 1.2
-----------

Release 1.2 (commit b338ae8) prepares the block for a functional change after its base layers are frozen, and
changes no function. Its final DEF is that of run r09 (``runs/r09_signoff.txt``), a clean rebuild of commit a2cab32
that passed the whole sign-off with ``--record``.

What changes for you:

- 46 clusters of spare cells stand over the logic, denser over the control units, each with two scan flip-flops,
  fourteen small gates, a buffer and a tie of each level (the plan, section "Spare cells"). Their inputs are tied,
  their outputs open, and no later stage moves, resizes or removes them. The spare flip-flops are leaves of their
  clock tree and links of the scan chains, so a metal change that uses one keeps both whole.
- Bits 7:0 of ``ID`` are the metal revision. Each bit takes its level from a pair of tie cells of its own, placed side
  by side, so one metal connection flips it. The register still reads ``0x4C57_0100``.
- The pins and the LEF abstract are those of release 1.0. The timing views and the constraints of the hand-off were
  written again.
- The project check ``clock_slew`` was removed, since no constraint gave it a limit to judge (DR-64), and
  ``spare_cells`` and ``metal_revision`` were added.

The spares cost 112.0 um2 (1.08% of the cell area) and 0.11 mW at TT in the cells themselves. The power goal figure
rose from 19.42 to 20.10 mW, mostly in the clock network, and setup at SS rose from +28.7 to +34.9 ps on a new
synthesis and placement (`record of run r09 <../runs/r09_spare_cells.rst>`_). The integration notes map the spares
and give the steps of a metal-only change.

Release 1.2 leaves open that its ``ID`` cannot be told from that of releases 1.0 and 1.1 (DR-61), and that the macro
pin channels hold no spare cluster (DR-57).

Release 1.1
-----------

Release 1.1 (commit 04d662c) gates the clock of each macro on its accesses and builds the sixteen gated macro clocks
as one trunk along the macro row. It keeps every pin where release 1.0 placed it (the LEF is the same file), and
writes ``shift`` constraints that clock every register in a plain timer. It also holds a repeated read at the output
of a reference bank or coefficient copy instead of clocking the macro, and gates the clocks of the register banks
that load on a condition. Its layout is the layout of runs r06, r07 and r08, and its final DEF is that of run r08.

The macro clock pins see the edge between 300.2 and 310.0 ps at SS against a register mean of 304.3 ps (``make
insertion`` on the routed layout, nominal delays), where release 1.0 spread them from 187.8 to 297.3 ps. The records
of runs `r04 <../runs/r04_macro_clock_gates.rst>`_, `r06 <../runs/r06_power_attempts.rst>`_ and `r08
<../runs/r08_power_goal_and_bench.rst>`_ give the figures before and after.

Power at TT on the sustained workload, by sign-off (estimate, typical macro view):

.. list-table::
   :header-rows: 1

   * - group, mW
     - release 1.0 (run r03)
     - release 1.1 (run r08)
   * - macros, fixed charge of 2.5 mW each
     - 40.00
     - 40.00
   * - macros, Liberty views
     - 47.75
     - 9.63
   * - clock network
     - 3.70
     - 3.13
   * - sequential
     - 5.25
     - 4.24
   * - combinational
     - 2.70
     - 2.42
   * - total (``power_mw``), at which the IR drop is judged
     - 99.40
     - 59.42
   * - without the fixed charge (``power_less_fixed_macro_mw``), which the goal bounds at 29.7
     - 59.40
     - 19.42

The power goal of release 1.1 was first 50 mW on the total. It could not be met, because sign-off adds the
specification's 2.5 mW for a macro accessed every cycle to each of the 16 macros whatever its accesses, and with
every macro idle the block would still draw 51.9 mW (run r06). The goal was restated on the power that the design
controls, at half of release 1.0's figure on the same basis. It was restated, not met at 50 mW.

The test-mode bench (``tb/plaice_lwe_bypass_tb.sv``) now checks the macro contents after March C- on the core
clock, because a gated macro gets no edge after BIST and its array holds its words without one. The run
``+test=bist_test_mode`` reports 16 of 16 macros checked. Sign-off's ``faults`` check plants
``tests/faults/march_last_write.patch`` in a copy of the project on every run and sees that run fail on it. The other
bench files are those of release 1.0.

Release 1.0
-----------

Release 1.0 (commit 19c3356) is the block, with the test-mode bypass at the macros and the post-route repair. Its
layout is the layout of run r03 (same final DEF), so the figures of the `record of run r03
<../runs/r03_bypass_and_eco.rst>`_ stand for the release. Signed off are the function, timing in every mode at SS
and FF, the layout checks and the targets of that release. Estimates rest on the typical-only macro view (macro
paths, power and IR drop), on one set of extraction rules for SS and FF, and on DRC over sampled windows.

You build the hand-off views with ``make handoff`` into ``build/handoff/``, and the integration notes give their
use.
