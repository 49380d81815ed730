PLAICE-LWE integration notes
============================

PLAICE-LWE is the local warp parameter estimator of one encoder pipe. It is a flat ASAP7 block with sixteen
``fakeram_256x64`` macros in one row along its north edge, and it closes at 943 ps (1.06 GHz) at the SS corner. The
chip places it eight times, once in each pipe, between the motion-search block on its north edge and mode decision
on its south edge. The ports, registers and their behavior are given in the PLAICE-LWE interface specification, and
the floorplan, clocking and port budgets in the PLAICE-LWE plan. These notes give what you need to place, power,
clock, time and test the block.

They describe release 4.0, whose ``ID`` reads ``0x4C57_0400``. The interface specification, section
"AXI4-Lite slave", gives the ``ID`` of every release. The measured figures come from the routed layout of run r14
(commit cda6d77) and its sign-off, and the last section gives the commands that measure them again.

Placement
---------

The die is 432.54 x 86.94 um, with the long side east-west. The outline was frozen at RTL freeze and will not
change. The standard-cell rows stand 0.54 um inside the outline on every side, and the block asks for no keep-out
around it.

.. list-table:: Edges
   :header-rows: 1
   :widths: 12 30 58

   * - edge
     - neighbor
     - ports
   * - north
     - motion search, abutted
     - ``smp_*``, ``ref_*``, ``src_*``
   * - south
     - mode decision, abutted
     - ``res_*``
   * - east
     - chip
     - ``s_axi_*``, both clocks, both resets and the test pins
   * - west
     - none
     - no pins

Every signal pin is a stub that ends on the outline, 0.024 x 0.084 um on M4 and M5 and 0.032 x 0.069 um on M6 and
M7. North and south pins are on M5 and M7, and east pins on M4 and M6. The top reaches each pin from outside the
outline on the pin's own layer. The table gives the span of each group along its edge, measured from the origin at
the southwest corner of the die. Take the exact positions from the LEF abstract.

.. list-table:: Pin spans
   :header-rows: 1
   :widths: 20 10 22 48

   * - ports
     - edge
     - layers (pins)
     - span (um)
   * - ``smp_*``
     - north
     - M5 42, M7 25
     - x 42.048 to 61.344
   * - ``src_*``
     - north
     - M5 84, M7 47
     - x 61.344 to 139.168
   * - ``ref_*``
     - north
     - M5 84, M7 47
     - x 197.856 to 318.552
   * - ``res_*``
     - south
     - M5 152, M7 106
     - x 61.344 to 139.168
   * - ``clk_core``
     - east
     - M4
     - y 40.128 to 40.152
   * - ``rst_core_n``
     - east
     - M6
     - y 34.816 to 34.848
   * - ``s_axi_*``
     - east
     - M4 62, M6 50
     - y 2.048 to 84.216
   * - ``clk_axi``
     - east
     - M4
     - y 40.032 to 40.056
   * - ``rst_axi_n``
     - east
     - M6
     - y 34.688 to 34.720
   * - ``test_mode``
     - east
     - M4
     - y 41.568 to 41.592
   * - ``scan_en``
     - east
     - M4
     - y 28.608 to 28.632
   * - ``scan_in[7:0]``
     - east
     - M4 5, M6 3
     - y 84.224 to 84.888
   * - ``scan_out[7:0]``
     - east
     - M4 5, M6 3
     - y 19.456 to 20.760
   * - ``bist_start``
     - east
     - M4
     - y 36.096 to 36.120
   * - ``bist_done``
     - east
     - M4
     - y 36.960 to 36.984
   * - ``bist_fail``
     - east
     - M6
     - y 36.864 to 36.896

The block routes signals on M2 to M7 and clocks on M4 to M7. M1 holds only the rails and the cell pins, and M8 and
M9 carry only the supply grid. The LEF abstract obstructs every layer from M1 to M9 over the whole outline, so you
can route no signal over the block. The only shapes that the top may draw inside the outline are its M9 supply
straps, laid on the block's M9 pins. The macros have 0.5 um halos, which lie inside the block and need nothing from
you.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid ends in M8 and M9 straps 1.6 um wide at a pitch of 21.6
um. The M9 straps run north-south over the full height and are the block's supply pins. The M8 straps run east-west
inside the outline and are not pins, so you connect to the block on M9 only. Continue the M9 straps across the block
with your own straps of the same width at the same x, and keep your M8 straps on the same 21.6 um pitch, in line
with the block's, so that the grid stays regular across the block.

