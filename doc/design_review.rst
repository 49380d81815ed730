PLAICE-LWE design review
========================

The plan was reviewed before design work by reviewers who were given only the requirements and the plan, and a second
set of cases was found later by reading the plan and the requirements. Each row below is a failing case that was shown
on the plan, the fix that the design carries, and the test or run that covers it. Bench runs are named by their
plusargs (``+test=NAME``) and are described in the plan, section "Testbench".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - The tile reload cannot overlap the superblock that reads it, so a superblock of single-candidate blocks averages
       356 cycles a candidate.
     - serious
     - The next block's intake and first solve overlap the last warp, the tile loads in row order, and each warp
       starts once the rows that it reads are in. Reads take priority over load writes.
     - ``+test=workload`` (``candidate_cycles``), ``+test=worst`` (``worst_candidate_cycles``)
   * - DR-2
     - With the core alone in reset, AXI accepted coefficient writes and BIST starts and lost them.
     - serious
     - The AXI readies are low while either domain is in reset or entering it.
     - ``+test=reset_core``
   * - DR-3
     - A ready driven from the reset pin fell inside the neighbor's sampling window, and one driven from the
       synchronizer rose before the units left reset.
     - serious
     - Every ready is a register, cleared one edge after the assertion and set one edge after the last reset stage.
     - ``+test=reset_core``, ``+test=reset_both``, sign-off crossings check
   * - DR-4
     - A core reset in the middle of a tile left every later tile out of step.
     - serious
     - ``*_last`` framing, a drop to the next last beat after a core reset, and the block tag in the result.
     - ``+test=reset_core``
   * - DR-5
     - Coefficient writes collided with filter reads of the single-port copies.
     - serious
     - A 64-bit staging register commits to every copy at once while the estimator is idle, and writes while it is
       busy get SLVERR.
     - ``+test=collide``
   * - DR-6
     - Reads past the tile's edge wrapped to the other side.
     - serious
     - Positions are clamped to the tile's edge pixels in the span read.
     - ``+test=edges``
   * - DR-7
     - An empty subset passed as a valid model.
     - serious
     - The last sample is never removed, a zero determinant is rejected, and the result has a valid bit.
     - ``+test=degenerate``
   * - DR-8
     - Three lanes give no throughput, and the sizing rule could trade throughput for an estimate.
     - serious
     - ``LANES`` takes 1, 2 or 4 and elaboration refuses 3. The planned size follows the first synthesis.
     - elaboration check, first synthesis count in ``runs/``
   * - DR-9
     - The macros were derated at 5% although their Liberty view is typical only.
     - serious
     - 10% derate on the macros in every mode and in the macro margin check.
     - sign-off sdc check
   * - DR-10
     - Lanes beside the banks, and channels of 1.56 um at some macros.
     - minor
     - Lanes under the banks, eight channels of about 5 um.
     - floorplan script and its check
   * - DR-11
     - Case analysis fixed the collar select in both modes, so its path was timed in neither.
     - minor
     - ``func`` leaves it free, and it changes only while ``ce_in`` is low.
     - ``func`` timing report
   * - DR-12
     - BIST could start in mid-traffic.
     - minor
     - BIST starts only when idle, a refused start is flagged, and intake waits for new coefficients, tile and source.
     - ``+test=bist``
   * - DR-13
     - Core pulses could fall between AXI edges, and AXI strobes were seen twice by the core.
     - minor
     - Requests and answers between the domains use toggles.
     - ``+test=collide``, ``+test=reset_both``
   * - DR-14
     - The outside divider's skew landed on every crossing's hold check.
     - minor
     - 20 ps of extra uncertainty between the two clocks.
     - sign-off timing
   * - DR-15
     - The core reset synchronizer was 190 um from its pin.
     - minor
     - The synchronizer is placed at ``rst_core_n``.
     - floorplan script
   * - DR-16
     - A register behind a closed clock gate missed its synchronous reset.
     - minor
     - The gate opens while its local reset is active.
     - four-state reset simulation
   * - DR-17
     - An AXI output with logic from an AXI input has no time left.
     - minor
     - Every AXI output comes from a register.
     - sign-off timing
   * - DR-18
     - ``s_axi_bvalid``, ``s_axi_rvalid`` and ``res_valid`` stayed high into reset.
     - minor
     - Valid outputs are low in reset.
     - ``+test=reset_core``, ``+test=reset_axi``
   * - DR-19
     - Feeding every M9 strap hides the chip's part of the drop.
     - minor
     - The 3% is the block's share, measured from its M9 pins.
     - sign-off ir
   * - DR-20
     - BIST start over AXI was missing.
     - minor
     - ``CTRL.bist_start`` or the ``bist_start`` pin.
     - ``+test=bist``
   * - DR-21
     - A block skipped upstream left the superblock waiting for its sixteenth block.
     - minor
     - The header carries a last-block flag.
     - ``+test=edges +next=corner``, ``+test=bypass`` (scenario ``short``)
   * - DR-22
     - Two lanes reading one shared span need one bank at two addresses.
     - minor
     - Each lane reads its own span, and the lanes are staggered.
     - ``+test=shear +next=taps``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-23
     - After a core reset alone, the drop to the next last beat paired blocks with the wrong tile and source block for
       good, because the pixel streams carried no superblock identity.
     - serious
     - Every header, tile and source block carries its superblock number, and whatever is older than the newest of the
       three stream heads is discarded, so the streams realign on the first superblock that all three hold in full.
     - ``+test=reset_core``
   * - DR-24
     - BIST accepted between two blocks of a superblock overwrote a tile and a prefetched source block that are never
       sent again.
     - serious
     - BIST starts only when no superblock is unfinished and no tile or source block is held or loading, checked after
       the north readies have been closed for two cycles.
     - ``+test=bist``
   * - DR-25
     - The first block of a superblock could read tile rows that were not loaded yet.
     - serious
     - Each warp waits until every row that its model reads has been written.
     - ``+test=edges +next=corner``, ``+test=worst``
   * - DR-26
     - AXI accepted a write on the edge at which the core units entered reset, one core cycle after the first stage.
     - serious
     - The core units enter reset on the seventh core edge after the assertion, after the AXI domain has closed its
       readies and the core has served any access already taken.
     - ``+test=reset_both``
   * - DR-27
     - Edge detection merged the strobes of two AXI writes on consecutive AXI edges.
     - serious
     - Each access reaches the core as a toggle with its address and data held until the core answers.
     - ``+test=collide``

