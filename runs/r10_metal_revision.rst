Run r10: metal revision 1 (release 1.3)
=======================================

Run r10 is ``make signoff SIGNOFF_CONFIG=signoff/plaice_lwe_eco.toml SIGNOFF_FLAGS="-j 6 --record"`` on a clean
clone of commit 936da73 (48 minutes, ``r10_signoff.txt``). It rebuilt release 1.2 from its frozen sources, with the
final DEF of run r09 (sha256 9510176f328bdb10e120e3479eebd071442e2d32227e2fee70c0af5c24fd1733), made the change on
it and judged the revision: ``SIGNOFF PASS`` with 31 checks passed and nothing open, and all 13 project checks
passed on the revision's own inputs. ``signoff.csv`` gained the rows of ``plaice_lwe_eco``. The revision's final
DEF has sha256 f5ff70cd149838eec796580eef105485e65791ecc2d1219aed490d1b61f415c0.

The run's own equivalence step then stopped before it began, on a folder that the clean build lacked, and the
self-test of the change script did not run after it, so ``make signoff`` exited with 1. Commit 91549d0 mends both.
With it, ``make eco_equiv eco_selftest eco_paths`` in the same build proved the routed netlist equal to the
synthesis of the patched RTL, saw the change script stop on each of its seven damaged inputs, and wrote the path
report below (``r10_after.txt``). Run r10c, a clean clone of commit 8f0819e with both mends and the path report
moved after sign-off, ran the same command in 46 minutes: ``SIGNOFF PASS`` with 31 checks passed, the equivalence
proof, the script's self-test (7 of 7 damaged inputs stopped) and all 13 project checks, with the same two final DEFs
(``r10c_signoff.txt``).

Change
------

``THRESH.MAX_CANDIDATES`` bounds the candidates of a block, and ``ID`` bit 0 moves to its tie-high. The RTL patch
keeps the field and the count of removals that it allows (``removal_limit``) in the AXI slave, retimes the count in
``retimed_limit`` (four ``clk_core`` registers in the sample selector) and registers the stop compare in
``limit_reached``. The change uses 79 spares (13 flip-flops, 66 gates) of 26 clusters and moves seven inputs of
release 1.2's cells, as ``eco/metal1_changes.csv`` lists.

Three dev layouts on the way:

- With the compare in front of the loop decision, the stop arrived after ``more`` and the worst path to
  ``smp_ready`` missed by 143 ps at SS. The candidate number comes late, from ``cand_first`` through the increment of
  ``best_count``. The compare is now registered, and the RTL asserts that its input stood in the cycle before each
  decision.
- With the value map of the field in front of the crossing, the 330 um crossing missed by 333 ps at SS (flow
  timer): five gate levels and a weakly loaded spare QN ahead of four stages of x1 repeaters. The AXI slave now keeps
  the mapped count in registers of its own, so the crossing starts at a register, and the repeaters are BUFx2.
- With the router free to reroute, it moved 5 to 8 nets of release 1.2 to make way. The route now holds every other
  net as special wires of the same shapes and splices the new wires in, and the router moved none. That costs the
  join at the decision about 15 ps at SS against the free route, because its wire detours round the held metal.

An earlier clean run of commit 449f83f (r10a, 52 minutes) passed every sign-off check but ``rebuilt``: the committed
constraints of the revision had the clock arrivals of an earlier dev layout, because the views rule took the final
database as made and kept its first constraints. The views are now written again whenever the revision's database
changes. Its equivalence step also stopped on a missing folder. Run r10b on commit 936da73 had the same folder fault.

Results
-------