.. list-table:: Supply straps, x and y from the die origin
   :header-rows: 1
   :widths: 10 10 40 40

   * - net
     - layer
     - strap centers (um)
     - extent (um)
   * - ``VDD``
     - M9, pins
     - x = 5.94 + 21.6 k, k = 0 to 19
     - y 0.531 to 86.409
   * - ``VSS``
     - M9, pins
     - x = 9.14 + 21.6 k, k = 0 to 19
     - y 0.531 to 86.409
   * - ``VDD``
     - M8
     - y = 5.94, 27.54, 49.14, 70.74
     - x 3.292 to 425.036
   * - ``VSS``
     - M8
     - y = 9.14, 30.74, 52.34, 73.94
     - x 2.268 to 424.012

The static IR drop inside the block is limited to 3% of the supply on each rail. It is measured from the M9 pins,
with ideal supplies there and every macro at 2.5 mW, as in BIST, where all of them are accessed every cycle. That
3% is the block's share of the IR budget. The drop in the chip's grid down to the M9 pins adds to it, so your grid
must keep its own drop within the chip's budget less 3%. The block's drop is 0.94% on ``VDD`` (6.6 mV) and 0.92% on
``VSS`` (6.4 mV), both at the north end of the pin channel between macro positions 5 and 6. The worst ``VDD`` point
is the buffer that drives the clock pin of coefficient copy 1, at x 160.4 um, and the worst ``VSS`` point the buffer
that drives the clock pin of coefficient copy 0, at x 158.1 um.

The block draws 60.19 mW at TT on the sustained workload of the testbench, in ``func`` at 943 ps and 1886 ps. The
figure is an estimate, because most of it rests on the macro figures. The macro has a typical Liberty view only, and
the sign-off power analysis adds to that view's own power the 2.5 mW that the specification gives for a macro
accessed every cycle. It adds it for each of the 16 macros whatever its accesses, so that part is always 40 mW and
falls neither with the gated clocks nor with the skipped reads. The block's power goal therefore bounds the sign-off
figure less those 40 mW, which is 20.19 mW against a goal of 29.7 mW.

.. list-table:: Power at TT, workload, from the sign-off run
   :header-rows: 1
   :widths: 60 20

   * - part
     - mW
   * - standard cells (clock network 3.56, registers 4.37, logic 2.62)
     - 10.56
   * - macros, from the typical Liberty view (estimate)
     - 9.63
   * - macros, 2.5 mW for each of 16 (estimate)
     - 40.00
   * - total (estimate)
     - 60.19

Power for planning
~~~~~~~~~~~~~~~~~~

The sign-off figure above charges every macro 2.5 mW whatever its accesses, and it overstates the macros' power on
the workload by far. For your supply and thermal budgets, take the planning figure below. It keeps the sign-off
report's power of everything but the macros, and replaces the macros' part with the specification's SRAM figures
at each macro's own access rate on the sustained workload. It rests on those figures and on an abstract SRAM model,
so it is an estimate.

The estimate assumes that the power of a macro rises linearly with its access rate, from 0.1 mW when idle to 2.5 mW
when it is accessed every cycle. A macro with ``a`` accesses per core cycle is counted as 0.1 + 2.4 ``a`` mW. The
access rate is the number of rising edges at the macro's ``clk`` pin in the activity of the sign-off power run,
divided by the number at ``clk_core``. Outside test mode a gated macro sees an edge in exactly the cycles in which
it is accessed (see "Clocks"), so the two counts are equal. The rates are averaged over the whole run, whose first
4,435 of 75,616 core cycles are spent in reset and the coefficient load. In steady operation a macro can therefore
be accessed up to about 6% more often, which adds at most 0.4 mW. During a BIST run every macro is accessed in
every cycle, so the estimate then gives the macros 40 mW.

``make macro_power`` generates the two tables from the sign-off run. The last column of the first table is the
power of the macros' own Liberty view, which the sign-off figure includes and the estimate replaces. By default the
command reads the sign-off run in ``build/signoff/plaice_lwe``, and ``make macro_power MACRO_POWER_RUN=<folder>``
reads another.

.. list-table:: Macro power at TT on the sustained workload, estimate (make macro_power)
   :header-rows: 1
   :widths: 28 8 16 18 14 16

   * - macros
     - count
     - accesses per cycle, mean
     - accesses per cycle, min to max
     - estimate (mW)
     - Liberty view (mW)
   * - reference banks (``u_ref_tile.gen_bank[i].u_sram.u_macro``)
     - 8
     - 0.063
     - 0.056 to 0.070
     - 2.02
     - 2.50
   * - coefficient copies (``u_coef_store.gen_copy[i].u_sram.u_macro``)
     - 4
     - 0.502
     - 0.346 to 0.658
     - 5.22
     - 6.25
   * - source macros (``u_src_buffer.gen_bank[i].u_sram.u_macro``)
     - 4
     - 0.031
     - 0.020 to 0.043
     - 0.70
     - 0.87
   * - all macros
     - 16
     - 0.165
     - 0.020 to 0.658
     - 7.93
     - 9.63

