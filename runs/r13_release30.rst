Run r13: release 3.0
====================

Run r13 is ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a clean clone of commit d1a8551 (50 minutes,
``r13_signoff.txt``). It built release 3.0 from its RTL through synthesis, floorplan, placement, clock trees,
routing and the post-route ECO stage, and ended in ``SIGNOFF PASS`` with 30 checks passed and nothing open. The
routed netlist was proved equal to the RTL, and all 14 project checks passed, every mutant proof decided.
``signoff.csv`` was written again with this run's figures. The final DEF has sha256
6f4d59129f11b59803bf53709439ac0e6cf5efaff122ca1323bd2c02ed950460, the same as the development build of commit
cad8cc9, whose sources for synthesis and layout are the same.

Faults mended
-------------

Release 2.1 had two faults in the AXI4-Lite slave and one in the floorplan.

- A ``COEF_INDEX`` write compared the whole 32-bit word with 192, so 0x0000_0107 was refused with SLVERR and set
  ``STATUS.coef_refused``. Only bits 7:0 enter the compare now. The bench run ``+test=collide +limit=write`` had
  required the refusal of 0x0000_0105, 0x8000_0000 and 0xFFFF_FF00, which is the release 2.1 behavior, and it failed
  with 4 errors on the mended RTL in the development run. It now requires 0x0000_0107, 0x8000_0000 and 0xFFFF_FFC0
  to be taken as 7, 0 and 192, and 0x0000_01C1 and 0xFFFF_FFC1 to be refused.
- ``AXI_TAKE_WRITE`` and ``AXI_TAKE_READ`` loaded the request on the edge after the readies rose without looking at
  the valids. A master that drops its valids in an AXI reset between those edges transfers nothing, yet the slave
  wrote whatever register the bus carried. Both states now return to idle where the valids have fallen, and the
  ``THRESH`` response is raised only with the access taken. ``+test=reset_axi`` resets the AXI domain three times
  between the readies and the handshake, with ``COEF_INDEX``, ``CTRL`` and ``THRESH`` on the bus.
- ``clk_core`` and ``rst_core_n`` stood at the center of the south edge, which abuts mode decision. They now stand on
  the east edge two tracks from ``clk_axi`` and ``rst_axi_n``, on the same layers and in the same shapes. The frozen
  pin table was written again from this layout, and the pin step refuses a frozen row that contradicts the
  floorplan's fixed pins.

Both bench checks were run on the RTL of release 2.1 (``lwe_axi_regs.sv`` of commit c7b24fb, with the bench
expecting its ``ID``) and failed there, while the other ten design bench runs passed:

::

   ERROR ... (core cycle 429, run collide): write of 0x00000107 to 0x020: s_axi_bresp expected 00, seen 10
   ERROR ... (core cycle 439, run collide): read of 0x020: s_axi_rdata expected 0x00000007 (mask 0x000000ff), seen 0x00000005
   ERROR ... (core cycle 75775, run reset_axi): read of 0x020: s_axi_rdata expected 0x00000057 (mask 0x000000ff), seen 0x00000085
   ERROR ... (core cycle 75841, run reset_axi): STATUS 0x010 after a CTRL word with bist_start on the bus in an AXI reset, 0x001 before

``ID`` reads ``0x4C57_0300``, and the design bench, the macro access bench and the ``metal_revision`` check
expect it. The first development run of this release also failed ``rebuilt``, since the committed views were
release 2.1's, and ``record``, since setup moved by more than the recorded tolerance. The views were written again
from this layout and the figures recorded by this run.

Results
-------

.. list-table:: Release 2.0 and 2.1 (run r11) and release 3.0 (run r13)
   :header-rows: 1
   :widths: 40 22 22 16

   * - figure
     - r11
     - r13
     - source
   * - setup, every mode, SS
     - +31.5 ps
     - +51.3 ps
     - sign-off
   * - hold, every mode, FF
     - +14.2 ps
     - +13.7 ps
     - sign-off
   * - setup after the ECO stage, flow's timer
     - +20.4 ps
     - +44.4 ps
     - ``5_eco_func.log``
   * - core clock, mean insertion at the registers at SS, clock tree stage
     - 306.3 ps
     - 378.0 ps
     - ``4_cts.log``
   * - core clock arrival in the hand-off constraints at SS, late and early
     - 310.5, 265.1 ps
     - 378.5, 325.2 ps
     - ``views/plaice_lwe_func.sdc``
   * - macro margin out, in, enables (estimate)
     - 52.2, 184.2, 113.7 ps
     - 82.1, 216.9, 144.0 ps
     - ``macro_margin``
   * - IR drop VDD, VSS
     - 1.06%, 0.99%
     - 0.96%, 0.94%
     - sign-off
   * - ``power_mw`` (estimate)
     - 59.90 mW
     - 59.97 mW
     - sign-off
   * - ``power_less_fixed_macro_mw`` (goal 29.7)
     - 19.90 mW
     - 19.97 mW
     - sign-off goal
   * - cells of the synthesized RTL
     - 54,544
     - 54,187
     - sign-off
   * - cells placed
     - 68,015
     - 68,301
     - ``slvt_share``
   * - utilization, floorplan and routed
     - 54.65%, 58.16%
     - 54.56%, 58.28%
     - ``utilization``
   * - scan chains
     - 8 of 1,573 to 1,574
     - 8 of 1,573 to 1,574
     - ``chain_lengths``
   * - coverage of lines and branches, design bench
     - 99.56%, 98.92%
     - 99.7%, 99.1%
     - sign-off
   * - mutants, default draw, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - sign-off
   * - ``ID``
     - ``0x4C57_0200``
     - ``0x4C57_0300``
     - ``metal_revision``