Test-mode bypass review
-----------------------

The test-mode bypass at the macros changed the test architecture after the RTL freeze, so the changed plan and the
requirements were given to one reviewer who had no part in it before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-28
     - ``test_mode`` now drives about 1,000 pins across the macro row, but its case analysis hid it from the flow's
       port buffering and repair, so one hand-placed BUFx2 (92 fF limit) would drive some 370 fF, and the bypass
       paths would see no hold repair before sign-off.
     - high
     - The flow frees ``test_mode`` as it frees ``scan_en`` (load, clock tree and later stages), the hand-placed
       buffer is gone, and the constraint check still holds it at 0.
     - run r03, sign-off ``electrical`` and ``slack`` in every mode
   * - DR-29
     - The exceptions table and the unread-input allowance still said that ``test_mode`` drives no logic, which would
       have hidden an unconnected bypass, and nothing said how test mode is left, so the macros could take random
       accesses from a scanned state.
     - medium
     - ``test_mode`` left the unread-input allowance and the exceptions give the new reasons. The interface
       specification states that ``test_mode`` changes only with the clocks stopped and gives the exit sequence
       through both resets.
     - ``+test=bypass`` (leaves test mode by the stated sequence and runs a functional case)
   * - DR-30
     - A BIST run requested in test mode compared bypass words, whose bit 8 is the complement of the expected data,
       and its outcome was not specified.
     - low
     - The outcome is specified: every collar fails, ``BIST_FAIL`` is all ones and ``bist_fail`` is high. Requests
       stay enabled in test mode, so that the request logic is observed in capture.
     - ``+test=bypass``
   * - DR-31
     - ``lwe_coef_store`` had no scan enable and none of the three memory units had ``test_mode``, so the plan's
       wrapper ports could not be connected as written.
     - low
     - The three units pass ``test_mode`` to their wrappers. The bypass clock gate takes ``test_mode`` as its enable
       and ties its test enable low, since ``test_mode`` is high in every shift cycle.
     - ``make equiv``, the capture test (``check-scan_capture``)
   * - DR-32
     - The plan gave neither the cost of the bypass nor its effect on the reference read path, where one AND-OR gate
       costs 40 to 55 ps at SS.
     - low
     - The plan gives both from run r03 (cells, chains, utilization, read-path slack) and names a fallback that keeps
       the read path at its old depth.
     - ``check-macro_margin`` on run r03

Macro clock gate review
-----------------------