.. list-table:: Block power for planning at TT on the sustained workload, estimate (make macro_power)
   :header-rows: 1
   :widths: 70 30

   * - part
     - mW
   * - rest of the block, from the sign-off power report
     - 10.56
   * - macros, estimate from their accesses
     - 7.93
   * - planning figure
     - 18.49
   * - sign-off figure, with the Liberty view and 2.5 mW for each macro
     - 60.19

Clocks
------

Both clocks come from one root. ``clk_axi`` is ``clk_core`` divided by two outside the block, and each rising edge
of ``clk_axi`` must fall on a rising edge of ``clk_core`` (the PLAICE-LWE interface specification, section "Clocks
and resets"). The block times the two as one synchronous pair, with no synchronizer between them. Its constraints add
20 ps to the uncertainty between the two clocks for the skew of your divider and your trees at the two pins, so you
must keep the rising edges at ``clk_core`` and ``clk_axi`` within 20 ps of each other at every corner. The two pins
lie side by side halfway up the east edge.

The core tree starts at its pin. Three buffers carry ``clk_core`` about 210 um west to the point where the tree first
branches, at x 221 um at the foot of the macro row, so every core insertion delay below includes that wire. The AXI
tree serves the AXI slave beside its pin. When the trees are built, the AXI root is delayed until its mean arrival
at SS matches the core tree's, so the two trees are balanced against each other. On the routed layout, equal
arrival at the two pins gives mean arrivals at the registers 18.2 ps apart at SS, 365.7 ps for ``clk_core`` and
383.9 ps for ``clk_axi``. At TT they are 9.1 ps apart and at FF 0.9 ps, with ``clk_axi`` the later at every corner.
Sign-off timed every crossing path with the trees as routed and, on top of them, the 20 ps that the constraints allow
between the two pins.

The table gives the rising-edge arrival at the register clock pins of each clock and, apart, at the 16 macro clock
pins, measured from each pin driven by a ``BUFx4_ASAP7_75t_R`` as in the constraints, with the extracted parasitics
and without the 5% OCV derate of the constraints. The ``clk_core`` register rows include the lockup latch. Balance
your tree to the mean of each clock's registers, because the block's port budgets count from the mean clock arrival
at its registers. The hand-off SDC files hold that mean with the 5% OCV derate, the late arrival in each ``-max``
and the early one in each ``-min`` (384.0 and 330.2 ps for ``clk_core`` at SS).

.. list-table:: Clock insertion delay, ps (make insertion)
   :header-rows: 1
   :widths: 10 14 22 14 12 12 12

   * - corner
     - clock pin
     - clock pins inside
     - count
     - min
     - mean
     - max
   * - SS
     - ``clk_core``
     - registers
     - 12,469
     - 354.8
     - 365.7
     - 382.7
   * - SS
     - ``clk_core``
     - macros
     - 16
     - 369.9
     - 374.0
     - 379.5
   * - SS
     - ``clk_axi``
     - registers
     - 119
     - 381.8
     - 383.9
     - 385.5
   * - TT
     - ``clk_core``
     - registers
     - 12,469
     - 265.2
     - 274.5
     - 284.8
   * - TT
     - ``clk_core``
     - macros
     - 16
     - 274.4
     - 277.4
     - 281.3
   * - TT
     - ``clk_axi``
     - registers
     - 119
     - 281.8
     - 283.6
     - 285.0
   * - FF
     - ``clk_core``
     - registers
     - 12,469
     - 213.7
     - 223.1
     - 231.8
   * - FF
     - ``clk_core``
     - macros
     - 16
     - 220.8
     - 223.0
     - 225.8
   * - FF
     - ``clk_axi``
     - registers
     - 119
     - 222.4
     - 224.0
     - 225.3

The kit has one set of extraction rules, so the three corners differ only in their cell delays.

The 16 macro clocks leave the core tree at two of its buffers, in the pin channels at x 121 and 239 um, and run
through a trunk of buffers at the north end of the channels. Every path from the ``clk_core`` pin to a macro's
clock gate passes the same number of buffers. Behind the trunk each macro has a clock gate of its own and one
buffer that drives its clock pin. At SS the macro clock pins see the edge between 369.9 and 379.5 ps, a spread of
9.6 ps, and their mean is 8.3 ps later than the registers'. The macro paths are timed and closed inside the block
with these arrivals and need nothing from you.

Every macro clock is gated. Outside test mode a macro sees a rising edge only in the core cycles in which it is
accessed, by a functional read or write, a coefficient commit or a March C- operation, and in no other cycle. In
the reference banks and the coefficient copies, a functional read of the same address as the macro's previous
access, when that access was a functional read too, does not reach the macro, because the macro still holds the
word at its output. Such a repeated read gives the macro no edge. While ``test_mode`` is high every gate is held
open, so each macro sees every edge of the scan clock. The gates are enabled from registered requests inside the
block and need no pin, constraint or clock from you. The insertion delays above include the delay through each
gate. The PLAICE-LWE interface specification, section "Macro clocks", gives the behavior that the ports see, which
is that of a block whose macros are clocked on every edge.

In scan shift both pins carry the scan clock at 100 MHz (10 ns), undivided. Drive both from the same scan clock.
The one place where a chain passes from the ``clk_core`` tree to the ``clk_axi`` tree has a lockup latch (see "Scan
chains").

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low, and each one enters a two-flop synchronizer of
its own domain. Hold ``rst_core_n`` low for at least 8 core cycles and ``rst_axi_n`` for at least 4 AXI cycles,
with the clock of the domain running. You may assert and release them in any order and let them overlap in any
way. The PLAICE-LWE interface specification, section "Clocks and resets", gives these lengths and what a reset of
one domain alone does.

After every core reset, the power-on reset included, each north stream discards the beats up to and including its
next ``*_last``. The motion-search block must therefore lead each stream with one beat that has ``*_last`` set, as
the interface specification explains in section "Order between the streams". The reference and source streams
discard at once. The sample stream takes no beat, and so discards nothing, until the coefficients have been loaded
over AXI4-Lite (``STATUS.coef_ready``), so your boot code must load them before the first block.

Test
----

The block has full scan with eight chains and a March C- memory BIST on all sixteen macros.

.. list-table:: Test pins
   :header-rows: 1
   :widths: 16 6 26 26 26

   * - pin
     - dir
     - ``func``
     - ``bist``
     - ``shift``
   * - ``test_mode``
     - in
     - 0
     - 0
     - 1, from the first shift cycle to the last capture cycle, changed only with the clocks stopped
   * - ``scan_en``
     - in
     - 0
     - 0
     - 1 while shifting, 0 in a capture cycle
   * - ``scan_in[7:0]``
     - in
     - ignored
     - ignored
     - serial input of chain ``i``
   * - ``scan_out[7:0]``
     - out
     - follows the last flop of its chain, leave unread
     - as ``func``
     - serial output of chain ``i``
   * - ``bist_start``
     - in
     - low, a rising edge requests a BIST run
     - the edge that started the run
     - keeps its function
   * - ``bist_done``
     - out
     - result of the last run, low after a core reset
     - low during the run, rises at its end
     - follows the scanned BIST engine
   * - ``bist_fail``
     - out
     - result of the last run
     - OR of ``BIST_FAIL``, valid when ``bist_done`` is high
     - follows the scanned BIST engine

``bist_start`` and ``CTRL.bist_start`` keep their function in test mode. A BIST run started there compares the
bypass words (see "Test mode at the macros") instead of the macros, ends with every bit of ``BIST_FAIL`` set and
``bist_fail`` high, and says nothing about the macros.

``bist_start`` is asynchronous and enters through a two-flop synchronizer and an edge detector. Hold it high for at
least two core cycles, and low for at least two core cycles before each rising edge, or the request can be missed.
``bist_done`` and ``bist_fail`` are registers that are static once the test ends. Their paths to and from the pins
are bounded to one core period (943 ps) and are not timed against any clock, so sample them only after they have
settled.

Scan chains
~~~~~~~~~~~

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The chains shift at 100 MHz with ``test_mode`` and
``scan_en`` high, and a capture cycle has ``scan_en`` low with ``test_mode`` still high. Every scan flop is an
``SDFHx*`` with only an inverted output, so a chain inverts the data at every flop. The last column gives the
polarity from ``scan_in[i]`` to ``scan_out[i]``. The port budgets of the scan pins (4.0 ns in and out on the
10 ns scan clock) are given in the PLAICE-LWE plan, section "Port budgets".

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 8 12 40 20 20

   * - chain
     - flops
     - clock trees, from ``scan_in``
     - lockup latch
     - end to end
   * - 0
     - 1,574
     - ``clk_core``
     - none
     - not inverted
   * - 1
     - 1,573
     - ``clk_core``
     - none
     - inverted
   * - 2
     - 1,573
     - ``clk_core``
     - none
     - inverted
   * - 3
     - 1,573
     - ``clk_core``
     - none
     - inverted
   * - 4
     - 1,573
     - ``clk_core``
     - none
     - inverted
   * - 5
     - 1,573
     - ``clk_core``
     - none
     - inverted
   * - 6
     - 1,573
     - ``clk_core``
     - none
     - inverted
   * - 7
     - 1,573
     - ``clk_core`` (1,454 flops), then ``clk_axi`` (119 flops)
     - ``scan_lockup_0``, on ``clk_core``, after flop 1,454
     - inverted

Chain 0 has an even number of flops, so ``scan_out[0]`` gives the data of ``scan_in[0]`` unchanged. Chains 1 to 7
have an odd number and invert. No inverter stands between the flops of any chain, and the lockup latch of chain 7
neither inverts nor adds a shift cycle. The project check ``scan_shift`` shifts a pattern through every chain of the
routed netlist and finds the length and polarity of each chain that the table gives.

Every flop is in a chain except the two flops of the ``bist_start`` synchronizer (``u_bist_sync``), which follow
``bist_start`` on every core clock edge. The chains hold 12,585 flops, among them the 64-bit bypass register of
every macro (below) and the 100 spare flip-flops.

Test mode at the macros
~~~~~~~~~~~~~~~~~~~~~~~

While ``test_mode`` is high no macro is read or written. Each macro wrapper captures the request in front of its
macro in a 64-bit bypass register, which is part of the chains, and returns that word as read data and to the BIST
compare. A pattern generator needs no model of the macro, and the logic on both sides of every macro is
controlled and observed through the chains. The PLAICE-LWE interface specification, section "Scan test", defines
the bypass word, and the PLAICE-LWE plan, section "Test mode at the macros", gives its design.

``test_mode`` also holds every macro's clock gate open, so the macro clock pins run on every scan clock edge in
shift and capture, as a pattern generator expects. The request that opens a gate in functional use is captured in
bit 8 of the bypass word. In the reference banks and the coefficient copies bit 8 also takes the repeated-read
match, which compares the requested address with ``held_addr`` while ``held_valid`` is high. Both are scan flops,
so in a capture cycle the match follows the values that the pattern loaded into them, and the expected bit 8
depends on them as well as on the request. ``test_mode`` clears ``held_valid`` at every capture edge, so from a
second capture cycle on the match is low. The enable logic after the ``test_mode`` term, the gate's latch and its
output, and the logic that loads ``held_valid`` cannot be observed by scan and count as untestable. Memory BIST finds
a gate that stays closed.

Leave test mode with the reset sequence of the PLAICE-LWE interface specification, section "Scan test". It lowers
``test_mode`` while both resets are held, so the reset clears whatever state the last pattern left before the
macros are used again.

Memory BIST
~~~~~~~~~~~

A run starts with a write of 1 to ``CTRL.bist_start`` (0x008, bit 0) or with a rising edge of ``bist_start``. It is
taken only while the estimator and the streams are idle, and is otherwise refused and flagged in
``STATUS.bist_refused``. At its end ``bist_done`` rises and ``bist_fail`` is the OR of the fail bits. Both pins,
``STATUS``, ``BIST_FAIL`` (0x030) and ``BIST_CYCLES`` (0x034) hold the result until the next run or a core reset.
The run takes 2,564 core cycles from its start to ``bist_done``, which ``BIST_CYCLES`` reads, and 2,568 from the
``CTRL`` write, against the limit of 3,000. The sign-off testbench measured 2,565 cycles from the response to the
``CTRL`` write. A run overwrites every macro, so you must load the coefficients, a tile and a source block again
afterwards. The PLAICE-LWE interface specification, section "Memory BIST", gives the full behavior.

Each bit of ``BIST_FAIL`` belongs to one macro. Position 1 is the west end of the macro row, and every macro spans
y 44.4 to 86.4 um.

.. list-table:: BIST_FAIL bits
   :header-rows: 1
   :widths: 8 52 14 26

   * - bit
     - macro instance
     - position
     - x (um)
   * - 0
     - ``u_ref_tile.gen_bank[0].u_sram.u_macro``
     - 7
     - 179.604 to 196.324
   * - 1
     - ``u_ref_tile.gen_bank[1].u_sram.u_macro``
     - 8
     - 201.312 to 218.032
   * - 2
     - ``u_ref_tile.gen_bank[2].u_sram.u_macro``
     - 9
     - 219.024 to 235.744
   * - 3
     - ``u_ref_tile.gen_bank[3].u_sram.u_macro``
     - 10
     - 240.732 to 257.452
   * - 4
     - ``u_ref_tile.gen_bank[4].u_sram.u_macro``
     - 11
     - 258.444 to 275.164
   * - 5
     - ``u_ref_tile.gen_bank[5].u_sram.u_macro``
     - 12
     - 280.152 to 296.872
   * - 6
     - ``u_ref_tile.gen_bank[6].u_sram.u_macro``
     - 13
     - 297.864 to 314.584
   * - 7
     - ``u_ref_tile.gen_bank[7].u_sram.u_macro``
     - 14
     - 319.572 to 336.292
   * - 8
     - ``u_src_buffer.gen_bank[0].u_sram.u_macro``
     - 1
     - 61.344 to 78.064
   * - 9
     - ``u_src_buffer.gen_bank[1].u_sram.u_macro``
     - 2
     - 83.052 to 99.772
   * - 10
     - ``u_src_buffer.gen_bank[2].u_sram.u_macro``
     - 3
     - 100.764 to 117.484
   * - 11
     - ``u_src_buffer.gen_bank[3].u_sram.u_macro``
     - 4
     - 122.472 to 139.192
   * - 12
     - ``u_coef_store.gen_copy[0].u_sram.u_macro``
     - 5
     - 140.184 to 156.904
   * - 13
     - ``u_coef_store.gen_copy[1].u_sram.u_macro``
     - 6
     - 161.892 to 178.612
   * - 14
     - ``u_coef_store.gen_copy[2].u_sram.u_macro``
     - 15
     - 337.284 to 354.004
   * - 15
     - ``u_coef_store.gen_copy[3].u_sram.u_macro``
     - 16
     - 358.992 to 375.712

Spare cells and metal changes
-----------------------------

The block carries spare cells for a functional change after its base layers are frozen, and the low byte of ``ID`` is
a metal revision. The block has 46 clusters over the logic band and the ends, and a smaller cluster at mid-height
in each of the eight macro pin channels. ``views/plaice_lwe_spares.csv`` lists every spare cell with its cluster,
kind, cell, origin from the die origin and the net that holds its inputs. ``make spare_map`` writes it from the
routed layout.

.. list-table:: Band clusters
   :header-rows: 1
   :widths: 28 30 12 30

   * - x of the centres (um, die)
     - y of the centres (um, die)
     - clusters
     - over
   * - 10.5, 30.5, 50.5
     - 11.3, 32.9, 54.5, 76.1
     - 00 to 11
     - sample selector
   * - 75.5, 110.5, 140.5
     - 11.3, 32.9
     - 12 to 17
     - solver, source buffer, cost unit
   * - 158.5, 176.5, 194.5
     - 11.3, 32.9
     - 18 to 23
     - loop controller
   * - 230.5, 265.5, 300.5
     - 11.3, 32.9
     - 24 to 29
     - lanes and reference tile
   * - 335.5, 355.5
     - 11.3, 32.9
     - 30 to 33
     - BIST engine, AXI slave, lane 1
   * - 388.5, 408.5, 425.5
     - 11.3, 32.9, 54.5, 76.1
     - 34 to 45
     - AXI slave and lane 1

.. list-table:: Channel clusters, at the middle of each channel and the macros' mid-height
   :header-rows: 1
   :widths: 12 20 68

   * - cluster
     - macro positions
     - macros on either side
   * - 46
     - 1 and 2
     - ``u_src_buffer.gen_bank[0]`` and ``gen_bank[1]``
   * - 47
     - 3 and 4
     - ``u_src_buffer.gen_bank[2]`` and ``gen_bank[3]``
   * - 48
     - 5 and 6
     - ``u_coef_store.gen_copy[0]`` and ``gen_copy[1]``
   * - 49
     - 7 and 8
     - ``u_ref_tile.gen_bank[0]`` and ``gen_bank[1]``
   * - 50
     - 9 and 10
     - ``u_ref_tile.gen_bank[2]`` and ``gen_bank[3]``
   * - 51
     - 11 and 12
     - ``u_ref_tile.gen_bank[4]`` and ``gen_bank[5]``
   * - 52
     - 13 and 14
     - ``u_ref_tile.gen_bank[6]`` and ``gen_bank[7]``
   * - 53
     - 15 and 16
     - ``u_coef_store.gen_copy[2]`` and ``gen_copy[3]``

Macro positions count from the west end of the row, as in the table of ``BIST_FAIL`` bits.

.. list-table:: Cells of each cluster, all RVT
   :header-rows: 1
   :widths: 22 14 14 50

   * - cell
     - band
     - channel
     - kind in the cell name
   * - ``SDFHx1``
     - 2
     - 1
     - ``dff``
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 1 each
     - ``nand2``, ``nor2``
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - 1 each
     - ``and2``, ``or2``
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - 1 each
     - ``ao21``, ``oa21``
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     -
     - ``aoi22``, ``oai22``, ``xor2``
   * - ``AO22x1``, used as a 2:1 multiplexer
     - 1
     - 1
     - ``mux2``
   * - ``INVx1``
     - 2
     - 1
     - ``inv``
   * - ``INVx3``
     - 1
     -
     - ``invx3``
   * - ``BUFx2``
     - 1
     -
     - ``buf``
   * - ``BUFx4``
     - 1
     - 1
     - ``bufx4``
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     - ``tiehi``, ``tielo``

A cell is named ``spare_NN_KIND_K``, and the ties drive the nets ``spare_NN_high`` and ``spare_NN_low``. Every gate
input is on one of them, and every gate output is open. A spare flip-flop takes the clock of the logic around it and
is an ungated leaf of that clock tree, with D on ``spare_NN_low`` and SI, SE and QN in a scan chain. The cells are
fixed in place, and the gates and ties are don't-touch in the database.

.. list-table:: Spare figures (``spare_cells`` check)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - measured
     - limit
   * - spare cells, of them flip-flops
     - 1,062 and 100, in 46 band and 8 channel clusters
     - 1,062 and 100 planned
   * - spare cell area, share of the standard cell area
     - 1.20%
     - 1.5%
   * - farthest standard cell of the band and the ends from a cluster centre
     - 28.4 um
     - 30 um
   * - farthest standard cell of a macro channel from a cluster centre
     - 22.7 um
     - 25 um
   * - clusters whose flip-flops are on ``clk_axi``
     - 6 (39, 40 and 42 to 45)
     -

To make a change in metal:

- Synthesize the changed RTL and find the logic that it adds. Take the spares of the two clusters nearest to it,
  or of up to four clusters of the east end for a new AXI register. A change at a collar, a hold buffer or a macro
  clock gate takes the cluster of its channel.
- Cut each used gate input from its tie net and connect it to the new signal. Connect the output to its loads.
- Join a new term into existing logic with one gate where you can (``AND2x2``, ``OR2x2``, ``AO21x1`` or
  ``OA21x2``).
- For a register bit, move the spare flip-flop's D from ``spare_NN_low`` to the new next-state logic and take the
  value from QN, which is inverted (``SDFHx1`` has no Q). Leave CLK, SI, SE and the QN connection to the next SI as
  they are, so the clock tree and the chain stay whole. A write with hold goes in front of D through the ``mux2``
  cell, with the cluster's ``INVx1`` on its select, since the kit has no MUX2 cell.
- Route a signal between units through the clusters between them, with a ``BUFx4`` or ``INVx3`` at least every
  70 um.
- Raise the metal revision. For each bit that changes, move the wire of ``u_axi_regs.gen_revision[k].u_bit`` from
  the output of ``u_tie_low`` to ``u_tie_high``, which stands on the next sites of the same row.

Write the RTL change as a patch, rebuild the layout only up to the routed database of this release, and sign the
change off with a configuration of its own that holds the base layers, the pins and the outline frozen.

Timing views
------------

``make handoff`` writes the block's views to ``build/handoff/``. The macro has no layout in the kit, so its LEF
abstract stands in for it in the GDS.

.. list-table:: Hand-off views in ``build/handoff/``
   :header-rows: 1
   :widths: 22 34 14 30

   * - view
     - files
     - modes
     - use at the top
   * - LEF abstract
     - ``plaice_lwe.lef``
     - all
     - floorplan, placement and routing
   * - Liberty, SS
     - ``plaice_lwe_SS.lib``
     - ``func``, ``bist``
     - setup at the block's ports
   * - Liberty, TT
     - ``plaice_lwe_TT.lib``
     - ``func``, ``bist``
     - typical timing
   * - Liberty, FF
     - ``plaice_lwe_FF.lib``
     - ``func``, ``bist``
     - hold at the block's ports
   * - netlist without supply pins
     - ``plaice_lwe.v``
     - all
     - flat timing of the chip with the block inside, and every timing in ``shift``
   * - parasitics, one file for each corner
     - ``plaice_lwe_SS.spef``, ``plaice_lwe_TT.spef``, ``plaice_lwe_FF.spef``
     - all
     - flat timing, with the netlist
   * - constraints, one file for each mode
     - ``plaice_lwe_func.sdc``, ``plaice_lwe_bist.sdc``, ``plaice_lwe_shift.sdc``
     - as named
     - flat timing, with the netlist
   * - netlist with supply pins
     - ``plaice_lwe_pg.v``
     -
     - LVS and power analysis
   * - GDS
     - ``plaice_lwe.gds``
     -
     - the chip's layout

Each SDC file reads no other file. Its port budgets hold each corner's mean clock arrival at the block's registers,
so set the Tcl variable ``plaice_lwe_corner`` to ``SS``, ``TT`` or ``FF`` before ``read_sdc``, to match the corner
of your session. Without it the file times SS.

The ``bist`` mode uses the functional constraints, so the functional views serve it too. The Liberty views model
``func`` only, with ``test_mode`` and ``scan_en`` at 0, so time ``shift`` with the netlist, the SPEF and
``plaice_lwe_shift.sdc``. Each Liberty view is written in a session with only its own corner loaded, from the
functional constraints without the ports' driving cells, so your own drivers and loads apply at the ports.

``make handoff_timing`` shows that the views stand alone. It times every mode at SS and FF, each in a fresh
session of the plain timer that reads only the kit's Liberty of the corner, ``plaice_lwe.v``, that corner's SPEF
and the mode's SDC. It writes the worst slacks and the number of clocked registers to ``build/handoff/timing.txt``,
and it fails where a register has no rising clock edge. To time ``shift``, read the netlist, the corner's SPEF and
``plaice_lwe_shift.sdc`` as you would for the other modes. Every one of the 12,603 registers, the 16 macros among
them, is then clocked. The file holds the SE pin of every scan flop at 1 in place of ``scan_en`` and leaves
``test_mode`` free, so it times more paths than sign-off does in ``shift``. This is needed because either pin held
at 1 holds some of the kit's clock gates open. A timer that turns off a gate's default clock arc while one of its
conditional arcs applies then passes only the falling edge to the registers behind the gate. If your timer passes
both edges through an open gate, you can add ``set_case_analysis 1`` on both ports after reading the file.

.. list-table:: Stand-alone timing of the hand-off views, worst slack in ps (make handoff_timing)
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - mode
     - corner
     - setup
     - hold
     - clocked registers
   * - ``func``
     - SS
     - +41.2
     - +39.3
     - 12,603 of 12,603
   * - ``func``
     - FF
     - +289.9
     - +14.6
     - 12,603 of 12,603
   * - ``bist``
     - SS
     - +41.2
     - +39.3
     - 12,603 of 12,603
   * - ``bist``
     - FF
     - +289.9
     - +14.6
     - 12,603 of 12,603
   * - ``shift``
     - SS
     - +614.5
     - +33.1
     - 12,603 of 12,603
   * - ``shift``
     - FF
     - +794.8
     - +14.5
     - 12,603 of 12,603

Every output is driven by a register through inverters and buffers alone (two to eight cells on each of the 311
outputs), and no path, timed or untimed, runs from an input to a macro or to a macro clock gate, from a macro to an
output or from an input to an output. The project check ``port_paths`` checks this at SS in ``func`` and ``bist`` on
the routed layout, with the sign-off extraction, propagated clocks and each mode's constraints in a session of its
own. ``test_mode`` does reach the chip enable of every macro and the enable and test enable of every macro clock
gate, but as a static pin that both modes hold at 0. The port arcs of the views therefore do not rest on the
macro's typical-only Liberty view. What does rest on it is every path into or out of a macro inside the block and
every path into the enable of a macro clock gate, which the block's constraints derate by 10% at every corner and
which must keep 47 ps of setup slack, and the power and IR figures above. These figures are estimates.

.. list-table:: Worst setup slack of the macro paths at SS, estimate
   :header-rows: 1
   :widths: 20 52 12 16

   * - paths
     - worst path
     - end points
     - slack (ps)
   * - into the macros
     - ``u_coef_store.commit_index[1]`` to ``u_coef_store.gen_copy[0].u_sram.u_macro/ce_in``
     - 1,184
     - 206.2
   * - into the macro clock gates' enables
     - ``u_coef_store.commit_index[1]`` to ``u_coef_store.gen_copy[0].u_sram.u_macro_gate.u_icg/ENA``
     - 16
     - 134.6
   * - out of the macros
     - ``u_ref_tile.gen_bank[0].u_sram.u_macro/rd_out[23]`` to ``u_ref_tile.span_data[79]``
     - 440
     - 88.3

The project check ``macro_margin`` measured all three with the sign-off extraction of the final layout and the
clock arrivals of its built trees.

Hold at FF is thin. Sign-off found +13.7 ps at FF in ``func``, ``bist`` and ``shift`` alike, on one path between two
registers of the sample selector, with the minimum input delay of every port at 0. Keep your own hold margin on the
paths into the block.

Updating the figures
--------------------

Every measured figure comes from the routed layout and its sign-off run, and these commands measure it again.
``python3 scripts/integration_figures.py --def build/flow/final.def`` prints the pin spans, the supply straps, the
macro row and the traced chains with their clock trees, lockup latches and polarity, and ``make check-scan_shift``
shifts a pattern through each chain of the routed netlist. ``make insertion`` writes the insertion delays to
``build/flow/reports/clock_insertion.txt``. ``make check-macro_margin`` gives the macro path slacks once sign-off has
extracted the layout, and ``make handoff_timing`` the stand-alone timing of the hand-off views. The power, IR drop
and hold figures come from the whole sign-off run, the BIST cycle count from its testbench run, and ``make
macro_power`` turns that run into the planning figure. ``make check-spare_cells`` gives the spare figures and ``make
spare_map`` the spare table. ``make check-port_paths`` checks the paths between the ports and the macros. No command
prints the first branch of the core tree or the two buffers that feed the macro clocks, which are read from the clock
nets in ``build/flow/final.def``.
