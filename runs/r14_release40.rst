Run r14: release 4.0
====================

Run r14 is ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a clean clone of commit cda6d77 (65 minutes,
``r14_signoff.txt``). It built release 4.0 from its RTL through synthesis, floorplan, placement, clock trees,
routing and the post-route ECO stage. Every layout, timing, power, IR, DRC and LVS check passed, the routed netlist
was proved equal to the RTL, and 13 of the 14 project checks passed. The mutant proofs failed on a time-out alone
(below). The run ended in ``SIGNOFF FAIL`` on ``rebuilt`` alone, because the committed hand-off views were still
those of release 3.0. The views were then written from this layout (commit 0bf7a21), and ``signoff.csv`` holds this
run's figures. The final DEF has sha256
6a78956f46bdb55d8d5c136954017ac5aa79cd3f9b5a09047a6b3bb0e9fe4714, the same as the development build of the same
commit.

Release 4.0 is commit bcc97df. Its release run, ``make signoff SIGNOFF_FLAGS="-j 8 --release"`` on a clean clone
of that commit (46 minutes, ``r14_release.txt``), ended in ``SIGNOFF PASS`` with 31 checks passed, the recorded
figures 22 of 22 and the planted faults 4 of 4. The routed netlist was proved equal to the RTL, all 14 project
checks passed with every mutant proof decided, and the final DEF is this run's.

Fault mended
------------

In release 3.0 the loop control released the tile and the oldest source block only when the last block's result
came while a tile of the same superblock number was held. A tile packet that ended early (a framing error) after
the last warp launch of the superblock's last block and before its result cleared the tile, and a retransmission
that arrived later could hold another number. The last result then released nothing and left the last block
pending, so no later block could be compared, and the source block of the superblock was never released. Only a
core reset cleared it.

The superblock now ends at its last block's result in every case. The result releases the source block of that
number, clears the pending last block and starts the settling count, and releases the tile only where the tile held
then carries the same number. A retransmission that arrives later is released as older than the next superblock,
with ``sb_drop``. ``ID`` reads ``0x4C57_0400``.

The design bench ends its ``collide`` run with ``+framing=late``. A first pair of superblocks with good tiles
places the window at the tile beat that is loading when the last block's result comes (beat 626 at two lanes). The
tile then ends early on pixel beat E, from 422 to 622 in steps of 8, once with the tile sent again after an idle
gap and once with the next superblock's tile at once, and every block of the next superblock must be answered
within 6,000 core cycles. On the loop control of release 3.0 the run failed in the project's simulator from its
first pass:

::

   E 422, next tile at once: 0 of 3 blocks of superblock 6 answered within 6000 core cycles, the last block of
   superblock 5 answered (res_valid 0, smp/ref/src ready 000)

and in sign-off's simulator it failed with 20 hangs at E 421 to 533 before its error limit. With the mend both
simulators pass it, and the whole design bench passes (16 of 16 items) in about 18 s of simulation. The test adds
about 2 s to the ``collide`` run.

Results
-------

.. list-table:: Release 3.0 (run r13) and release 4.0 (run r14)
   :header-rows: 1
   :widths: 40 22 22 16

   * - figure
     - r13
     - r14
     - source
   * - setup, every mode, SS
     - +51.3 ps
     - +48.0 ps
     - sign-off
   * - hold, every mode, FF
     - +13.7 ps
     - +13.7 ps
     - sign-off
   * - setup after the ECO stage, flow's timer
     - +44.4 ps
     - +41.0 ps
     - ``5_eco_func.log``
   * - core clock, mean insertion at the registers at SS, clock tree stage
     - 378.0 ps
     - 384.3 ps
     - ``4_cts.log``
   * - core clock arrival in the hand-off constraints at SS, late and early
     - 378.5, 325.2 ps
     - 384.0, 330.2 ps
     - ``views/plaice_lwe_func.sdc``
   * - macro margin out, in, enables (estimate)
     - 82.1, 216.9, 144.0 ps
     - 88.3, 206.2, 134.6 ps
     - ``macro_margin``
   * - IR drop VDD, VSS
     - 0.96%, 0.94%
     - 0.94%, 0.92%
     - sign-off
   * - ``power_mw`` (estimate)
     - 59.97 mW
     - 60.19 mW
     - sign-off
   * - ``power_less_fixed_macro_mw`` (goal 29.7)
     - 19.97 mW
     - 20.19 mW
     - sign-off goal
   * - cells of the synthesized RTL
     - 54,187
     - 54,374
     - sign-off
   * - cells placed
     - 68,301
     - 67,963
     - ``slvt_share``
   * - utilization, floorplan and routed
     - 54.56%, 58.28%
     - 54.61%, 58.18%
     - ``utilization``
   * - scan chains
     - 8 of 1,573 to 1,574
     - 8 of 1,573 to 1,574
     - ``chain_lengths``
   * - coverage of lines and branches, design bench
     - 99.7%, 99.1%
     - 99.7%, 99.1%
     - sign-off
   * - mutants, default draw, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - sign-off
   * - ``ID``
     - ``0x4C57_0300``
     - ``0x4C57_0400``
     - ``metal_revision``