The macro clock gates changed the clock architecture after the RTL freeze, so the changed plan and the
requirements were given to one reviewer who had no part in it before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-33
     - The plan stopped the macro clocks in test mode (enable ANDed with ``test_mode`` inverted, test enable tied
       low), while the interface specification held them open, so a verifier and an implementer would each
       build the other's fault. The test-mode bench of release 1.0 also counts macro clock edges in test mode.
     - high
     - The gate's test enable is ``test_mode``, so in scan test every macro sees every clock edge with ``ce_in``
       low, as before the gates, and both documents say so.
     - ``+test=bypass`` of the test-mode bench, ``check-macro_clock``
   * - DR-34
     - No kit clock gate drives a macro clock pin (25 fF) within the 40 ps slew aim at SS, and the stronger ones
       lengthen the enable's setup from about 52 to over 90 ps.
     - medium
     - The gate stays the smallest cell of the RTL. The tree builder puts a root buffer behind each gate, as it
       does behind every gate, which drives the macro pin, and the flow balances the trunk after it.
     - sign-off ``electrical`` and ``clocks`` on run r04
   * - DR-35
     - The plan's power motive did not add up from the macro view, and gating alone cannot reach 50 mW at TT:
       with no macro ever accessed the block would still use 99.4 - 45.6 = 53.8 mW.
     - medium
     - The plan gives the macro power in its parts (clock pin energy, leakage, and the specification's 2.5 mW a
       macro that sign-off adds to every instance), the access rate of every macro group and the expected
       figure. The goal stays at 50 mW and is listed as pending, with its figure and cause, where it is missed.
     - sign-off ``power`` on run r04, against r03
   * - DR-36
     - Nothing checked the new property: a gate stuck enabled passes every bench and loses the saving unseen, and
       a checker clocked by the gated clock checks nothing while that clock is stopped.
     - medium
     - A new bench binds a checker into every macro model, clocked by the core clock, that requires a macro edge
       in exactly the cycles with ``ce_in`` high outside test mode and on every edge in test mode. The project
       check ``macro_clock`` runs it, and its self-test damages the gate three ways.
     - ``check-macro_clock``, ``make checks-selftest``
   * - DR-37
     - With no edge on idle cycles the macro model no longer drives unknown read data after the cycle of a read,
       so a consumer that took read data a cycle late would pass every bench.
     - low
     - None in the design. Release 2.0 adds the design bench test ``+reads=late`` after ``+test=bist_pin``,
       which requires a change of each coefficient copy's and reference bank's output on the edge after a read,
       and three planted faults with a late consumer at each kind of macro. The coefficient and reference
       faults fail in normal operation. A source macro is never accessed on consecutive cycles, so its late
       consumer fails only in the test-mode scenario.
     - ``+test=bist_pin +reads=late``, sign-off ``faults`` (``late_tap_read``, ``late_span_read``,
       ``late_source_read``)
   * - DR-38
     - In scan test the gate's enable logic after the ``test_mode`` AND, its latch and its output cannot be
       observed, and nothing but March C- would find a gate stuck closed.
     - low
     - Listed as untestable by scan in the plan. March C- covers a gate stuck closed and the macro clock bench a
       gate stuck open.
     - ``+test=bist``, ``check-macro_clock``
   * - DR-39
     - The enable was first timed at placement with ideal clocks, which hides the gate's own insertion delay.
     - low
     - ``macro_margin`` times the enables again on the routed layout with propagated clocks and extracted
       parasitics, and any RTL change is decided from that.
     - ``check-macro_margin`` on run r04
   * - DR-40
     - In a four-state simulation a macro whose clock never runs keeps unknown read data, and the collar's compare
       of an unknown word sets no failure, so March C- passes on an unclocked macro. Found by the macro clock
       bench's self-test with the gate's enable tied to 0.
     - low
     - None in the design. Two-state simulation in sign-off fails the run (``bist_fail`` seen 1), and the macro
       clock bench fails it in either simulator.
     - ``check-macro_clock``, sign-off ``bench``

Repeated-read and register gate review
--------------------------------------

The repeated-read hold changes how the read pipelines use the macros, so the plan section "Repeated reads and idle
registers" and the requirements were given to one reviewer who had no part in the change. The reviewer read the
plan before the RTL and the RTL diff afterwards.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-41
     - The address compare lies on the path into ``ce_in`` and into the enable of the macro gate, whose clock pin
       sees the edge early. A stand-alone synthesis of the wrapper put the enable about 120 ps later, which would
       leave about 35 ps against the 47 ps margin.
     - high
     - Measured on the routed layout before any change: the enables keep 100.0 ps and ``ce_in`` 170.3 ps (run
       r06). The fallback, a registered match from each requesting unit, was not needed.
     - ``check-macro_margin`` on run r06
   * - DR-42
     - In scan test ``test_mode`` forces ``macro_ce`` low, so the compare reached no scan flop, and March C- never
       skips a read. A defect in the compare would return stale words that no production test finds.
     - medium
     - Bit 8 of the bypass word takes the match as well as the request. ``held_valid`` and ``held_addr`` are scan
       flops, so the chains set the match and capture it. The next-state logic of ``held_valid`` stays untested by
       scan, as the macro gate's enable logic does.
     - ``check-read_repeat`` (bypass word modelled with the match), ``check-scan_capture`` (bit 8 known)
   * - DR-43
     - A write that leaves the held word valid, followed by a read of the same address, returns the word from before
       the write. That fault passed the design bench runs ``workload``, ``bist``, ``bist_pin`` and
       ``edges +next=short``.
     - medium
     - None in the design. The unit bench drives writes and reads of the same word and catches it. In run r06's
       default draw the inverted next state of ``held_valid`` in reference bank 6 (mutant 99) survived the design
       bench, which had no run that read a word right after writing it. The mutant flips ``held_valid`` on every
       idle cycle, so it returns the old word only after an odd number of idle cycles. The ``corner`` scenario
       after ``edges`` now sets that number by its structure. Its eight tiles are read only on row 127 after the
       last beat, which writes banks 6 and 7 and launches the first job, so the read cycles follow the candidates
       and not the stream gaps. Banks 6 and 7 are first read 2 idle cycles after the write in four superblocks
       and 871 after it in the other four, where an invalid candidate has moved the schedule, and every bank has
       repeated reads after odd and even counts. Banks 0 to 5 are written at times that the gaps decide, so their
       first reads are not set. Mutant 99 failed ``+test=edges +next=corner`` at the same four blocks with bench
       seeds 1 to 10, where the previous vectors missed it with seed 8. With a probe of the bank accesses, every
       modelled read came in its modelled cycle with seeds 1 to 20, and the same fault in each of the eight banks
       in turn failed the run with each of these seeds.
     - ``+test=edges +next=corner``, ``check-read_repeat`` and its self-test case "a write keeps held_valid",
       extra bench ``plaice_lwe_macro_access_tb``
   * - DR-44
     - The plan said that a macro has no edge in a core reset, but a request registered before the reset still
       accesses the macro in its first cycle.
     - low
     - ``rst`` clears ``held_valid`` with priority over any access, and the plan now gives that as the reason.
     - ``check-read_repeat`` (resets during traffic)
   * - DR-45
     - The unit gates opened in reset, so ``staged_low``, ``commit_word``, ``read_data`` and the issue fields, none
       of which has a reset, loaded during a core reset. The coefficient store then no longer presented the last
       word committed, which the plan's test-mode section relies on.
     - low
     - The six unit gates have ``rst`` tied low and stay shut in reset, as the old enables did.
     - design bench, ``+test=degenerate +capture=test_mode``
   * - DR-46
     - ``bist_sel`` (up to about 340 um from the BIST engine) and ``coef_lo_we``/``coef_hi_we`` now end at clock gate
       enables, which have an earlier clock and a longer setup than a flop.
     - low
     - None needed if timing holds. Sign-off times every such path in every mode and corner.
     - sign-off ``slack`` on run r06
   * - DR-47
     - The plan's count of removed enable multiplexers (501) did not match the rows it named.
     - low
     - The sentence now names the five rows that add up to 501.
     - none (text)
   * - DR-52
     - The test-mode bench checked each macro's words after March C- on the macro's own clock, at its first edge
       after ``bist_done``. A gated macro gets no edge after BIST until its next access, so
       ``+test=bist_test_mode`` checked 0 of 16 macros and failed from run r04 on. The flaw was the bench's, which
       assumed a macro clock that runs without accesses.
     - medium
     - None in the design. The bench takes the check on the first ``clk_core`` edge after ``bist_done`` rises
       outside test mode, since the macro's array holds its words without a clock, and the run reports 16 of 16
       macros checked. The rest of the bench is as in release 1.0. A deliberate fault in which the last March C-
       operation writes ones to word 255 in place of its read passes BIST and fails the check.
     - ``+test=bist_test_mode`` of ``plaice_lwe_bypass_tb``, sign-off ``faults`` (``march_last_write``)
   * - DR-53
     - In the COEF_HI reset sweeps of ``+test=reset_both`` the bench forks ``axi_write`` and
       ``reset_during_write``. Right after the previous write ``axi_align`` does not wait, so a simulator that
       runs the ``axi_write`` branch first counts the write start before ``reset_during_write`` takes its mark,
       which then waits for a start that never comes. The project's simulator runs the branches in that order, and
       the run stops on the watchdog at core cycle 60,278 with the design unchanged. Sign-off's simulator runs the
       other branch first and passes.
     - low
     - None in the design. In release 2.1 the sweep takes its write mark before it forks the write, and the reset
       branch counts core edges from the cycle in which that write started, so the reset falls on the same edge
       whichever branch runs first. ``+test=reset_both`` now ends in ``BENCH PASS`` at core cycle 12,982 in the
       project's simulator (``make bench_run``, which passes the random-start plusargs on but does not start from a
       random state), and passes in
       sign-off's bench run of run r12.
     - sign-off ``bench`` (``+test=reset_both +verilator+rand+reset+2 +verilator+seed+5``), ``make bench_run``

