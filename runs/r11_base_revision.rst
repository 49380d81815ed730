Run r11: base revision 2 (release 2.0)
======================================

Run r11 is ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a clean clone of commit 0a78197 (29 minutes,
``r11_signoff.txt``). It built release 2.0 from its RTL through synthesis, floorplan, placement, clock trees,
routing and the post-route ECO stage, and ended in ``SIGNOFF PASS`` with 30 checks passed and nothing open. The
routed netlist was proved equal to the RTL, and all 13 project checks passed. ``signoff.csv`` was written again
with this run's figures. The final DEF has sha256
77bd356e3fec52d99f927cfb15336e81e31b894b40cba8e64f0ccc7c1e95a425, the same as the development build of the same
sources.

Changes
-------

- The RTL holds the candidate limit natively. ``lwe_axi_regs`` keeps ``MAX_CANDIDATES`` beside the threshold,
  ``lwe_sample_select`` retimes it in ``retimed_limit`` (one ``clk_core`` stage) and registers the stop compare in
  ``limit_reached``, as release 1.3 did, so the write latency is unchanged. A limit of 0 disables the compare and
  10 to 15 are compared as written, since no block has more than nine candidates (BR-5). ``ID`` reads
  ``0x4C57_0200``.
- The benches of release 1.3 are folded into ``tb/``, ``tests/`` and ``model/``. The in-flight write test moved from
  the workload run to ``+test=collide +limit=write``, so the power activity is again the workload's alone, as in
  release 1.2. ``+test=bist_pin +reads=late`` is new (DR-37), with three planted faults of a late macro consumer.
- The spare clusters gain AND2, OR2, AO21, OA21, an AO22 as the multiplexer (the kit has no MUX2), an INVx3 and a
  BUFx4, with fewer NAND2, NOR2, AOI22, OAI22 and XOR2. A cluster of twelve cells sits at mid-height in each of the
  eight macro pin channels, fixed before the collars and hold buffers take their places (BR-4).
- The metal revision flow of release 1.3 left main. The project checks judge release 2.0's own inputs (BR-2).

Nothing else in the flow changed. Synthesis gave 54,544 cells against 55,211 for release 1.2, and the router's
placement and repair took their own course from there.

Results
-------

.. list-table:: Release 1.2 (run r09), release 1.3 (run r10) and release 2.0 (run r11)
   :header-rows: 1
   :widths: 34 20 20 20 16

   * - figure
     - r09
     - r10
     - r11
     - source
   * - setup, every mode, SS
     - +34.9 ps
     - +4.8 ps
     - +31.5 ps
     - sign-off
   * - hold, every mode, FF
     - +13.8 ps
     - +13.8 ps
     - +14.2 ps
     - sign-off
   * - macro margin out, in, enables (estimate)
     - 74.3, 175.6, 121.3 ps
     - 75.1, 175.5, 121.2 ps
     - 52.2, 184.2, 113.7 ps
     - ``macro_margin``
   * - IR drop VDD, VSS
     - 0.90%, 0.89%
     - 0.89%, 0.88%
     - 1.06%, 0.99%
     - sign-off
   * - ``power_mw`` (estimate)
     - 60.10 mW
     - 60.01 mW
     - 59.90 mW
     - sign-off
   * - ``power_less_fixed_macro_mw`` (goal 29.7)
     - 20.10 mW
     - 20.01 mW
     - 19.90 mW
     - sign-off goal
   * - cells of the synthesized RTL
     - 55,211
     - 54,660 (patched RTL)
     - 54,544
     - sign-off
   * - cells placed
     - 68,483
     - 68,483
     - 68,015
     - ``slvt_share``
   * - utilization, floorplan and routed
     - 54.8%, 58.4%
     - 54.8%, 58.4%
     - 54.65%, 58.16%
     - ``utilization``
   * - scan chains
     - 8 of 1,571
     - 8 of 1,571
     - 8 of 1,573 to 1,574
     - ``chain_lengths``
   * - spare cells, share of the cell area
     - 874 in 46 clusters, 1.08%
     - 874, 79 in use
     - 1,062 in 46 band and 8 channel clusters, 1.20%
     - ``spare_cells``
   * - reach, band and channels
     - 28.8, 70.3 um
     - 28.8, 70.3 um
     - 28.3, 22.7 um
     - ``spare_cells``
   * - ``ID``
     - ``0x4C57_0100``
     - ``0x4C57_0101``
     - ``0x4C57_0200``
     - ``metal_revision``

The power figures of r09 and r11 both rest on the workload run alone. The power of r10 was taken on a workload run
that went on with the in-flight write test.

Worst setup path
----------------

The worst setup path at sign-off is in the solver, from ``u_sample_select.u_solver.p4[2]`` to
``u_sample_select.u_solver.part_mid[0][25]``, at +31.5 ps in ``func`` at SS, a multiply stage of about 20 cells. The limit's
paths are far from it. Timed with sign-off's parasitics and OpenROAD's timer, the stop compare has 237.1 ps of
setup slack at its input and 482.0 ps at its output, and the crossing into ``retimed_limit`` 345.9 ps.

The flow's timer reads the same solver path (to ``part_mid[0][21]``, +33.1 ps at sign-off) at +20.4 ps, 12.7 ps
lower. The whole gap was traced on this layout:

