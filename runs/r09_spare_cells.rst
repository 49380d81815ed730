Run r09: spare clusters and the metal revision
==============================================

Run r09 is the whole sign-off of commit a2cab32 from a clean clone (``make signoff SIGNOFF_FLAGS="-j 6
--record"``, 46 minutes, ``r09_signoff.txt``). It ended in ``SIGNOFF PASS`` with 30 checks passed and
nothing open, the routed netlist was proved equal to the RTL, and all 12 project checks passed.
``signoff.csv`` was written again with this run's figures.

An earlier clean run of commit 7856370 (r09a, 45 minutes) built the same layout, with the same final DEF
(sha256 9510176f328bdb10e120e3479eebd071442e2d32227e2fee70c0af5c24fd1733), and failed only ``rebuilt``, because the committed timing views and constraints were still
those of release 1.1. Those views were then written again from that build (commit 68bf0ac) and r09 was run.

Changes
-------

Release 1.1 had no spare cell, and ``ID`` was a constant that synthesis folded into the read multiplexer (DR-54).

- ``flow/spares.tcl`` inserts 46 clusters of 19 cells after the first global placement, at the grid that the plan
  derives in its section "Spare cells", and fixes the metal revision ties side by side. The scan chains take the
  92 spare flip-flops in by place, and the clock tree builder takes them as leaves.
- ``ID`` bits 7:0 come from ``lwe_revision_bit``, a pair of tie cells for each bit. The register still reads
  ``0x4C57_0100``.
- No chain ends on a spare flop. The first dev layout ended chain 7 on ``spare_42_dff_1`` (DR-60).
- The clock tree stage reports the macros and the registers on one basis, the corner's own delays without the
  derates, as ``make insertion`` does.
- New project checks ``spare_cells`` and ``metal_revision``. ``clock_slew`` was removed, because it had nothing
  to judge (DR-64).

Synthesis gave 831 cells more than for release 1.1 (55,211 against 54,380). Only 16 of them are the revision ties
and about 15 the revision bits' part of the read multiplexer. The rest is spread over every unit, mostly the
lanes (+548), since the design is optimized as a whole and a small change moves its choices elsewhere.

Results
-------

.. list-table:: Sign-off and project figures, r08 (release 1.1) against r09
   :header-rows: 1
   :widths: 40 22 22 16

   * - figure
     - r08
     - r09
     - bar
   * - setup, every mode, SS
     - +28.7 ps
     - +34.9 ps
     - 0
   * - hold, every mode, FF
     - +13.7 ps
     - +13.8 ps
     - 0
   * - macro margin at SS, out of the macros, into them, at the gate enables (estimate)
     - 85.6, 170.3, 100.0 ps
     - 74.3, 175.6, 121.3 ps
     - 47 ps
   * - static IR drop, VDD and VSS
     - 0.96%, 0.91%
     - 0.90%, 0.89%
     - 3%
   * - ``power_mw`` at TT (estimate)
     - 59.42 mW
     - 60.10 mW
     - none
   * - ``power_less_fixed_macro_mw`` (goal)
     - 19.42 mW
     - 20.10 mW
     - 29.7 mW
   * - cells synthesized, placed
     - 54,380, 66,072
     - 55,211, 68,483
     - 100,000
   * - standard-cell area
     - 10,110 um2
     - 10,380 um2
     -
   * - utilization at the floorplan, routed
     - 54.6%, 57.6%
     - 54.8%, 58.4%
     -
   * - scan chains
     - 8 of 1,559 or 1,560 flops
     - 8 of 1,571 flops
     - within 5%
   * - spare clusters, cells, share of the cell area
     - none
     - 46, 874, 1.08%
     - about 1%
   * - reach to the nearest cluster, logic band and channels
     -
     - 28.8 um, 70.3 um
     - 30 um, 75 um

The power rose by 0.68 mW: 0.47 mW in the clock network, 0.15 mW in combinational logic and 0.06 mW in the
registers. The spare cells themselves draw 0.11 mW in the sign-off power run, almost all of it in the clock pins
of the 92 ungated flip-flops. The rest of the clock network's rise is the tree leaves that reach them, and the
combinational rise follows the larger netlist.

``spare_cells`` on the final DEF::

  spare_cells: total: 46 clusters, 874 spare cells, 112.00 um2, 1.08% of 10380 um2 of standard cells
  spare_cells: chain lengths: 1571 1571 1571 1571 1571 1571 1571 1571 flops, spread 0.00% (limit 5%)
  spare_cells: spare flops: 92, clocks 82 on clk_core, 10 on clk_axi, 0 not ungated on a clock tree, 0 off the scan_en tree
  spare_cells: chain ends: ... u_coef_store.commit_word\[21\]$_DFF_P_ u_axi_reset.stage_n\[2\]$_DFF_P_
  PASS spare_cells: 46 clusters of 874 FIXED spare cells (1.08% of the cell area), inputs tied, outputs open, 92 flops
  on the chains and the clk_core and clk_axi trees, reach 28.8 and 70.3 um, revision 0x00 traced

``metal_revision`` on the routed netlist::

  PASS metal_revision: ID 0x4c570100 on the RTL and on build/flow/final.v; the readers of each of the 8 revision
  bits (13 pins) moved to the twin tie flip exactly that bit, alone and all together

Sign-off judged every spare cell with the rest. ``structure`` and ``equiv`` passed with no entry for them, since
the spare outputs are open and the spare flip-flops drive only scan inputs, which the functional comparison holds
off. The unit picture ``r09_units.png`` frames each cluster and the revision ties in red, and so does the layout
picture ``r09_routed.png``, which was drawn again from r09's routed DEF once the flow marked the clusters.

The review draws of the mutation check, ``--seed 2`` and ``--seed 3`` with every bench, were run again on the RTL
of this release. They gave the counts and survivors of release 1.1: seed 2 caught 25 of 30 and 19 of 20, seed 3
28 of 30 and 16 of 20.

Not checked
-----------

- The reach and its wire delay are estimates from the placement and the kit's wire model. No change was made with
  the spares, so no metal-only change has been routed or timed.
- A probe outside the project read the M2 wires over the output pin of each unused revision tie: 1 to 4 of its 5
  M2 tracks are free. No project check holds this (DR-62).
- The macro channels hold no cluster, and their cells lie up to 70.3 um from one (DR-57).