Spare cell and metal revision review
------------------------------------

Release 1.2 adds spare cells and a metal revision to the block. The review of release 1.1 found that it had
neither, which is DR-54 below. The plan sections "Spare cells" and the ``ID`` register of the interface
specification were then given, with the requirements, to one reviewer who had no part in the change and read
neither the scripts nor the RTL. Its findings are DR-55 to DR-63. DR-64 is a finding of the same release review on a
project check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-54
     - Release 1.1 has no spare cell, so any functional fix after the base layers are frozen needs a new placement
       and a full set of masks. ``ID`` is a constant that synthesis folds into the read multiplexer, so two metal
       revisions would read the same value.
     - high
     - 46 spare clusters of 19 cells over the logic, denser over the control units, inserted before the clock tree,
       don't-touch and FIRM. ``ID`` bits 7:0 come from a pair of tie cells for each bit, kept through synthesis and
       layout.
     - ``spare_cells`` and ``metal_revision`` checks, run r09
   * - DR-55
     - A new 4-bit register at a free AXI address needs at least 32 gates for its hold, reset, write and read
       decode and read merge, more than the 30 gates of the two nearest clusters.
     - medium
     - The plan gives such a change up to four clusters of the east end and of the BIST and AXI column, all within
       40 um of the register file (8 flops and 60 gates).
     - plan, section "Spare cells"; reach figures of ``spare_cells``
   * - DR-56
     - A change between units, such as an AXI field read by the loop controller 181 um away, gives an x1 spare
       about 460 ps of slew, and the kit's limit is 320 ps.
     - medium
     - The plan routes such a change through the clusters between the units, whose buffers and gates repeat it no
       more than two cluster gaps apart.
     - plan, argument
   * - DR-57
     - The macro channels hold no cluster. A fix to a collar or a macro clock gate takes a spare 57 to 70 um away,
       which costs 160 to 200 ps, more than the reference read path has to spare.
     - medium
     - None in release 1.2, because the channel rows are full. The plan limited such changes to paths with that
       much slack. Release 2.0 puts a small cluster at mid-height in each channel (BR-4).
     - ``spare_cells`` channel reach, runs r09 and r11
   * - DR-58
     - A spare flop takes the clock of most of its 16 nearest flops, so nothing ensures that a unit has spare flops
       of its own clock near it.
     - medium
     - The plan lists the clusters with ``clk_axi`` flops (39 to 43) and states that the register file and the BIST
       engine use the core clock, which the other clusters of the east end give them.
     - ``spare_cells`` prints the clock of the spare flops, run r09
   * - DR-59
     - The plan relied on a ``spare_cells`` check that neither check table listed, with no rule or self-test.
     - medium
     - The check is in the plan's table of project checks with its rules and limits. The self-test damages a copy
       of the placed layout in ten ways (removed, moved, loosened, connected and unchained spares, a gated spare
       clock, a swapped revision bit, missing bounds, a cut and a missing file), and all ten fail.
     - ``make checks-selftest``
   * - DR-60
     - Chain 7 of the dev layout ended on ``spare_42_dff_1``. A metal change that connects a port to that flop's D
       would break the rule that no chain ends on a flop that samples a port.
     - low
     - Stitching never ends a chain on a spare flop, and ``spare_cells`` fails where one does. It failed on that
       dev layout.
     - ``spare_cells`` chain ends, run r09
   * - DR-61
     - Release 1.1 and release 1.2 both read ``0x4C57_0100``, so software cannot tell them apart by ``ID``.
     - low
     - None. Release 1.2 keeps the value that the specification gives for it. Open.
     - ``metal_revision``
   * - DR-62
     - The revision flip is one connection from the tie's M1 pin, through V1 and M2. Where the router has put another
       net's M2 over the twin tie's pin, the change must also move that net.
     - low
     - None. The twin tie stands beside its pair in the same row. On the layout of run r09 a probe read the M2
       wires over each twin's output pin from the final DEF: 1 to 4 of the 5 M2 tracks over it are free (bit 2 has
       1), and on bits 0 to 2 the bit's own net already runs over it. The probe counts straight M2 wires only and is
       not part of the project.
     - probe on run r09
   * - DR-63
     - The plan's cluster table headed its placement areas as logic areas, and its macro row table gave x on the
       430.16 um core of an earlier netlist, not the frozen 431.46 um core.
     - low
     - Both tables corrected.
     - plan
   * - DR-64
     - The project check ``clock_slew`` printed ``PASS ... not needed`` and counted as passed, although no
       constraint file sets the clock-path limit that it judges.
     - low
     - Removed. The sign-off command judges the slew at every clock pin against its own bar and every limit that
       the constraints set.
     - plan, section "Project checks"