Synthesis gave 187 cells more than release 3.0, which were not traced to their units. The worst setup path at SS
is now in lane 0's horizontal filter, from ``tap_window[32]`` to ``horizontal_product[83]``, at +48.0 ps, and the
worst hold path at FF is +13.7 ps, from ``u_sample_select.cand_model[23]`` to the scan input of
``u_solver.delta_mag[8]``. The floorplan, pins and flow settings are release 3.0's, so the changes in timing,
insertion and power come from the new netlist and its placement alone.

Mutant draws
------------

The two further draws were run on commit cda6d77 with ``signoff run signoff/plaice_lwe.toml --only mutants`` and
``--seed 2`` or ``--seed 3`` (12 minutes each at ``-j 4``), and the default draw is this run's.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30
     - 19 of 20
     - 105
   * - seed 2
     - 26 of 30
     - 19 of 20
     - 22, 25, 26, 27, 98
   * - seed 3
     - 28 of 30
     - 16 of 20
     - 15, 29, 91, 93, 98, 99

The survivors are the same changes as in release 3.0. In the default draw, six mutants of ``lwe_loop_ctrl``
(5, 28, 29, 90, 92 and 97) are release 3.0's changes at new line numbers. Mutant 104 of release 3.0, the source
release inverted, went with the expression that it mutated, so mutants 105 to 110 moved down by one and a new
mutant 110 (``slot_state[0] != SLOT_FREE`` stuck at 1 in ``u_sample_select.front_busy``) was drawn and caught.
Release 3.0's survivor 106 (``count == 2'd2`` stuck at 1 in lane 0's tag queue) is therefore 105, and its proof
keeps the name ``default_106``.

Mutant proofs
-------------

In this run the proof ``seed3_98`` ran out of its 1200 s, where run r13 had proved the same model, of a unit that
this release does not change, in 253 s. The other 16 proofs decided as in run r13. The prover ran
property-directed reachability with the anytime schedule that SymbiYosys selects, which gives each output a time
budget and moves to the next when it runs out, so the proof's course depended on the load of the machine. A second
``-l`` in the engine line turns that schedule off. The same model then takes the same steps in every run (two runs
of ``default_106`` gave the same frames and clauses), and ``make mutant_proofs`` decided all 17 proofs in 5 minutes
at four threads:

.. list-table::
   :header-rows: 1

   * - proof
     - run r13
     - run r14
     - without the anytime schedule
   * - ``default_106``
     - 120 s
     - 173 s
     - 34 s
   * - ``seed2_98``
     - 117 s
     - 325 s
     - 100 s
   * - ``seed3_98``
     - 253 s
     - time-out at 1200 s
     - 227 s

The release run of release 4.0 runs the proofs with this setting, and CI runs them again.

What was not checked
--------------------

- Only the default DRC sample of 80 windows was run on this layout.
- The late framing test was run at four lanes by hand, on a copy of the bench with the lane count overridden,
  which is not part of the project. It passed with the mend and failed on release 3.0's loop control.
- The integration notes and the pictures were made on the development build of the same layout (the same final
  DEF), not on the clean clone.
