r03: test-mode bypass, post-route ECO, and the pass held in the frozen outline
==============================================================================

Run r02 was signed off with ``test_mode`` driving no logic, so scan shift and capture would have read and written
the macros at random and left every register fed from a macro uncontrollable. The RTL freeze was broken for that
finding. Each ``lwe_sram_256x64`` now holds its macro idle in test mode and returns a 64-bit bypass word, which
folds the request in front of the macro, as read data (commit 0448236, specified in the plan's "Test mode at the
macros" and the interface specification's "Scan test"). The changed plan went to one reviewer before the RTL was
written, and its five findings stand in the design review as DR-28 to DR-32. The flow gained a post-route ECO stage,
run once with the functional and once with the ``shift`` constraints, and ``make handoff`` now writes every view,
with self-contained constraints.

A clean clone of commit b224834 was rebuilt with ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` in 47 minutes on
four threads. The sign-off run ended in ``SIGNOFF PASS`` with 29 checks passed and the outline goal in it
(``die_area_um2`` 37,605.03 against at most 37,605.1), the routed netlist was proved equal to the RTL, and all nine
project checks passed. The run wrote ``runs/signoff.csv``. Its final DEF has the same digest as the development
build ``build/r03`` from which the partial runs below were made. Excerpts are in ``r03_signoff.txt``.

.. image:: r03_units.png
   :alt: Placed cells colored by unit, with the macro row along the north edge

.. image:: r03_routed.png
   :alt: Routed layout

What was met on the way
-----------------------

The frozen core with the bypass gives 54.8% utilization at the floorplan, and both utilization checks still held
the 53% target that sizes a new outline::

  FAIL utilization: floorplan utilization 54.80% is not within 1 point of 53% (layout 57.71%)

With the outline frozen, the target no longer sizes anything, so both checks now hold the core to its frozen size
and report utilization, which may rise inside it.

A partial sign-off run (``--only slack,electrical,clocks,routing``) on the layout after the first ECO stage, which
repaired with the functional constraints alone, passed with hold at FF thinner than before::

  hold/shift/FF 0.009019 ns (at least 0), s_axi_wdata[26] to u_axi_regs.request_wdata[26]$_DFFE_PP_/D

In ``shift`` the AXI pins are budgeted against the scan clock's mean arrival over both trees, about 15 ps earlier
at FF than the AXI tree's own, which the functional view never sees. The ECO stage now runs a second round with the
``shift`` constraints, which took 33 endpoints from +10.5 to at least +15.1 ps in the flow's timing. Sign-off then
read +13.5 ps.

.. list-table:: ECO rounds on the routed layout, flow timing, ps
   :header-rows: 1

   * - round
     - hold at FF before
     - hold at FF after
     - endpoints below 15 ps
     - cells added, resized
     - nets routed again
   * - ``func``
     - +9.9
     - +15.1
     - 58
     - 56, 7
     - 126
   * - ``shift``
     - +10.5
     - +15.1
     - 33
     - 30, 4
     - 68

Both rounds ended with no routing violation, short or net without wire, in 16 s each. On the r02 layout the plain
hold repair had padded 1,688 cells for 71 endpoints, so the stage pads only the endpoints below the margin.

The first hand-off constraints put one arrival into each bound, the slow corner's in ``-max`` and the fast corner's
in ``-min``, and the stand-alone timing of the views then read hold at SS as -61.0 ps in ``func``. Each file now
holds the arrivals of every corner and picks them by the corner that the reader names. On the final layout the
stand-alone sessions (``make handoff_timing``) give, against sign-off:

.. list-table:: Stand-alone timing of the hand-off views against sign-off, ps
   :header-rows: 1

   * - mode and corner
     - setup, views alone
     - setup, sign-off
     - hold, views alone
     - hold, sign-off
   * - ``func`` and ``bist`` at SS
     - +29.2
     - +33.6
     - +35.2
     - +34.2
   * - ``func`` and ``bist`` at FF
     - +271.4
     - +271.4
     - +15.0
     - +13.9
   * - ``shift`` at SS
     - +649.9
     - +878.0
     - +40.3
     - +34.2
   * - ``shift`` at FF
     - +805.7
     - +911.2
     - +13.6
     - +13.5

The views carry the flow's extraction, and sign-off extracts afresh (on the r02 layout the flow's SPEF held 80.9 pF
against sign-off's 74.5 pF), which accounts for the few ps at SS. In ``shift`` the worst setup of the views alone is
the 943 ps bound on ``bist_done``, which sign-off does not count among register endpoints, and the plain timer
clocks only 1,916 of the 12,386 registers, so the ``shift`` rows are not comparable.

The testbench entry of the sign-off configuration takes at most twelve runs and no names inside the block, so the
two test-mode runs stand in a second bench under ``extra_bench``. That bench counts for coverage and mutants but
not at a release.

A CI run of commit b224834 took 21.5 minutes on a machine that was also running this sign-off, with the function
checks taking 11 minutes ahead of the layout steps. CI now runs them beside the layout steps.

Cost of the bypass
------------------

The bypass adds 1,024 scan flops, 16 clock gates, the read multiplexers and ten XOR gates a wrapper. Synthesis gives
55,444 cells against 50,802, and the chains grow by 128 flops each. The multiplexer merges into the first gate of
the bank select, and the worst path out of a macro fell from 132.7 to 92.4 ps of margin, still above 47 ps.

.. list-table:: r02 against r03, sign-off figures unless the source says otherwise
   :header-rows: 1

   * - figure
     - r02 (d50917b)
     - r03 (b224834)
     - source
   * - cells at synthesis
     - 50,802
     - 55,444
     - sign-off ``size``
   * - cells routed (taps, fillers and decaps aside)
     - 61,854
     - 66,671
     - ``slvt_share`` check
   * - flops per chain
     - 1,417 to 1,418
     - 1,546
     - ``chain_lengths`` check
   * - setup at SS, ``func`` and ``bist``
     - +43.0 ps
     - +33.6 ps
     - sign-off
   * - setup at SS, ``shift``
     - +833.1 ps
     - +878.0 ps
     - sign-off
   * - hold at SS, every mode
     - +34.4 ps
     - +34.2 ps
     - sign-off
   * - setup at FF, ``func`` and ``bist``
     - +287.3 ps
     - +271.4 ps
     - sign-off
   * - setup at FF, ``shift``
     - +886.0 ps
     - +911.2 ps
     - sign-off
   * - hold at FF, ``func`` and ``bist``
     - +12.3 ps
     - +13.9 ps
     - sign-off
   * - hold at FF, ``shift``
     - +10.3 ps
     - +13.5 ps
     - sign-off
   * - macro margin out of the macros (estimate)
     - 132.7 ps
     - 92.4 ps
     - ``macro_margin`` check
   * - macro margin into the macros (estimate)
     - 193.9 ps
     - 141.4 ps
     - ``macro_margin`` check
   * - IR drop, VDD and VSS
     - 1.48%, 1.63%
     - 1.35%, 1.60%
     - sign-off
   * - power at TT, workload (estimate)
     - 99.3 mW
     - 99.4 mW
     - sign-off
   * - utilization at the floorplan, routed
     - 53.0%, 55.8%
     - 54.8%, 57.7%
     - ``utilization`` check
   * - routed wire length
     - 458,849 um
     - 493,174 um
     - sign-off
   * - port skew at SS, ``core_clk``
     - 24.6 ps
     - 14.9 ps
     - sign-off
   * - lines and branches covered
     - 99.55%, 98.93%
     - 99.55%, 98.93%
     - sign-off
   * - mutants caught, all and control (default draw)
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - sign-off

The worst setup path at SS is now an AXI-to-core transfer (``u_axi_regs.request_wdata[5]`` to
``u_axi_regs.coef_wdata[11]``), and the worst hold at FF in ``shift`` is a port path
(``s_axi_araddr[4]`` to ``u_axi_regs.request_addr[2]``). In the default draw the second bench's
``+test=bist_test_mode`` catches the ``bist_data_q`` inversion that survived in r02, and the design's own bench alone
catches 29 of 30.

Other draws
-----------

Sign-off's DRC checks 80 of the die's 396 windows and its mutants are one draw, so the final layout was judged again
with three other seeds, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - seed
     - DRC
     - mutants, all
     - mutants, control
   * - 1 (the sign-off run)
     - pass, 0 markers
     - 30 of 30
     - 19 of 20
   * - 2
     - pass, 0 markers
     - 25 of 30 (fails the bar of 26), 26 of 30 after the new tests
     - 16 of 20, 18 of 20 after
   * - 3
     - pass, 0 markers
     - 25 of 30 (fails the bar of 26), 28 of 30 after the new tests
     - 17 of 20, 17 of 20 after
   * - 4
     - pass, 0 markers
     - 27 of 30, 28 of 30 after the new tests
     - 17 of 20, 18 of 20 after

The survivors of draws 2 and 3 were answered with better tests in the main bench (commit 19c3356): a superblock in
scan test mode whose results the model predicts from the bypass words, an exact isolated-block latency, a late block
of a released superblock, a misframed source packet, a second-buffer check after BIST, the hold of the north readies
around a BIST request, and a solver rounding scenario. The draws were then run again on that commit
(``--only mutants --seed N``, each with its own ``--out``). The survivors that remain are argued in the plan's
testbench results not to reach any output: 2 #2, #22, #26; 3 #15, #27, #92; 4 #8, #29, #91.

Each DRC draw also found 44,000 to 46,000 markers in the 13 or 14 rules that stock blocks break too, which sign-off
does not judge.

What was not checked
--------------------

- The macro has a typical Liberty view only and no layout, so the macro margin, power and IR drop are estimates,
  and DRC and LVS take the macro as its LEF pins.
- The kit has one set of extraction rules, so SS and FF use equal parasitics.
- The scan capture check runs one pattern and one capture cycle without cell delays, and compares each bypass word
  with its own macro's pins, so a fault in front of both is not seen. Bit 8 of each bypass word is checked only for
  a known value.
- In ``shift`` the plain timer of the stand-alone hand-off check clocks only 1,916 of 12,386 registers, because the
  kit's clock gate model passes no edge with its test enable held at 1.
- The test-mode runs of the second bench are simulated on the RTL and the mutants' netlist only.