Metal revision 1 review
-----------------------

Release 1.3 changes release 1.2 in the metal layers alone. The plan's section "Metal revision 1 (release 1.3)" was read
once against the release 1.2 project for faults that would stop the change from being made or signed off as written.
Its findings are MR-1 to MR-4. Their covers ran on the revision flow, which builds from commit 1a67794.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - MR-1
     - ``spare_cells`` held every spare to the release 1.2 rule (inputs on the cluster's tie net, outputs open), so
       the first spare that takes the field's data failed the revision's project checks.
     - high
     - The check takes the change list. Each spare in use is held to its listed connections and every other spare
       to the rule as before.
     - ``spare_cells`` on the revision, run r10; ``make checks-selftest`` (one more spare rewired outside the list
       fails)
   * - MR-2
     - ``metal_revision`` and ``spare_cells`` took ``METAL_REVISION`` from the frozen register file and simulated the
       file list of ``design.json``, which stay at release 1.2, so both would fail on the revision and read
       ``0x4C57_0100``.
     - high
     - Both checks take the register file and the design file as options. The revision runs them on the patched
       copy and expects ``0x4C57_0101``, and the base still expects ``0x4C57_0100``.
     - ``metal_revision`` and ``spare_cells`` in runs r10 and on release 1.2; ``make checks-selftest``
   * - MR-3
     - The limit runs about 330 um from the AXI slave to the stop decision. A retiming stage added in the layout alone
       would give registers that the patched RTL lacks, so ``equiv`` and ``rtl`` would fail and the write latency
       would differ by a cycle from the specification.
     - high
     - The RTL patch retimes the limit in four ``clk_core`` registers in the sample selector, and the specification
       counts that stage. The AXI slave also keeps the limit as a count of removals, written with the field, so that
       the crossing starts at a register and no gate of the value map lies on it. The stop compare missed the loop
       decision by 143 ps on a dev layout, so it is registered too (``limit_reached``), and the specification counts
       that cycle as well.
     - sign-off ``equiv`` and ``rtl``, run r10; the new paths' slack in the run record; the bench's assertion that
       the compare's inputs are stable in the cycle before each decision
   * - MR-4
     - The release 1.2 flow marks the spare gates, the ties and the tie nets don't-touch, and the change must
       reconnect exactly those.
     - medium
     - The change script clears the flag of each cell and net that it changes and sets it again, and logs both. The
       DEF carries no flag, so the script first marks the spares, revision ties and tie nets as the release 1.2
       flow does.
     - the script's log (``7_1_change.log``); sign-off ``frozen``, run r10

Base revision 2 review
----------------------

Release 2.0 is a new base-layer revision. It carries the candidate limit of release 1.3 in the RTL and changes the
spare provisions. One reviewer who had no part in it read the requirements and the plan of release 2.0, with the
sections that it relies on, and reported five faults. Each was checked against the plan and against release 1.3 as
built, and each is fixed in the plan. Its findings are BR-1 to BR-5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - BR-1
     - Release 1.2's RTL, constraints and design file were locked so that make could rebuild the base of the metal
       revision. Release 2.0 edits ``lwe_axi_regs``, ``lwe_sample_select`` and the design file, so the lock check
       would fail on every landing and no work could land.
     - high
     - The lock of release 1.2's sources, of the benches and of the revision's limits is released before the work
       starts. Only the block's limits file stays locked.
     - the sign-off ``lock`` check in CI on the first landing of release 2.0
   * - BR-2
     - ``metal_revision`` read the patched RTL that make built from ``eco/`` and expected ``0x4C57_0101``, and
       ``spare_cells`` read the change list in ``eco/`` and knew only release 1.2's mix. Without ``eco/`` both fail,
       and pointed at the new RTL they would read the wrong ``ID`` and reject the new kinds and the channel clusters.
     - high
     - ``metal_revision`` reads the RTL of the checkout and expects ``0x4C57_0200``. ``spare_cells`` holds every
       spare of the new mix, channel clusters included, to the rule of unused spares.
     - both checks in run r11, and their cases in ``make checks-selftest``, each seen to fail on a bad input
   * - BR-3
     - Release 1.3 has one ``clk_core`` stage between the field and the stop compare, and its benches count it in
       the write latency. With a register at each end of the crossing, a write that lands two core cycles before a
       decision would govern it in release 1.3 and miss it in release 2.0, and the bench would see one candidate
       too many.
     - medium
     - The write latency stays release 1.3's. The RTL keeps one retiming stage (``retimed_limit``) and the
       registered compare (``limit_reached``), and a later change may move them along the path but not change
       their number.
     - ``+test=collide +limit=write`` on the RTL (sign-off ``bench``) and on the routed netlist (sign-off
       ``gatesim``), run r11
   * - BR-4
     - The collars and hold buffers fill a channel over the macros' whole 42 um height. A cluster at the mouth of the
       channel leaves its north end 42 um away, no better than the band's row edge, and a fix there would run about
       85 um out and back on a path that must keep 47 ps.
     - medium
     - Each channel cluster sits at mid-height, and takes its sites before the collars and hold buffers get their
       final places. The farthest channel cell is then about 23 um away, bounded at 25 um.
     - channel reach of ``spare_cells`` in run r11 (22.7 um)
   * - BR-5
     - No block has more than nine candidates, so a limit of 10 to 15 stops no block sooner than 9 does, with or
       without a clamp to 9. A mutant that removes the clamp or moves its bound survives every bench, and the
       clamp's cells serve no function.
     - low
     - The RTL compares the candidate number with the field as written. Only 0 has a term of its own, which keeps
       the loop running.
     - the mutant draws of release 2.0, with no survivor in the limit logic (one limit mutant in the three draws, caught, and 67 hand-made mutants of the limit logic, each caught)

Mutation review draws
---------------------

The mutation check of sign-off was run with its default draw and with the review draws ``--seed 2`` and
``--seed 3`` on the RTL of run r06, with the development configuration (the project's configuration without the
run ``+test=bist_test_mode``). Each survivor was answered with a test, or with the argument below where no input
sequence from reset tells the mutant apart from the design at the ports. The arguments were checked by applying
each mutant to a copy of the RTL and comparing every output on every cycle with the design in all design bench
runs and the extra bench ``plaice_lwe_macro_access_tb``. They are arguments, not proofs.

With the tests below, the default draw caught 30 of 30 mutants over all modules and 19 of 20 in control logic,
seed 2 caught 25 of 30 and 19 of 20, and seed 3 caught 28 of 30 and 16 of 20. The two review draws were run again
on commit 04d662c (release 1.1) and on the RTL of release 1.2 (commit a2cab32) with the project's configuration,
which now includes every bench run, and gave the same counts and the same survivors each time. Seed 2's 25 of 30 is below the
26 of 30 that the bars ask of the default draw; its five survivors over all modules are in DR-51.

On the RTL of release 2.0, with the candidate limit in the AXI slave and the sample selector and the limit tests
in the design bench, the three draws gave the same counts and the same survivors. The new logic moved three
numbers. The default draw's survivor 105 is now 106, seed 2's survivor 97 is now 98, and seed 2's mutant 99 of
DR-48 is now 100. Counted on the design bench alone, as at a release, the draws catch 30, 25 and 28 of 30 over all
modules and 19, 18 and 15 of 20 in control logic. One of the 150 mutants lies in the candidate limit logic
(seed 2, mutant 92, the write decode of ``max_candidates`` stuck at 1), and ``+test=shear`` caught it.

Because the draws reach the limit logic so rarely, 67 mutants of the same kinds were also applied by hand to a copy
of the RTL. They cover every bit of ``retimed_limit``'s input, of the stop compare, its enable and its constant,
of ``limit_reached`` as the loop reads it, of ``candidate_number`` and its constants, and of the field's reset
value, write data, write condition and read-back, and the field's lost AXI reset. Every one failed at least one
of the runs ``+test=worst +limit=values``, ``+test=reset_axi +limit=reset``, ``+test=collide +limit=write`` and
``+test=workload``, and the unchanged copy passed all four. The mutated copy is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-48
     - Reference bank 3 enabled on every cycle (seed 2, mutant 99, or 100 on release 2.0) and the repeated-read
       skip lost in coefficient copy 1 (seed 3, mutant 95) change only macro power, so no result showed them.
     - low
     - None in the design. The macro models check their pins in every run of the design bench, as the plan's section
       "Monitors" states: no clock edge without an access, no access on edges 8 to R+7 of a core reset (edge 8 may
       carry the last March C- operation of a run that the reset stops), and no read that repeats the held read of a
       reference bank or coefficient copy. Applied by hand to a copy of the RTL, mutant 100 failed all twelve runs,
       where bank 3 is accessed on edge R+1 of the first reset, and mutant 95 failed the ten runs that estimate, at
       the first repeated read of copy 1. The mutated copies are not part of the project. With the check, the draws
       of ``--seed 2`` and ``--seed 3`` catch both on the design bench alone, 19 and 16 of 20 in control logic.
     - design bench, every run (``macro_access:`` line), and the extra bench ``plaice_lwe_macro_access_tb``
       (``+test=reset_warp +case=workload``)
   * - DR-49
     - Lost resets of ``stage_valid`` in the cost unit (seed 2, mutant 97, or 98 on release 2.0), ``access_lane``
       in the reference tile (seed 3, mutant 15) and ``horizontal_count`` in lane 1 (seed 3, mutant 91) survive.
     - low
     - None in the design. ``stage_valid`` and ``access_lane`` refill from reset-cleared inputs within four
       edges, and ``horizontal_count`` is read only behind valid bits and reloads at each job start. The
       specification holds ``rst_core_n`` low for at least 8 cycles. With a reset of 3 cycles or less, mutant 97
       leaves ``STATUS.busy`` set.
     - proofs ``seed2_98`` and ``seed3_15`` (section "Answers of release 2.1"); ``horizontal_count`` (seed 3,
       mutant 91) has no proof and stays an argument
   * - DR-50
     - The cost unit's two-entry tag queue: ``count == 2`` stuck at 1 (default draw, mutant 105, or 106 on releases
       2.0 to 3.0), ``job_start`` inverted for lane 1's ``second`` (seed 3, mutant 93) and the pop lost for lane 1's
       ``first`` (seed 3, mutant 98) survive.
     - low
     - None in the design. At one and two lanes a lane's queue holds two jobs for exactly 9 cycles after a job
       start, and in every design bench run no job start and no change of ``job_tag`` came while it did, with at
       least 108 cycles to spare at one lane and 138 at two. At four lanes it never held two jobs, so the bench
       does not reach that logic there. Mutant 105 therefore loads ``second`` only where it is not read, mutant 93
       copies the held ``job_tag`` into ``second`` one cycle after the start instead of at it, and mutant 98's
       branch never runs. With each mutant applied to its drawn lane and to every lane, the block's outputs matched
       the design's on every clock edge of all twelve design bench runs at one, two and four lanes in Verilator,
       and of the eleven that the project's simulator completes (DR-53). The probes and the mutated copies are not
       part of the project. On release 2.0 a probe of both queues at two lanes, in all twelve design bench runs,
       saw every two-job hold last exactly 9 cycles with no job start and no change of ``job_tag`` in it, and
       the lane's next job start at least 141 cycles after the pop.
     - proofs ``default_106`` and ``seed3_98`` at two lanes (section "Answers of release 2.1"); mutant 93 has no
       proof and stays an argument, with the probes and mutant runs at one, two and four lanes
   * - DR-51
     - ``rows_done`` kept over a tile release (seed 2, mutant 2), a bit below the coefficient address of the
       vertical phase stuck (seed 2, mutant 22), the source read word loaded on every cycle (seed 2, mutant 25),
       ``job_index`` of a first job wrong (seed 2, mutant 26), ``held_valid`` of reference bank 1 kept over a
       core reset (seed 2, mutant 27), ``first_word > 13`` read as ``> 12`` (seed 3, mutant 29) and the source
       bank 0 collar clocked when idle (seed 3, mutant 99) survive.
     - low
     - None in the design. Mutant 2 is no survivor since release 3.0: synthesis gives the clears of
       ``tile_present`` and ``rows_done`` one condition, so the drawn mutant keeps a released tile present, and
       ``+test=collide +limit=write`` catches it. ``gamma`` and ``delta`` are multiples of 64, so bit 1 of the phase never
       carries into bits 17:10. The extra loads of the source word are never read. ``job_index`` of a first job
       reaches only ``cand_index``, which is read when ``cand_first`` is 0. After a core reset the tile is empty,
       and the write of row 0 clears ``held_valid`` before any read. In a reset during traffic the macro is
       clocked only by a request registered before it, which sets ``held_addr`` and ``held_valid`` to match, so
       the macro's output still holds the word at ``held_addr`` and a skipped read would return it. At 13 both
       compares give 13. The collar's ``compare_pending`` is high in the cycle after the last March C- access, so
       the idle clocking loads only zeros, unless a core reset shorter than the specified 8 cycles follows a
       BIST start (found by the proof of release 2.1).
     - ``+test=collide +limit=write`` for mutant 2, which proof ``seed2_2_netlist`` refutes at the reference
       tile's ports; proofs ``seed2_22``, ``seed2_25``, ``seed2_26``, ``seed3_29`` and ``seed3_99`` (section "Answers
       of release 2.1"); ``held_valid`` of reference bank 1 (seed 2, mutant 27) has no proof and stays an argument