Synthesis gave 357 cells fewer, which were not traced to their units. The core tree now starts
at the east edge and reaches its first branch over about 165 um, which adds about 70 ps of insertion at SS. Every
port budget counts from the mean clock arrival, so the north and south ports do not lose that time, and the
hand-off constraints carry the new arrivals. The worst setup path is again in the solver, from
``u_sample_select.u_solver.p4[3]`` to ``part_mid[0][24]`` at +51.3 ps, and the worst hold path at FF is +13.7 ps,
from ``u_loop_ctrl.issue_shear[58]`` to ``lane_shear[40]`` of lane 0. The pin move and the new placement were not
separated by a run of their own, so the gain in setup is not assigned to either.

Mutant draws
------------

The three draws were run on commit d1a8551 with ``signoff run signoff/plaice_lwe.toml --only mutants`` and
``--seed 2`` or ``--seed 3`` (12 minutes each at ``-j 4``). An earlier attempt on commit b9fec1d failed before it
drew, because the macro access bench still expected ``0x4C57_0200``.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30
     - 19 of 20
     - 106
   * - seed 2
     - 26 of 30
     - 19 of 20
     - 22, 25, 26, 27, 98
   * - seed 3
     - 28 of 30
     - 16 of 20
     - 15, 29, 91, 93, 98, 99

The survivors are release 2.1's, less seed 2's mutant 2 (``'tile_release || flush' stuck at 0, in the logic of
u_ref_tile.rows_done``), which ``+test=collide +limit=write`` now catches: the results stop at 48 of 64 after the
stale tile. With the draw's own simulation build the mutant fails that run with the bench seeds 1, 3 and 7 and
passes it with 2 and 8, and the unmutated design passes all five.

Release 2.1 had counted this mutant as proved by ``seed2_2``, whose patch keeps the clear of ``tile_present`` and
drops only that of ``rows_done``. That patch passed the seed-7 run when it was simulated on its own. In the draw's
netlist the mutated net has two loads: synthesis gave the clears of ``rows_done`` and ``tile_present`` one
condition, so the drawn mutant also keeps a released tile present. A probe of the seed-7 run showed it:

.. list-table::
   :header-rows: 1

   * - core cycle
     - unmutated
     - drawn mutant
   * - 76688, release of the stale tile
     - ``tile_present`` 0, ``rows_done`` 0
     - ``tile_present`` stays 1, ``rows_done`` 37, with the stale superblock number
   * - 76692 to 77472
     - no release
     - a release every 4 cycles, since the tile still looks older than the block
   * - 77476, header of the next tile
     - the tile opens and its rows count up
     - a release lands on the header cycle, the intake skips the packet, and ``rows_done`` stays 0 with
       ``tile_present`` 1, so no row is ever ready

With seeds 2 and 8 the last repeated release falls just before the next header, and that tile loads normally. The
new proof ``seed2_2_netlist`` drops both clears and is refuted by pdr at the reference tile's ports, while
``seed2_2`` keeps its narrower patch and still proves it. The mutant cell of each of the nine other proved
survivors has one load in its draw's netlist, which leads to the logic that its description names. Mutant cells
that feed a later mutant's cell occur in the draws too (default 56 into 90, seed 2 134 into 9 and 149 into 63,
seed 3 112 into 131, 121 into 52 and 60 into 23), and none of them has a proof.

What was not checked
--------------------

- The extra benches of the sign-off configuration do not run ``+test=collide`` or ``+test=reset_axi``. The
  project's simulator ran ``+test=collide +limit=write +reset=min`` only on the copy with the ``seed2_2`` patch,
  where it passed, and did not run ``+test=reset_axi``.
- Only the default DRC sample of 80 windows was run on this layout.
- The integration notes were measured again on the development build of the same layout (the same final DEF), not
  on the clean clone.