.. list-table:: Release 1.2 (run r09) against release 1.3 (run r10)
   :header-rows: 1
   :widths: 40 22 22 16

   * - figure
     - r09
     - r10
     - source
   * - setup, every mode, SS
     - +34.9 ps
     - +4.8 ps
     - sign-off
   * - hold, every mode, FF
     - +13.8 ps
     - +13.8 ps
     - sign-off
   * - macro margin out, in, enables (estimate)
     - 74.3, 175.6, 121.3 ps
     - 75.1, 175.5, 121.2 ps
     - ``macro_margin``
   * - IR drop VDD, VSS
     - 0.90%, 0.89%
     - 0.89%, 0.88%
     - sign-off
   * - ``power_mw`` (estimate)
     - 60.10 mW
     - 60.01 mW
     - sign-off
   * - ``power_less_fixed_macro_mw`` (goal 29.7)
     - 20.10 mW
     - 20.01 mW
     - sign-off goal
   * - cells placed
     - 68,483
     - 68,483
     - sign-off
   * - cells of the synthesized RTL
     - 55,211
     - 54,660 (patched RTL, the reference of equivalence)
     - sign-off
   * - utilization, floorplan and routed
     - 54.8%, 58.4%
     - 54.8%, 58.4%
     - ``utilization``
   * - scan chains
     - 8 of 1,571
     - 8 of 1,571
     - ``chain_lengths``
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     -
     - 0, 0, 0, 0
     - sign-off ``frozen``
   * - ``nets_rerouted``
     -
     - 133
     - sign-off ``frozen``
   * - layers that the change uses
     -
     - M1 to M7, V1 to V6
     - the changed nets' wires in the final DEF
   * - layers held unchanged
     -
     - M8, M9, V7, V8
     - sign-off ``frozen``
   * - spares in use
     - 0
     - 79 of 874
     - ``spare_cells``
   * - ``ID``
     - ``0x4C57_0100``
     - ``0x4C57_0101``
     - ``metal_revision``

The power of release 1.3 is taken on its workload run, which goes on after the workload with the test of writes
while blocks are in flight, so the two power figures rest on slightly different activity.

Of the 134 nets that the change connects, 132 carry new wires. Two have a single pin left: the output of the unused
tie-low of ``ID`` bit 0, and ``spare_39_low``, whose inputs all moved to the change and whose wire was removed.
Sign-off counts 133 nets rerouted, the 132 and ``spare_39_low``. Every other net of release 1.2 kept its wires
(``build/eco/flow/reports/7_3_wires.txt``):

::

   nets of release 1.2: 72842, of the revision: 72908
   new nets: 67, removed nets: 1
   nets of release 1.2 with other wires: 67, 67 of them changed by the list
   nets that the router moved to make way: 0
   removed u_axi_regs.gen_revision\[0\].u_bit.high

New paths
---------

``make eco_paths`` timed each output of the change with the sign-off extraction, in every mode, at SS for setup and
at FF for hold. The worst setup and hold slack through each group of cells, in ps:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - function
     - cells
     - setup SS
     - hold FF
   * - hold delay of ``s_axi_wdata[11:8]``
     - 4
     - 191.2
     - 30.7
   * - ``max_candidates`` registers (their outputs)
     - 4
     - 1541.8
     - 41.4
   * - ``max_candidates`` write data, reset and enable
     - 8
     - 339.9
     - 35.0
   * - ``removal_limit`` registers, into the crossing
     - 4
     - 78.2
     - 53.2
   * - ``removal_limit`` value map, write and reset
     - 19
     - 121.5
     - 30.7
   * - ``THRESH`` read select and ``s_axi_rdata[11:8]`` merge
     - 9
     - 219.8
     - 62.9
   * - crossing repeaters
     - 16
     - 78.2
     - 204.5
   * - ``retimed_limit`` registers
     - 4
     - 454.9
     - 41.1
   * - stop compare
     - 7
     - 296.1
     - 82.3
   * - ``limit_reached`` register
     - 1
     - 402.6
     - 23.4
   * - join at the loop decision
     - 3
     - -0.2 (sign-off +4.8)
     - 102.0
   * - ``ID`` bit 0 tie
     - 1
     - constant
     - constant

The join at the loop decision is the worst path of the block. The flow's timer reads it at -0.2 ps with the
sign-off extraction, and sign-off at +4.8 ps. Sign-off's report of that path, without the clock tree's buffers:

::

   Startpoint: u_sample_select.best_cost[0]$_DFFE_PP_
   Endpoint: u_sample_select.smp_ready$_DFF_P_
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
        1    2.3370    0.0148    0.0216    0.2330 ^ u_sample_select.u_best_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)
                       0.0298    0.0016    0.3275 ^ u_sample_select.best_cost[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.7594    0.0441    0.0964    0.4239 v u_sample_select.best_cost[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    2.5142    0.0403    0.0298    0.4536 ^ _3389_/Y (INVx1_ASAP7_75t_L)
        1    0.4641    0.0154    0.0337    0.4874 ^ u_sample_select._10377_/Y (AO32x1_ASAP7_75t_L)
        1    1.0976    0.0214    0.0303    0.5177 ^ u_sample_select._10380_/Y (AO32x1_ASAP7_75t_L)
        1    0.5092    0.0137    0.0107    0.5284 v u_sample_select._10381_/Y (OAI21x1_ASAP7_75t_L)
        3    2.1212    0.0273    0.0425    0.5710 v u_sample_select._10382_/Y (AO32x1_ASAP7_75t_L)
        2    3.2165    0.0226    0.0373    0.6083 v u_sample_select._13417_/Y (OA21x2_ASAP7_75t_L)
        1    3.2019    0.0194    0.0154    0.6237 ^ rebuffer4767/Y (INVx3_ASAP7_75t_L)
        7   14.0591    0.0375    0.0188    0.6425 v rebuffer4768/Y (INVx4_ASAP7_75t_L)
        3    2.2481    0.0202    0.0500    0.6925 v u_sample_select._14466_/Y (OA22x2_ASAP7_75t_L)
        5    4.1319    0.0288    0.0201    0.7126 ^ u_sample_select._14467_/Y (INVx2_ASAP7_75t_L)
        2    1.7194    0.0280    0.0362    0.7489 ^ u_sample_select._14482_/Y (AND3x1_ASAP7_75t_L)
        4    2.7794    0.0515    0.0213    0.7702 v u_sample_select._14483_/Y (AOI21x1_ASAP7_75t_L)
        1    0.5576    0.0269    0.0240    0.7942 ^ u_sample_select._15303_/Y (NAND2x1_ASAP7_75t_L)
        1    3.5101    0.0282    0.0353    0.8294 ^ u_sample_select._15331_/Y (OA22x2_ASAP7_75t_L)
        1    0.9481    0.0215    0.0196    0.8490 v spare_12_nand2_1/Y (NAND2x1_ASAP7_75t_R)
        1    0.5611    0.0151    0.0153    0.8643 ^ spare_12_inv_0/Y (INVx1_ASAP7_75t_R)
        3    9.2628    0.0756    0.0556    0.9199 ^ spare_12_buf_0/Y (BUFx2_ASAP7_75t_R)
        2    5.2325    0.0678    0.0544    0.9742 ^ u_sample_select._15362_/Y (OR3x1_ASAP7_75t_L)
        1    0.6784    0.0211    0.0168    0.9910 v u_sample_select._15363_/Y (INVx1_ASAP7_75t_L)
        2    1.1028    0.0221    0.0471    1.0381 v u_sample_select._15364_/Y (AO331x1_ASAP7_75t_L)
        2    0.9954    0.0180    0.0379    1.0760 v u_sample_select._15370_/Y (AO32x1_ASAP7_75t_L)
        1    0.5636    0.0184    0.0393    1.1154 v u_sample_select._15373_/Y (OA331x1_ASAP7_75t_L)
        1    0.6086    0.0222    0.0449    1.1602 v u_sample_select._15374_/Y (OR5x1_ASAP7_75t_L)
        1    0.5221    0.0137    0.0117    1.1720 ^ u_sample_select._15375_/Y (INVx1_ASAP7_75t_L)
                       0.0137    0.0000    1.1720 ^ u_sample_select.smp_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1720   data arrival time
                                 0.9430    0.9430   clock core_clk (rise edge)
                       0.0205    0.0006    1.2163 ^ u_sample_select.smp_ready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.1863   clock uncertainty
                                 0.0247    1.2110   clock reconvergence pessimism
                                -0.0342    1.1768   library setup time
                                           1.1768   data required time
   -------------------------------------------------------------------------------------
                                           1.1768   data required time
                                          -1.1720   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0048   slack (MET)

What was not run
----------------

- The seed-2 and seed-3 review draws of mutants were not run on the final patch.
- DRC was run on the default sample of windows only.