Answers of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 answers the survivors with tests and proofs instead of arguments. The three draws were run again on
release 2.0's RTL with the benches of commit ac046a6, which include ``+test=bist_pin +reads=late``, and gave the
survivors of the table below: mutant 106 in the default draw, 2, 22, 25, 26, 27 and 98 with seed 2, and 15, 29,
91, 93, 98 and 99 with seed 3. Reference bank 3 enabled on every cycle (seed 2, mutant 100) and the lost skip in
coefficient copy 1 (seed 3, mutant 95) were caught only by the extra bench ``plaice_lwe_macro_access_tb``, which a
release does not run. The design bench's macro access check (DR-48) now catches both.

The other survivors change no result that a bench can see, so they are answered by proofs. ``make mutant_proofs``
applies each mutant of ``tests/proofs`` to a copy of the RTL and proves that the unit that contains it gives the
same outputs as the design on every cycle after the first reset. Both copies start from one arbitrary state, every
reset lasts at least 8 core cycles, and every macro is cut out, so that its pins are compared at each access and
both copies read the same arbitrary data. The method ``induct`` matches the copies' signals by name and proves them
equal by induction. The method ``pdr`` searches the states from reset with ``abc pdr`` and shares the registers that
the mutant can't reach, and the method ``merge`` shares every register that the proof does not name and proves that
each shared register takes the same next value in both copies. A proof that times out or ends undecided fails.

