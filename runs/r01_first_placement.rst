r01: first synthesis and placement
==================================

The first synthesis of the full RTL at two lanes (commit 1e91f94) gave 51,150 cells with 11,346 registers, 1.02
times the planned 50,000, so the planned size stands. The flow then placed it in a 433.1 x 86.9 um die
(core 432.1 x 85.9 um, aspect 4.98) at 53.0% utilization at the floorplan and 54% after repair, with `make place`.

.. list-table:: Cells by unit at the first synthesis (``build/synth/cells_by_module.rpt``)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - plan
   * - ``lwe_warp_lane`` (two)
     - 18,583
     - 4,032
     - 22,000
   * - ``lwe_sample_select``
     - 9,215
     - 3,098
     - 3,000
   * - ``lwe_ls_solver``
     - 7,266
     - 719
     - 12,000
   * - ``lwe_ref_tile``
     - 5,068
     - 894
     - 3,500
   * - ``lwe_loop_ctrl``
     - 3,525
     - 924
     - 1,000
   * - ``lwe_sram_256x64`` (16, collars and macros)
     - 2,623
     - 256
     - 
   * - ``lwe_cost``
     - 1,654
     - 779
     - 2,500
   * - ``plaice_lwe`` (top)
     - 1,023
     - 1
     - 
   * - ``lwe_src_buffer``
     - 799
     - 273
     - 800
   * - ``lwe_axi_regs``
     - 711
     - 199
     - 2,000
   * - ``lwe_coef_store``
     - 313
     - 105
     - 500
   * - ``lwe_mbist``
     - 226
     - 54
     - 4,000
   * - clock gates (65), synchronizers
     - 144
     - 12
     - 

The sample selector is three times its estimate because it stores the seven product terms of eight samples for two
blocks (1,984 flops), which lets a candidate's sums be a masked addition. The solver is smaller than planned because
the inlier ranges bound the determinant to 39 bits, so two shared 21 x 21 multipliers serve its schedule.

Placed timing
-------------

With ideal clocks, scan flops in place, 5% derates on cells and nets, 10% on the macros and 30 ps of uncertainty:

.. code-block:: text

   worst slack max 49.0
   tns max 0.0
   Design area 20141 um^2 54% utilization.
   cells R   44698  74.6%
   cells L   15234  25.4%
   cells SL      0   0.0%

The worst path is a lane's vertical phase accumulator (``pending_sy4`` to ``vertical_row_phase``, a chain of full
adders), at +49.0 ps. The reference read path from ``u_ref_tile.gen_bank[2].u_sram.u_macro`` to the span register
has +189.4 ps (estimate, with the macro's 218 ps clock-to-output derated to 239.8 ps), and the solver's worst stage
(``sum_by1`` to a multiplier's partial product) has +53.1 ps. Eight scan chains of 1,417 and 1,418 flops were
stitched by location, with one lockup latch where chain 7 passes from the core clock tree to the AXI tree.

The placed netlist was proved equal to the RTL (``make equiv``, with ``scan_en`` held at 0), the early sign-off
run passed its lock, placement, exceptions, constrained and sdc checks, and the floorplan check passed every item.

Not checked in this run: clock trees, hold, routing, IR drop and the sign-off run as a whole.