- 7.6 ps is extraction. Sign-off sets the via resistances before it extracts (17.2 ohm a cut on V1 to V3, 11.8 on V4
  and V5, 8.2 on V6 and V7), and the flow extracts with the technology LEF's values. With sign-off's SPEF read into
  the flow's session the path reads +28.0 ps.
- 5.1 ps is the timer. With the same netlist, SPEF, libraries and constraints, OpenROAD's timer reads +33.1 ps and
  the router's +28.0 ps. The largest part is one arc, ``AO331x1_ASAP7_75t_R`` at 2.2 fF, which the router's timer
  gives 66.4 ps and OpenROAD's 61.8 ps.

Both read the path positive, so no fix was made. The flow's timer is the more pessimistic of the two on this layout.

The out margin of the macros fell from 74.3 to 52.2 ps, on ``u_ref_tile.gen_bank[2]`` ``rd_out[22]`` to
``u_ref_tile.span_data[118]``. The macro is clocked 48.8 ps after that register (36.4 ps after the reconvergence
credit), and synthesis mapped the read multiplexer with three slow stages (an AO32x2 into five loads at a 102 ps
slew, an OR4x1, and an INVx1 into eight loads). The margin still holds the 47 ps of the specification. This cause
was read from the path, not tested by a change.

Spares for the changes of release 1.3
-------------------------------------

Release 1.3's join at the loop decision took a NAND2, an inverter and a BUFx2 in series, 90.5 ps on run r10's
sign-off path. ``make spare_uses`` on the final DEF of r11 gives the spares that would now make it in one cell. The
stop compare's register gives only ``QN``, and synthesis merged the join into the OAI21 that reads it, 12.2 um away.
In the table, X is the decision's other term.

.. list-table:: One-cell joins of the stop compare into the loop decision (Manhattan, cell centres)
   :header-rows: 1

   * - kind
     - cell
     - wiring
     - nearest free spare
   * - and2
     - AND2x2_ASAP7_75t_R
     - A = X, B = QN
     - 5.1 um (``spare_13_and2_0``)
   * - ao21
     - AO21x1_ASAP7_75t_R
     - A1 = X, A2 = QN, B on its tie-low
     - 5.8 um (``spare_13_ao21_0``)
   * - mux2
     - AO22x1_ASAP7_75t_R
     - A1 = X, A2 = QN, B1 and B2 on their tie-low
     - 4.8 um (``spare_13_mux2_0``)
   * - oa21
     - OA21x2_ASAP7_75t_R
     - B = X, A1 = QN, A2 moved to the tie-low
     - 6.1 um (``spare_13_oa21_0``)

Release 1.3 crossed the die with the field and retimed it beside the sample selector. In release 2.0 the placer put
three of the four ``retimed_limit`` registers near the AXI slave, so the long leg of those bits runs from
``retimed_limit`` to ``limit_reached`` inside one core cycle, and bit 3 crosses before its register. That is the
freedom that BR-3 leaves. A repeater chain on any leg would find a BUFx4 spare within 15.4 um and a BUFx2 within
15.0 um of each point every 40 um along the straight line:

.. list-table:: Legs of the limit and the farthest nearest repeater spare
   :header-rows: 1

   * - leg
     - straight
     - farthest bufx4
     - farthest buf
   * - ``max_candidates[0..2]`` to ``retimed_limit``
     - 12.5 to 31.2 um
     - 12.8 um
     - 12.5 um
   * - ``max_candidates[3]`` to ``retimed_limit``
     - 286.0 um
     - 15.4 um
     - 15.0 um
   * - ``retimed_limit[0..2]`` to ``limit_reached``
     - 256.4 to 274.0 um
     - 12.9 um
     - 12.6 um
   * - ``retimed_limit[3]`` to ``limit_reached``
     - 4.5 um
     - 7.0 um
     - 6.7 um

Distances are between cell centres, not routed lengths.

Function and mutants
--------------------

The design bench passed its 12 runs on the RTL and gatesim passed its 24 items, with the rates of release 1.2
(285 cycles a candidate on the workload and at the reset value of the limit, 293 worst, 2,565 for March C-).
Coverage is 99.56% of lines and 98.92% of branches. The default draw caught 30 of 30 mutants and 19 of 20 in
control logic, with survivor 106 (DR-50). The three planted late-read faults and March C-'s fault each failed.

The review draws ran on the same RTL and benches without ``+reads=late`` (development runs, not recorded): seed 2
caught 25 of 30 and 19 of 20, seed 3 28 of 30 and 16 of 20. Seed 2 stays one short of the 26 that the bars ask of a
default draw. Its survivors are those of release 1.2, answered by argument in DR-48 to DR-51. One mutant of the
three draws fell in the limit logic, and a bench run caught it. A sweep of 67 hand-made mutants of the limit logic,
built with Verilator on a private copy of the RTL, was caught by the four limit and workload runs in every case.

Unchecked
---------

- The review draws and the hand sweep ran before ``+reads=late`` joined the bench.
- The split of the setup gap between extraction and timer was measured on one path.
- The RTL assertion on the candidate number is active before the first reset and fired at 2 ns in one random start
  (seed 5) of a development run. Sign-off's runs passed.