.. list-table::
   :header-rows: 1
   :widths: 12 24 34 30

   * - mutant
     - unit and method
     - constraints and conditions
     - answer
   * - default, 106
     - ``lwe_cost``, pdr
     - each lane's job rules and row timing, ``scan_en`` low
     - proof ``default_106``, with ``loop_job_rules`` and ``lane_row_timing``
   * - seed 2, 2
     - ``lwe_ref_tile``, pdr
     - ``rows_done`` compared only while ``tile_present`` is set
     - proof ``seed2_2`` holds only for the clear of ``rows_done``. The drawn mutant also loses the clear of
       ``tile_present``, which shares its condition in synthesis, so proof ``seed2_2_netlist`` refutes it, and
       ``+test=collide +limit=write`` catches it since release 3.0
   * - seed 2, 22
     - one lane with its coefficient copies, merge
     - ``test_mode`` low, ``gamma`` and ``delta`` of each job multiples of 4
     - proof ``seed2_22``, with ``shear_kept.sby`` on the loop controller, whose candidates' shears have six low
       zero bits by construction in the sample selector
   * - seed 2, 25
     - source buffer and cost unit, merge
     - none
     - proof ``seed2_25``
   * - seed 2, 26
     - ``lwe_sample_select``, merge
     - none
     - proof ``seed2_26``
   * - seed 2, 27
     - ``lwe_ref_tile``, pdr
     - none found
     - listed: the proof at the tile's ports is refuted in 18 s, because the mutant skips a macro read that a
       tile can receive before its first write. A proof needs a macro model that holds its read word and a rule
       that the loop controller reads no tile before its first write. The mutant in every reference bank and coefficient copy passed the five random-start runs of the design bench and ``+test=workload`` and ``+test=worst`` from random starts (seeds 11 and 12), in sign-off's simulator.
   * - seed 2, 98
     - ``lwe_cost``, pdr
     - ``sum_busy`` compared only outside core reset
     - proof ``seed2_98``; that ``sum_busy`` in a core reset reaches only units in reset, ``STATUS`` and the
       coefficient lock, none of which the AXI side serves in a core reset, is read from the code and not proved
   * - seed 3, 15
     - ``lwe_ref_tile``, pdr
     - ``span_request`` low in the cycle after a reset cycle
     - proof ``seed3_15``, with ``loop_job_rules``
   * - seed 3, 29
     - ``lwe_ref_tile``, induct
     - none
     - proof ``seed3_29``
   * - seed 3, 91
     - one lane with its coefficient copies, merge
     - none found
     - listed: ``abc pdr`` reached frame 78 and timed out at 300 s. The reset moves ``span_operand`` by the stale
       ``stage2_count``, so the lane matches only if each row's span comes before it is used, and that timing is
       not stated as a constraint yet. The mutant in both lanes passed the same seven random-start runs.
   * - seed 3, 93
     - ``lwe_cost``, pdr
     - each lane's job rules, row timing and tag rule
     - listed: five runs with three models of the lanes, the longest about 20 minutes, timed out with no
       counterexample
   * - seed 3, 98
     - ``lwe_cost``, pdr
     - as for default 106
     - proof ``seed3_98``, with ``loop_job_rules`` and ``lane_row_timing``
   * - seed 3, 99
     - BIST engine with one collar without the read hold, merge
     - every core reset at least 8 cycles
     - proof ``seed3_99``. Without the constraint the prover finds a one-cycle core reset right after a BIST start
       that leaves the mutant's ``sel_q`` high. The reset synchronizer asserts ``core_rst`` with ``rst_core_n``
       and releases it two edges after, so a reset of the specified length gives at least 8 cycles of
       ``core_rst``, which is read from the code and not proved.

The job rules are those of ``tests/proofs/lane_jobs.sv``. A lane's jobs start at least 120 cycles apart and never in
the cycle after a reset cycle, and a job's tag is set at least three cycles before its start and holds for 117
cycles after it. ``loop_job_rules`` proves them on ``lwe_loop_ctrl`` with ``scan_en`` low, and ``lane_row_timing``
proves that a lane with such starts gives row ``r`` of a job exactly 72 + 8r cycles after its start. The proofs
``window_clamp_wrong``, ``tag_first_wrong``, ``lane_row_late_wrong`` and ``source_word_early`` hold deliberately
wrong mutants or timings and must not be proved, which shows that the methods, the constraints and the property
proofs can fail. Every proof is taken at two lanes, with the macros of one kind, and where a wrapper holds one
coefficient copy or one collar, the other copies are the same code, which is an argument and not a proof.
