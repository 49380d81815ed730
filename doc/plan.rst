PLAICE-LWE plan
===============

PLAICE-LWE estimates AV1 local warp parameters for one encoder pipe. For each 16x16 block it takes up to eight
motion samples of the neighbors, fits an affine model to a subset of them, warps the reference tile with that
model, and scores the prediction by its SAD against the source block. It tries one subset after another, each chosen
from the last cost, and returns the best model with its cost and subset mask. The block is built flat in ASAP7 and
closes at 1.06 GHz at the SS corner (0.63 V, 100 C), with sixteen ``fakeram_256x64`` macros at two filter lanes.
The requirements are given in the PLAICE-LWE requirements, and the ports and registers in the PLAICE-LWE
interface specification.

Estimation algorithm
--------------------

The algorithm follows the warp estimation, setup shear and block warp processes of the AV1 bitstream specification
(AV1 Bitstream and Decoding Process Specification, sections 7.11.3.5, 7.11.3.6 and 7.11.3.8), in the coordinates of
the reference tile. Every value is an integer. ``x >> n`` is an arithmetic shift, and

* ``Round2(x, n) = (x + (1 << (n - 1))) >> n`` for ``n > 0``, and ``x`` for ``n = 0``
* ``Round2Signed(x, n) = Round2(x, n)`` for ``x >= 0``, else ``-Round2(-x, n)``
* ``Clip3(lo, hi, x)`` limits ``x`` to ``lo .. hi``
* ``FloorLog2(x)`` is the position of the highest set bit of ``x > 0``

Outlier rejection
~~~~~~~~~~~~~~~~~

Sample ``i`` is an inlier when ``-512 <= sx, sy <= 511`` and ``|dx - sx| + |dy - sy| <= THRESH``. The inlier mask
``M`` has bit ``i`` set for each inlier. ``THRESH`` is at most 255, so an inlier has ``|dx - sx| < 256`` and
``|dy - sy| < 256``, which bounds every sum below.

Least-squares fit
~~~~~~~~~~~~~~~~~

For a subset mask ``S`` the normal equations are summed over the samples in ``S``, with
``LsProduct(a, b) = ((a * b) >> 2) + (a + b)``:

* ``A00 = sum(LsProduct(sx, sx) + 8)``, ``A01 = sum(LsProduct(sx, sy) + 4)``, ``A11 = sum(LsProduct(sy, sy) + 8)``
* ``Bx0 = sum(LsProduct(sx, dx) + 8)``, ``Bx1 = sum(LsProduct(sy, dx) + 4)``
* ``By0 = sum(LsProduct(sx, dy) + 4)``, ``By1 = sum(LsProduct(sy, dy) + 8)``

``Det = A00 * A11 - A01 * A01``. A subset with ``Det = 0`` (the empty one among them) has no model.

The divisor of a nonzero ``d`` comes from ``ResolveDivisor(d)``: ``n = FloorLog2(|d|)``, ``e = |d| - (1 << n)``,
``f = Round2(e, n - 8)`` if ``n > 8`` else ``e << (8 - n)``, ``divShift = n + 14`` and ``divFactor = DivLut[f]``,
negated when ``d < 0``. The table has 257 entries, ``DivLut[i] = ((1 << 22) + ((256 + i) >> 1)) / (256 + i)``
(integer division), from 16384 down to 8192.

With ``(divShift, divFactor) = ResolveDivisor(Det)`` and ``divShift = divShift - 16`` (when that is negative,
``divFactor = divFactor << -divShift`` and ``divShift = 0``):

* ``p2 = Diag(A11 * Bx0 - A01 * Bx1)``, ``p3 = Nondiag(A00 * Bx1 - A01 * Bx0)``
* ``p4 = Nondiag(A11 * By0 - A01 * By1)``, ``p5 = Diag(A00 * By1 - A01 * By0)``
* ``Diag(v) = Clip3(0xE001, 0x11FFF, Round2Signed(v * divFactor, divShift))``
* ``Nondiag(v) = Clip3(-0x1FFF, 0x1FFF, Round2Signed(v * divFactor, divShift))``

The block center in tile coordinates is ``midX = 32 + 16 bx + 7`` and ``midY = 32 + 16 by + 7``. Then

* ``p0 = Clip3(-(1 << 23), (1 << 23) - 1, mv_x * 8192 - (midX * (p2 - 65536) + midY * p3))``
* ``p1 = Clip3(-(1 << 23), (1 << 23) - 1, mv_y * 8192 - (midX * p4 + midY * (p5 - 65536)))``

Shear parameters and validity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``Clip16(x) = Clip3(-32768, 32767, x)`` and ``(divShift, divFactor) = ResolveDivisor(p2)``:

* ``alpha0 = Clip16(p2 - 65536)``, ``beta0 = Clip16(p3)``
* ``gamma0 = Clip16(Round2Signed((p4 << 16) * divFactor, divShift))``
* ``delta0 = Clip16(p5 - Round2Signed(p3 * p4 * divFactor, divShift) - 65536)``
* ``alpha = Round2Signed(alpha0, 6) << 6``, and ``beta``, ``gamma``, ``delta`` alike

The model is valid when ``Det != 0``, ``4 |alpha| + 7 |beta| < 65536`` and ``4 |gamma| + 4 |delta| < 65536``.

Warp and cost
~~~~~~~~~~~~~

The block is warped in four 8x8 sub-blocks ``j = 0 .. 3``. Sub-block ``j`` has its center at
``srcX = 32 + 16 bx + 8 (j mod 2) + 4`` and ``srcY = 32 + 16 by + 8 (j / 2) + 4``, and

* ``dstX = p2 * srcX + p3 * srcY + p0``, ``dstY = p4 * srcX + p5 * srcY + p1``
* ``ix4 = dstX >> 16``, ``sx4 = dstX & 0xFFFF``, ``iy4 = dstY >> 16``, ``sy4 = dstY & 0xFFFF``

``R(x, y)`` is the tile pixel at ``(Clip3(0, 127, x), Clip3(0, 127, y))``, so positions outside the tile take its
edge pixels. ``F[p][k]`` is tap ``k`` of coefficient phase ``p``.

Horizontal filter, for ``i1 = -7 .. 7`` and ``i2 = -4 .. 3``:

* ``offs = Round2(sx4 + alpha * i2 + beta * i1, 10) + 64``
* ``H[i1 + 7][i2 + 4] = Round2(sum over k of F[offs][k] * R(ix4 + i2 - 3 + k, iy4 + i1), 3)``

Vertical filter, for ``i1 = -4 .. 3`` and ``i2 = -4 .. 3``:

* ``offs = Round2(sy4 + gamma * i2 + delta * i1, 10) + 64``
* ``P[i1 + 4][i2 + 4] = Clip3(0, 255, Round2(sum over k of F[offs][k] * H[i1 + k + 4][i2 + 4], 11))``

``P[r][c]`` predicts source pixel ``(16 bx + 8 (j mod 2) + c, 16 by + 8 (j / 2) + r)`` of the superblock. The cost
of a candidate is the SAD of its 256 predicted pixels. A valid model keeps ``offs`` within 0 to 192. The horizontal
filter of a row reads the 15 tile columns ``ix4 - 7`` to ``ix4 + 7`` of row ``iy4 + i1``, so a sub-block reads tile
rows ``Clip3(0, 127, iy4 - 7)`` to ``Clip3(0, 127, iy4 + 7)``.

Candidate policy
~~~~~~~~~~~~~~~~

The first candidate of a block is ``M``. ``best`` starts as ``M`` with the first candidate's cost, or with cost
``0xFFFF`` if its model is not valid. Then, for ``i = 0 .. 7`` in turn, if bit ``i`` of ``best`` is set and ``best``
has more than one bit set, the candidate ``best`` without bit ``i`` is evaluated, and it becomes ``best`` when its
model is valid and its cost is below the cost of ``best``. A candidate whose model is not valid is not warped and
costs ``0xFFFF``. The result carries the model, cost and mask of ``best``. It is valid when ``best`` has a valid model,
and it counts every candidate evaluated, the first one included.

The loop also ends after candidate ``n`` (the first is 1) when the candidate limit ``THRESH.MAX_CANDIDATES`` is not 0
and ``n`` is at least the limit. At 9 the limit never ends a loop that the rule above would go on with, because eight
samples allow at most eight removals, so no block has more than nine candidates. A limit of 0, or of 10 to 15, then
never ends a loop either, and these values need no map to 9 (see "Candidate sequencing").

Test coefficients
~~~~~~~~~~~~~~~~~

The block takes any coefficient set. Tests use a set built by the reference model from a cubic convolution kernel
(``a = -0.5``). For phase ``p`` the filter position is ``u = (p - 64) / 64`` pixels (from -1 to 2), and tap ``k`` is
``round(128 * K(k - 3 - u))`` with ``K(t) = 1.5 |t|^3 - 2.5 |t|^2 + 1`` for ``|t| <= 1``,
``-0.5 |t|^3 + 2.5 |t|^2 - 4 |t| + 2`` for ``1 < |t| < 2`` and 0 beyond. The difference between 128 and the sum of
the taps is added to tap ``3 + floor(u + 0.5)``, and a tap above 127 gives its excess to the next tap up (tap 4 at
phase 64, which gives ``0, 0, 0, 127, 1, 0, 0, 0``). ``round`` rounds halves away from zero.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``plaice_lwe``
     - top level: ports, reset stages, clock gates and the wiring of the units
   * - ``lwe_sample_select``
     - sample intake and framing, outlier rejection, per-sample products, subset sums, candidate policy, best
       model and result record
   * - ``lwe_ls_solver``
     - determinant, divisor table, the six parameters, shear parameters and validity, with a fixed schedule
   * - ``lwe_loop_ctrl``
     - superblock alignment, candidate issue, sub-block issue to the lanes, span read schedule, tile release
   * - ``lwe_ref_tile``
     - tile intake, 8 reference banks, span read with bank select, pixel alignment and edge clamp
   * - ``lwe_warp_lane``
     - one horizontal and one vertical 8-tap filter, phase generation, intermediate row store (``LANES`` copies)
   * - ``lwe_coef_store``
     - 64-bit staging and the coefficient copies, one for each lane and direction
   * - ``lwe_src_buffer``
     - source intake, two source buffers of two macros each
   * - ``lwe_cost``
     - SAD of the predicted pixels, and the result output register
   * - ``lwe_axi_regs``
     - AXI4-Lite slave (AXI domain), register file, the request toggles to the core domain
   * - ``lwe_mbist``
     - BIST start and idle check, March C- engine, per-macro status
   * - ``lwe_sram_256x64``
     - macro wrapper with the BIST collar (input multiplexers, registered broadcast, read-data comparator) and the
       test-mode bypass register
   * - ``lwe_clock_gate``, ``lwe_reset_sync``, ``lwe_sync``
     - clock gate cell wrapper, reset synchronizer with its release stages, two-flop synchronizer

``LANES`` is a parameter of ``plaice_lwe`` that takes 1, 2 or 4, and 2 is built. Elaboration stops on any other
value, because three lanes still take two rounds for four sub-blocks.

Unit connections
~~~~~~~~~~~~~~~~

Internal resets are synchronous and active high (``rst``). All of these run on ``clk_core`` except where noted.

Between ``lwe_sample_select`` and the warp engine (``lwe_loop_ctrl``):

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``cand_valid``, ``cand_ready``
     - out, in
     - a solved candidate, taken where both are high
   * - ``cand_params[191:0]``
     - out
     - ``p0`` to ``p5``, 32 bits each, ``pk`` in bits ``32k+31:32k``
   * - ``cand_shear[63:0]``
     - out
     - ``alpha``, ``beta``, ``gamma``, ``delta``, 16 bits each, ``alpha`` in bits 15:0
   * - ``cand_model_ok``
     - out
     - the model is valid; otherwise the candidate is not warped and costs ``0xFFFF``
   * - ``cand_sb[7:0]``, ``cand_blk[3:0]``, ``cand_first``, ``cand_last_block``
     - out
     - the block's superblock and position, first candidate of the block, last block of the superblock
   * - ``cost_valid``, ``cost[15:0]``, ``cost_drop``
     - in
     - the cost of the oldest candidate that was taken, one pulse for each, in order. With ``cost_drop`` the block was
       discarded by superblock alignment, and no result and no further candidate of it are produced
   * - ``blk_valid``, ``blk_ready``, ``blk_result[255:0]``
     - out, in
     - the finished result record, in the format of ``res_data``

``lwe_sample_select`` also has the sample stream ports (``smp_*``, with ``smp_ready`` a register inside it),
``intake_open`` (a level from the top: the core is out of reset and open, the AXI domain is out of reset,
coefficients are loaded and no BIST request holds the streams), ``thresh[7:0]``, ``front_busy`` (a block or sample is
held) and ``framing_resync`` (a pulse from the top after a core reset: discard up to the next ``smp_last``).
``lwe_ls_solver`` sits inside its schedule and is private to ``lwe_sample_select``.

The warp engine (``lwe_loop_ctrl``, ``lwe_ref_tile``, ``lwe_warp_lane``, ``lwe_coef_store``, ``lwe_src_buffer``,
``lwe_cost``) takes the ``ref_*`` and ``src_*`` streams under a level ``load_open`` and the same ``framing_resync``
pulse, returns ``res_*``, and gives the top ``engine_busy``, ``tile_valid``, ``source_valid``, ``load_idle`` (no
stream is in the middle of a packet, and no tile or source block is held or loading), ``sb_drop`` and
``framing_error`` pulses. ``flush`` (a pulse from ``lwe_mbist`` at the end of a run) clears the tile and both source
buffers. Coefficients reach ``lwe_coef_store`` as ``coef_lo_we``, ``coef_hi_we``, ``coef_wdata[31:0]`` and
``coef_index[7:0]``: ``coef_hi_we`` commits ``{wdata, staged low word}`` to every copy at ``coef_index``.

Memory BIST bus
~~~~~~~~~~~~~~~

``lwe_mbist`` drives one broadcast to every ``lwe_sram_256x64`` and collects one fail bit from each.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``bist_sel``
     - in
     - the collar drives the macro from the BIST bus; changes only while ``bist_ce`` is low
   * - ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``
     - in
     - one March operation; ``bist_data`` is the value of every bit written, or expected on a read
   * - ``bist_check``
     - in
     - the operation is a read whose data is compared
   * - ``bist_clear``
     - in
     - clears the fail flag (at the start of a run)
   * - ``bist_fail``
     - out
     - sticky: a compared read differed from the expected word

The collar registers the broadcast once before its input multiplexers, so an operation reaches the macro one cycle
after ``lwe_mbist`` issues it, and compares the read data in the cycle after that. Every memory unit passes the
broadcast in and returns its macros' fail bits, ``bist_fail`` of ``lwe_ref_tile`` being ``[7:0]``, of
``lwe_src_buffer`` ``[3:0]`` and of ``lwe_coef_store`` ``[2*LANES-1:0]``. The same three units pass ``test_mode``
from the top pin to every wrapper.

Macro instances are named for the floorplan: ``u_ref_tile/gen_bank[i].u_sram``, ``u_src_buffer/gen_bank[i].u_sram``
and ``u_coef_store/gen_copy[i].u_sram`` (copy ``2 * lane + direction``, direction 0 horizontal), each holding the
macro as ``u_macro``.

Resets
~~~~~~

``lwe_reset_sync`` holds the two-flop synchronizer, followed by release stages ``stage_n[STAGES-1:0]``
(``stage_n[0]`` is the synchronizer's output). The reset pin enters the first flop's data input and nothing else, so
both assertion and release pass the synchronizer, and every register behind it has a synchronous reset. The core
domain has five stages. The north readies and the level ``core_open`` seen by the AXI domain are registers whose next
value is ``stage_n[0] & stage_n[4]``, so they fall three edges after the assertion and rise one edge after the units
leave reset. The core units are reset by a register loaded with ``~stage_n[3]``, so they enter reset on the seventh
edge after the assertion. By then the AXI domain has seen ``core_open`` fall at its next edge (at most two core edges
later), and an access that it took on that edge has been served by the core. The AXI domain has three stages, with ``axi_open``
from ``stage_n[0] & stage_n[2]`` and its units reset from ``~stage_n[1]``. The core takes no request while
``axi_open`` is low and aligns its side of the request toggle to the AXI side.

``lwe_clock_gate`` opens while its local reset is active, so every register behind it sees its synchronous reset.

Front end and solver schedule
-----------------------------

``lwe_sample_select`` holds two block slots, the current block and the next one. Each slot keeps its header, its
inlier mask and the LsProduct terms of up to eight samples. The terms are computed once at intake, so a candidate
only has to add up the terms of its mask before ``lwe_ls_solver`` turns the sums into a model. The solver is a fixed
19-step schedule over two shared multipliers. A candidate of the current block is offered 20 cycles after the cost
that decides it, and the first candidate of a block 22 cycles after its last sample beat.

Sample intake
~~~~~~~~~~~~~

``smp_ready`` is a register. It is high while ``intake_open`` is high and the stream is discarding, is inside a
packet, or can open a packet in a free slot. A header beat takes the next slot in order, and the packet then fills
that slot until ``smp_last``. Sample beats past the eighth are taken and dropped. After ``framing_resync`` every
beat is dropped up to and including the next ``smp_last``. A beat taken in the same cycle as the pulse counts
toward the discard. If the pulse comes while a packet is open, the packet is closed with the samples it already has.

You can follow a sample through three registers:

#. the beat register, which holds ``smp_data`` as taken,
#. the product stage, which forms the outlier test and the seven products ``a * b >> 2`` with their linear parts,
#. the term bank, which stores the seven terms (124 bits) and the sample's inlier bit in the slot.

The slot is marked full in the same edge as the last term is written, and a header-only packet two edges after its
header. The first job of a block can be started in that same edge, with the inlier bit that is being written.

Candidate sequencing
~~~~~~~~~~~~~~~~~~~~

The first candidate of a block uses the inlier mask ``M``. When its cost returns, ``best`` takes ``M``, the model
(or zero parameters if the model is not valid) and the cost (``0xFFFF`` if not valid). Each later cost replaces
``best`` when its candidate has a valid model and a lower cost. The next candidate removes the lowest set bit of
``best`` above the last removed index (from bit 0 after the first candidate), provided ``best`` still has two bits
or more and the candidate limit has not been reached (below). Otherwise the block is done and ``blk_valid`` offers
its result. A block that receives ``cost_drop`` is freed at once, with no result.

The candidate limit comes from ``max_candidates`` in ``lwe_axi_regs``, a ``clk_axi`` register that the AXI reset
sets to 9. The field crosses the die from the AXI slave at the east end to the selector at the west end, about
330 um, so the selector first takes it into ``retimed_limit``, four ``clk_core`` registers loaded on every edge. The
stop compare is registered as well, because the candidate number comes late in the cycle (from ``cand_first``
through the increment of ``best_count``):

* ``candidate_number = cand_first ? 1 : best_count + 1``
* ``limit_reached <= retimed_limit != 0 && candidate_number >= retimed_limit``
* ``more = found && kept_count > 1 && !limit_reached``

The registered compare holds the value that the decision would compute, because ``cand_first`` changes only when a
candidate is loaded and ``best_count`` only when a cost arrives, and a cost never arrives in the cycle after either.
The RTL asserts this at every decision. The two stages set the write latency that the interface specification
states, which is release 1.3's. They may move along the path in a later layout, but their number must stay, since
the benches check that latency (BR-3).

The field is compared as written. No block has more than nine candidates, so a limit of 10 to 15 stops no block
sooner than 9 does, and a clamp of those values to 9 would be logic that changes no output. Its mutants could not be
caught, so the RTL has none (BR-5). Only 0 needs a term of its own, which keeps the loop running.

The solver takes jobs in this order of priority:

#. the next candidate of the current block, started by the cost that decides it,
#. the first candidate of the current block, once its slot is full,
#. the first candidate of the next block, once its slot is full and the current block has issued its own.

A first candidate of the next block is kept in a hold register until the current block has returned its result. It
is then offered one cycle after ``blk_ready`` takes that result (or after ``cost_drop``), so it costs no solve
time. A cost-started job aborts a first-candidate job still in the solver, and that job is run again when the
solver is free. ``front_busy`` is high while either slot is in use.

The result record is built in the best-model register, and the current slot stays in use until ``blk_ready``
takes it. If you hold ``blk_ready`` low, the next block is still solved but not issued.

Number ranges and widths
~~~~~~~~~~~~~~~~~~~~~~~~

The widths follow from the inlier ranges (``sx``, ``sy`` in -512 to 511, ``|dx - sx|`` and ``|dy - sy|`` at most
255, at most eight samples). Samples that fail the outlier test never enter a sum, so their terms are computed
from truncated fields and discarded.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - value
     - range
     - width
   * - ``sx``, ``sy`` (inliers)
     - -512 to 511
     - 10 bits signed
   * - ``dx``, ``dy`` (inliers)
     - -767 to 766
     - 11 bits signed
   * - terms of ``A00``, ``A11``
     - 4 to 66,310
     - 17 bits unsigned
   * - term of ``A01``
     - -65,405 to 66,306
     - 18 bits signed
   * - terms of ``Bx0`` to ``By1``
     - -98,237 to 99,141
     - 18 bits signed
   * - ``A00``, ``A11``
     - 0 to 530,480
     - 20 bits unsigned
   * - ``A01``, ``Bx0`` to ``By1``
     - -793,128 to 793,128
     - 21 bits signed
   * - ``Det``
     - 0 to 2^39 - 1
     - 39 bits unsigned
   * - numerator magnitudes ``|v|``
     - below 8.5e11
     - 40 bits unsigned
   * - ``|v| * divFactor``
     - below 2^54
     - 55 bits unsigned
   * - ``p2``, ``p5``
     - 57,345 to 73,727
     - 17 bits unsigned
   * - ``p3``, ``p4``
     - -8,191 to 8,191
     - 14 bits signed
   * - ``p0``, ``p1``
     - -2^23 to 2^23 - 1
     - 24 bits signed
   * - ``alpha`` to ``delta`` in units of 64
     - -160 to 160
     - 9 bits signed
   * - ``|p3 * p4| * divFactor`` (of ``p2``)
     - below 2^40
     - 41 bits unsigned

``Det`` is positive for every nonempty subset, so it is carried without a sign. One sample alone gives a
determinant of at least 15, and the cross terms between two samples are never negative. The ``Clip16`` steps of the
shear are left out because the clamps on ``p2`` to ``p5`` already hold ``alpha0`` to ``delta0`` within 10,240.

The rounding ``Round2(|v| * divFactor, divShift - 16)`` is done on magnitudes in two steps, with
``n = FloorLog2(Det)``: ``T = (|v| * divFactor * 8) >> n``, then ``(T + 1) >> 1``, and the sign of ``v`` is applied
after the clamp. This also covers ``n`` below 2, where ``divFactor`` is shifted left instead. The divisor table is
built by a constant function from its formula, and one copy serves both look-ups (``Det`` in step 4, ``p2`` in
step 10).

Solver schedule
~~~~~~~~~~~~~~~

Step 0 is the cycle in which the subset sums stand in their register and ``start`` is high. You can read each
value in the step after the one that forms it. Each multiplier takes a 21-bit signed operand pair, splits the second
operand into three 7-bit parts in its first stage, and adds the three partial products in its second stage, so a
product issued in step ``k`` is read in step ``k + 2``. ``M0`` and
``M1`` are the two multipliers, and a pair difference is always ``M0 - M1``.

.. list-table::
   :header-rows: 1
   :widths: 7 45 30 18

   * - step
     - operation
     - operands
     - result width
   * - 0
     - issue the ``Det`` products
     - ``A00 * A11``, ``A01 * A01``
     - 42 bits
   * - 1
     - issue the ``p2`` numerator
     - ``A11 * Bx0``, ``A01 * Bx1``
     - 42 bits
   * - 2
     - issue the ``p4`` numerator, form ``Det``
     - ``A11 * By0``, ``A01 * By1``
     - 42, 39 bits
   * - 3
     - issue the ``p3`` numerator, form ``|v2|``, normalize ``Det``
     - ``A00 * Bx1``, ``A01 * Bx0``
     - 40, 9 + 6 bits
   * - 4
     - issue the ``p5`` numerator, form ``|v4|``, look up ``divFactor``
     - ``A00 * By1``, ``A01 * By0``, ``f``
     - 40, 15 bits
   * - 5
     - issue ``|v2| * divFactor`` in two 20-bit halves, form ``|v3|``
     - ``|v2|``, ``divFactor``
     - 35 bits each
   * - 6
     - issue ``|v4| * divFactor``, form ``|v5|``
     - ``|v4|``, ``divFactor``
     - 35 bits each
   * - 7
     - issue ``|v3| * divFactor``, join the ``p2`` halves
     - ``|v3|``, ``divFactor``
     - 55 bits
   * - 8
     - issue ``|v5| * divFactor``, join ``p4``, shift ``p2``
     - ``|v5|``, ``divFactor``, ``n``
     - 55, 19 + 1 bits
   * - 9
     - join ``p3``, shift ``p4``, round and clamp ``p2``
     - 
     - 17 bits
   * - 10
     - join ``p5``, shift ``p3``, round and clamp ``p4``, look up the ``p2`` factor, round ``alpha``
     - ``p2``
     - 14, 15, 9 bits
   * - 11
     - shift ``p5``, round and clamp ``p3``, issue two products
     - ``midX * (p2 - 65536)``, ``|p4| * factor``
     - 14 bits
   * - 12
     - round and clamp ``p5``, round ``beta``, issue two products
     - ``|p3| * |p4|``, ``midY * p3``
     - 17, 9 bits
   * - 13
     - round ``gamma0``, check ``alpha`` and ``beta``, issue two products
     - ``midX * p4``, ``midY * (p5 - 65536)``
     - 14 bits
   * - 14
     - issue ``|p3 * p4| * factor`` in two 13-bit halves, add the ``p0`` offset, round ``gamma``
     - ``|p3 * p4|``, ``factor``
     - 22, 9 bits
   * - 15
     - form ``p0`` and the ``p1`` offset
     - ``mv_x``
     - 24, 22 bits
   * - 16
     - form ``p1``, round ``|p3 * p4| * factor`` by 29 or 30 bits
     - ``mv_y``
     - 24, 12 bits
   * - 17
     - form ``delta0``
     - ``p5``
     - 15 bits
   * - 18
     - round ``delta``, form the validity, load the candidate register
     - 
     - 9 bits, 1 bit

The events around the solver are fixed:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - from
     - cycles to ``cand_valid``
   * - the edge that takes the last sample beat of a block (or its header, if it has no samples)
     - 22
   * - the edge that takes the ``cost_valid`` that decides a later candidate
     - 20
   * - the edge that frees the current block, for a held first candidate
     - 1

A first candidate waits longer only while the current block still has candidates out, or while a later candidate
of the current block holds the solver.

Clock gates
~~~~~~~~~~~

``lwe_clock_gate`` gates the beat register, the product stage, each of the 16 term-bank entries, the two slot
headers, the subset sums, the hold register, the candidate register, the best model and the solver. The solver gate
is open while a job is in progress or starting. The gates take ``test_en`` from the unit's port of that name,
which the top level drives from ``scan_en``, so every gate is open while the chains shift.

Warp lane
---------

A warp lane (``lwe_warp_lane``) filters one 8x8 sub-block in 120 cycles. Its horizontal filter produces one value
of ``H`` each cycle, row ``i1 = -7`` to ``7`` and within a row column ``i2 = -4`` to ``3``. Its vertical filter
follows eight rows behind and produces one predicted pixel each cycle, so the vertical filter of one sub-block runs
while the horizontal filter of the next one starts. Both filters read their own coefficient copy in
``lwe_coef_store`` every cycle and take no multiplier for the phases, which are stepped by addition.

Timing of a job
~~~~~~~~~~~~~~~

All cycles are counted from the cycle in which ``job_start`` is high (``t0``). Output ``n = 8 (i1 + 7) + (i2 + 4)``
of the horizontal filter (0 to 119) passes the stages below, one cycle each. The span of row ``k = i1 + 7`` must
arrive with ``span_valid`` at ``t0 + 1 + 8k``. The vertical filter handles output ``n`` from 56 on, which is the
last row (``i1 + 7 = r + 7``) needed by predicted row ``r``, column ``i2 + 4``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - stage
     - cycle
     - work
   * - 0
     - ``t0 + 1``
     - The job fields were latched at the end of ``t0``. The first horizontal phase is computed from them.
   * - 1
     - ``t0 + 2 + n``
     - ``coef_h_ce`` and ``coef_h_addr`` address the horizontal phase.
   * - 2
     - ``t0 + 3 + n``
     - The horizontal coefficients and a nine-pixel window of the span are registered.
   * - 3
     - ``t0 + 4 + n``
     - The eight tap products are registered.
   * - 4
     - ``t0 + 5 + n``
     - The products are summed and rounded to ``H``. From ``n = 56`` on, ``coef_v_ce`` and ``coef_v_addr`` address
       the vertical phase.
   * - 5
     - ``t0 + 6 + n``
     - ``H`` is written to the row store. From ``n = 56`` on, the eight rows of the column and the vertical
       coefficients are registered.
   * - 6
     - ``t0 + 7 + n``
     - The eight vertical tap products are registered.
   * - 7
     - ``t0 + 8 + n``
     - The products are summed, rounded and clipped, and the pixel is shifted into ``pred_pixels``.
   * - 8
     - ``t0 + 9 + n``
     - After column 7, ``pred_valid`` is high for one cycle with ``pred_row``.

The lane therefore has these fixed latencies, which do not depend on the job's fields.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - cycle
   * - ``busy`` rises
     - ``t0 + 1``
   * - ``coef_h_ce`` high
     - ``t0 + 2`` to ``t0 + 121``
   * - ``coef_v_ce`` high
     - ``t0 + 61`` to ``t0 + 124``
   * - ``pred_valid`` for row ``r``
     - ``t0 + 72 + 8r``
   * - last ``pred_valid`` (row 7)
     - ``t0 + 128``
   * - ``busy`` falls, if no job follows
     - ``t0 + 129``

The latency from ``job_start`` to the last ``pred_valid`` is 128 cycles. ``pred_pixels`` holds column ``c`` in bits
``8c+7:8c`` only in the cycle where ``pred_valid`` is high, because the next row shifts in behind it.

Jobs may start every 120 cycles or later. The horizontal filter is then busy in every cycle, because the last
output of one job (stage 1 at ``t0 + 121``) is followed directly by the first output of the next one. A
``job_start`` fewer than 120 cycles after the previous one cuts that job short, and an assertion in the lane flags
it. The lane keeps the fields of the next job apart from those of the running vertical filter: ``job_start``
latches them as pending values, and the vertical filter takes its own copy of ``gamma``, ``delta`` and ``sy4`` at
its first output (``t0 + 60``), 60 cycles before the next job can overwrite them.

Phases
~~~~~~

Because ``Round2(x, 10) + 64 = (x + 66048) >> 10``, each phase accumulator holds
``sx4 + alpha * i2 + beta * i1 + 66048`` (or the vertical form with ``sy4``, ``gamma`` and ``delta``) and the
coefficient address is its bits 17:10. A valid shear keeps that sum between 0 and 2^18 - 1, so the accumulators
are 18 bits wide and wrap without error. A row starts from a second accumulator that adds ``beta`` (``delta``) once
per row, and each column adds ``alpha`` (``gamma``). The horizontal filter starts at
``sx4 + 66048 - 4 alpha - 7 beta`` and the vertical filter at ``sy4 + 66048 - 4 gamma - 4 delta``. The addresses
come straight from these registers, so the macro inputs see no logic in the lane. The phases are only defined for
a valid model, and the lane must not be given one whose shear fails the validity test.

Span operand
~~~~~~~~~~~~

The 15-pixel span is latched in an operand register when ``span_valid`` is high, and then slides down by one pixel
after each of columns 0 to 6. Column ``c`` filters pixels ``c`` to ``c + 7`` of the span. The window register
holds nine pixels because the next span replaces the operand in the cycle that registers column 6, so column 7
takes its window from the previous window shifted by one pixel.

Row store
~~~~~~~~~

The vertical filter of row ``r`` reads column ``c`` of horizontal rows ``r`` to ``r + 7``, in the cycle in which
row ``r + 7`` of that column is written. The row store therefore keeps only the seven rows before the current one.
Each of the eight columns is a shift register of seven 16-bit values, shifted when the horizontal filter writes
that column, and the vertical filter reads the selected column together with the new value. A row is read for the
last time in the cycle in which its column shifts it out. The next job's horizontal rows then never replace a row
that the vertical filter still needs, and no separate buffer per job is needed.

Widths
~~~~~~

The lane is exact for any coefficient set, so the widths follow from signed 8-bit taps (-128 to 127) and 8-bit
pixels.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - value
     - range
     - width (signed)
   * - horizontal tap product
     - -32,640 to 32,385
     - 17 bits
   * - horizontal sum plus 4
     - -261,116 to 259,084
     - 19 bits
   * - ``H``, after ``Round2(., 3)``
     - -32,640 to 32,385
     - 16 bits
   * - vertical tap product
     - -4,145,280 to 4,177,920
     - 23 bits
   * - vertical sum plus 1024
     - -33,161,216 to 33,424,384
     - 26 bits
   * - after ``Round2(., 11)``, before ``Clip3``
     - -16,192 to 16,320
     - 15 bits

Registers and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Every register bank with a natural enable sits behind its own ``lwe_clock_gate``, which opens during reset. Only
the pipeline's valid bits and counters are reset.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - bank
     - bits
     - gate enable
   * - job fields (pending)
     - 104
     - ``job_start``
   * - vertical ``gamma`` and ``delta``
     - 36
     - first vertical output of a job
   * - phase accumulators
     - 72
     - stage 0, stage 1 or stage 4 active
   * - span operand
     - 120
     - ``span_valid`` or stage 2 active
   * - horizontal taps, window, products, ``H``
     - 288
     - stage 2, 3 or 4 active
   * - row store, one gate per column
     - 8 x 112
     - that column is written
   * - vertical operands, taps, products, ``pred_pixels``, ``pred_row``
     - 443
     - stage 5 (vertical), 6 or 7 active

The gates' ``test_en`` comes from the lane's ``test_en`` port, which the top level drives from ``scan_en``, so
the fourteen gates are open while the chains shift.

Coefficient store
~~~~~~~~~~~~~~~~~

``lwe_coef_store`` holds ``2 * LANES`` copies (``gen_copy[c].u_sram``, ``c = 2 * lane + direction``). A
``coef_lo_we`` stages the low word. A ``coef_hi_we`` registers ``{coef_wdata, staged word}`` and ``coef_index``, and
the next cycle writes that word to every copy at once. The register cuts the load bus, which comes from the far end
of the block, away from the macro inputs. Reads pass ``rd_ce`` and ``rd_addr`` to each copy and return the word one
cycle later. Writes are made only while the estimator is idle, and an assertion flags a commit that meets a read.
The BIST broadcast goes to every copy, and ``bist_fail[c]`` is the fail flag of copy ``c``.

Warp engine
-----------

The warp engine turns each solved candidate into a cost. ``lwe_loop_ctrl`` takes the candidates from
``lwe_sample_select``, computes the four sub-block positions and starts one job per sub-block on the lanes.
``lwe_ref_tile`` holds the reference tile and delivers one 15-pixel span a cycle to the lanes. ``lwe_src_buffer``
holds two source blocks, and ``lwe_cost`` sums the SAD of the predicted rows and answers the front end in candidate
order. ``lwe_cost`` also holds the result output register.

Superblock alignment
~~~~~~~~~~~~~~~~~~~~

A block is compared when its first candidate is offered (``cand_first``). The loop control compares its ``cand_sb``
with the tile's number, which is known from the tile header on, and with the number of the oldest complete source
block. When the three agree, the candidate is taken at once, even while earlier blocks of the same superblock are
still being warped. Later candidates of a block are taken without a comparison.

When the numbers differ, the block waits until nothing of earlier blocks is in flight: no candidate in the position
pipeline, no lane reading or filtering, no cost outstanding, and no last block of the tile's superblock waiting for
its result. Every item that is older than the newest of the three is then discarded in one step:

* an older block is taken and answered with ``cost_valid`` and ``cost_drop`` together (``cost`` is ``0xFFFF``)
* an older tile is released, and a tile that is still loading drops the rest of its packet without a framing error
* an older source block is released

``sb_drop`` pulses once for the step, and the next comparison follows three cycles later, after the released state
has settled. Older means that ``(b - a) mod 256`` lies in 1 to 127, as in the interface specification.

A superblock ends when the result of its last block (``last_block`` set) enters the result register. Its source
block is released then, and so is the tile if it carries the same number. In normal operation both match, and a
block of the next superblock that is offered before then waits, so no ``sb_drop`` is raised. A framing error can
clear the tile while the last block is being warped, and a retransmission may hold another number by the time the
result comes. The superblock ends all the same, and a stale tile is discarded at the next comparison. If the last
block never arrives, the first block of the next superblock discards the tile and source once the engine is empty,
and ``sb_drop`` is set.

Candidate loop
~~~~~~~~~~~~~~

A candidate whose model is not valid (``cand_model_ok`` low) is not warped. It is taken without waiting for the
lanes and answered with ``0xFFFF`` when it reaches the head of the candidate order. A valid candidate is taken when
the position pipeline is free, which is the case from the cycle after the previous candidate's last job has been
launched.

The position of sub-block ``j`` is ``dstX = p2 srcX + p3 srcY + p0`` (and ``dstY`` alike), computed from two
18 x 8-bit products for sub-block 0 and steps of ``8 p2``, ``8 p3``, ``8 p4`` and ``8 p5``. The sums are 28 bits
signed, and ``ix4`` and ``iy4`` are bits 25:16 (the parameter clamps keep them within -108 to 242). Sub-block ``j`` runs on
lane ``j mod LANES`` in round ``j / LANES``. A job is launched when all of these hold:

* the tile holds every row that the sub-block reads, ``Clip3(0, 127, iy4 - 7)`` to ``Clip3(0, 127, iy4 + 7)``
* the lane's previous job was launched at least 120 cycles before
* the cycle counter modulo 8 equals ``l * 8 / LANES`` for lane ``l``, so that the lanes' span reads never fall in one
  cycle (when no lane is reading or filtering, the counter restarts at the launching lane)

``job_start`` follows the launch by four cycles, and the span of row ``k`` arrives in cycle ``job_start + 1 + 8k``.
The table gives one candidate inside a block at ``LANES`` = 2, as measured in simulation with all units.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - 0
     - candidate taken (``cand_valid`` and ``cand_ready``)
   * - 1
     - products ``p2 srcX``, ``p3 srcY``, ``p4 srcX``, ``p5 srcY`` registered
   * - 2
     - sub-block 0 position summed
   * - 3
     - four positions registered, sub-block 0 launched on lane 0
   * - 5
     - first span request registered
   * - 7
     - ``job_start`` on lane 0, sub-block 1 launched on lane 1
   * - 8
     - span of row 0 on lane 0, then every eighth cycle
   * - 11
     - ``job_start`` on lane 1
   * - 123, 127
     - sub-blocks 2 and 3 launched, 120 cycles after 0 and 1
   * - 131
     - last ``job_start`` of the candidate (lane 1)
   * - 259
     - last ``pred_valid`` (lane 1, row 7), 128 cycles after its ``job_start``
   * - 267
     - ``cost_valid``
   * - 288
     - next candidate of the block taken (the front end's 21 cycles from cost to candidate)

The engine's part is 267 cycles from taking a candidate to its cost. The front end keeps one candidate in flight.
``cand_busy`` is set when a candidate is loaded and cleared by ``cost_valid``, and the first candidate of the next
block, once solved, waits in the hold register until then. Candidates therefore never overlap in the engine,
whether they belong to one block or to two. In an isolated single-candidate block, ``res_valid`` rises on the 291st
core edge after the edge that takes the last sample beat, so the result can be taken on the 292nd (bench run
``+test=worst``). ``lwe_cost`` reads the source word of a predicted row when ``pred_valid`` arrives, so the engine
needs no statement of the lane latency.

Throughput
~~~~~~~~~~

The figures below hold for superblocks of 16 blocks. They count every cycle from the first stream beat after the
coefficient load to the last result, with the tile and source loads and the invalid candidates included. They come
from Verilator runs of the whole top with the ``workload`` and ``worst`` vectors of ``tests/cases``, three
superblocks each, and every result matched the reference model. A tile takes 1,025 beats to load, so a superblock
with few candidates is bound by that load and not by the candidate loop.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - workload (250 candidates)
     - worst (48 single-sample blocks)
     - requirement
   * - 1
     - 516.7 cycles a candidate
     - 528.3
     - 560
   * - 2
     - 284.5
     - 292.3
     - 320
   * - 4
     - 169.2
     - 178.3
     - 200

Span read
~~~~~~~~~

A tile word ``w`` (pixels ``8w`` to ``8w + 7``) of row ``y`` lies in bank ``w mod 8`` at address ``{y, w[3]}``. A
span of 15 pixels from ``x0 = ix4 - 7`` touches at most three consecutive words once the columns are clamped, so a
read uses three banks. The read takes four cycles from the loop control's request register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - R
     - The request register holds the lane, the clamped row and ``x0``. The tile computes the window's first word
       ``w0 = min(Clip3(0, 127, x0) >> 3, 13)``, the three banks and their addresses, and for each pixel ``m`` the byte
       ``Clip3(0, 127, x0 + m) - 8 w0`` (0 to 23)
   * - R+1
     - bank inputs registered, and the selects decoded to one-hot (one bank of eight for each window word, and for
       each pixel one word of three and one byte of eight)
   * - R+2
     - bank read data, the three-word rotation and the pixel select (AND-OR, no decoding)
   * - R+3
     - span register, ``span_valid`` on the requesting lane (``job_start + 1 + 8k``)

The cycle R+2 path starts at the macro. With 943 ps, 30 ps of uncertainty, the 47 ps margin and a macro clock to
output of 240 ps (218 ps typical with the 10% derate), 626 ps remain for the select logic, the wires from the banks
and the setup. Synthesis of ``lwe_ref_tile`` alone with 130 ps of setup uncertainty (so 53 ps beyond the margin for
wires) met this path with 2 ps to spare, through six cells after the macro. In the routed block of run r02, with
the wire from the far bank, the worst path out of a macro has 132.7 ps of setup slack at SS against the 47 ps that
the margin asks for, by the project's macro margin check.

Tile intake
~~~~~~~~~~~

Beats enter a two-entry buffer behind the registered ``ref_ready``. The header sets the tile's number. Pixel beat
``k`` writes words ``2 (k mod 8)`` and ``2 (k mod 8) + 1`` of row ``k / 8`` into banks ``2 (k mod 4)`` and
``2 (k mod 4) + 1`` at address ``{k / 8, bit 2 of k}``. A span read wins the banks, so a beat whose banks are read in
the same cycle waits in the buffer, and ``ref_ready`` falls when the buffer is full. The row count rises after the
eighth beat of each row.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - action
   * - complete tile (``ref_last`` on pixel beat 1023)
     - the tile is held and ``ref_ready`` stays low until it is released
   * - ``ref_last`` early, or on the header
     - tile cleared, ``framing_error`` pulse, next beat read as a header
   * - no ``ref_last`` on pixel beat 1023
     - tile cleared, ``framing_error`` pulse, beats dropped up to and including the next ``ref_last``
   * - release during the load
     - tile cleared, rest of the packet dropped without a flag
   * - ``framing_resync`` after a core reset
     - beats dropped up to and including the next ``ref_last``

``ref_ready`` also stays low after a packet end until that beat has been processed, so a beat of the next tile is
never taken while the current one is held. A tile intake that is only waiting for the first ``ref_last`` after a
reset (``skip_after_resync``) counts as idle for a BIST request once its buffer is empty, so a beat taken on the edge
that closes ``ref_ready`` makes the request refused.

Source intake
~~~~~~~~~~~~~

Each source packet goes to a free buffer (buffer 0 first when both are free). Buffer ``b`` is macros ``2b`` and
``2b + 1``, and pixel beat ``k`` writes its low word to macro ``2b`` and its high word to macro ``2b + 1`` at address
``k``. A buffer holds its superblock number, and the buffer completed first is the oldest. The framing rules are
those of the tile. ``src_ready`` stays high while a packet is open or a buffer is free, so the next superblock's
source loads while the current one is read.

For row ``r`` of sub-block ``j`` of block ``(bx, by)``, ``lwe_cost`` reads macro ``2b + (j mod 2)`` at address
``{by, j / 2, r, bx}``. The predicted row is held for one cycle, and the source word arrives three cycles later. The
eight absolute differences and the row sum are registered in the next two cycles, and the 32nd row closes the
candidate's sum (at most 65,280). ``cost_valid`` follows the last ``pred_valid`` by eight cycles. Rows of two lanes
that arrive together are served lowest lane first, which the launch phases normally make unnecessary.

Result register
~~~~~~~~~~~~~~~

``res_data`` and ``res_valid`` are registers in ``lwe_cost``. A result is taken from ``blk_result`` when
``blk_valid`` is high and the register is empty (``blk_ready = !res_valid``), and it is held until ``res_ready``
takes it. At most one finished result waits in the register, and the front end holds the next one. ``result_sent``
pulses in the cycle after each transfer on the result port and counts in ``RESULTS``. It is registered, so that
``res_ready`` drives only the valid register.

Limits
~~~~~~

These points were seen and not changed:

* A tile found to have the wrong length after warps have started on its first rows is not undone. The interface
  specification, section "Packets of the wrong length", gives what follows.
* After every core reset, the power-on reset included, each north stream drops its first packet, as the interface
  specification requires. When you drive the block from a testbench, send one short packet on each stream first.

Registers, resets and memory BIST
---------------------------------

The register file is split between the two clock domains. ``lwe_axi_regs`` runs the AXI4-Lite slave and holds
``THRESH`` in the AXI domain, and every other register sits in the core domain next to the logic it controls. An
access to ``THRESH`` is answered in the AXI domain. Every other access is passed to the core domain and answered
from there, so you see one slave with one response order.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - register
     - domain
     - cleared by
   * - ``THRESH``
     - AXI
     - AXI reset (bits 7:0 to 16, ``MAX_CANDIDATES`` to 9)
   * - ``COEF_INDEX``, ``STATUS`` flags, ``RESULTS``
     - core
     - core reset
   * - ``STATUS.coef_ready``
     - core
     - core reset and the start of a BIST run
   * - ``ID``, ``CONFIG``
     - none
     - constants
   * - ``BIST_FAIL``, ``BIST_CYCLES``, ``bist_done``, ``bist_fail``
     - core (``lwe_mbist`` and the collars)
     - core reset, and the start of the next run

Core accesses
~~~~~~~~~~~~~

The slave takes one access at a time. It raises ``s_axi_awready`` and ``s_axi_wready`` (or ``s_axi_arready``) for
one AXI cycle only when it is idle and both ``axi_open`` and ``core_open`` are high, and it takes the next access only
after the response has been accepted. On the edge that takes a core access, the AXI side loads the address, the write
data, the write flag and the strobe check into registers and inverts its request toggle. These registers stay
unchanged until the next access.

The core side compares the request toggle with its own acknowledge toggle on every core edge. A difference means
that a request is waiting, and the core serves it on the first core edge after the AXI edge that raised it. On that
edge it performs the write or selects the read value, loads the answer (read data and error flag) into core
registers and copies the request toggle into the acknowledge toggle. The AXI side sees the two toggles equal on its
next edge and raises ``s_axi_bvalid`` or ``s_axi_rvalid`` with the answer. A core write is therefore answered one AXI
cycle after it is taken. Both crossings are ordinary synchronous paths of one core period, because the core always
serves on the core edge between two AXI edges.

Two accesses on consecutive AXI edges cannot merge, because each one inverts the toggle once and waits for its own
acknowledgement. A strobe or a level would have been lost between AXI edges or seen twice by the core.

The acknowledge toggle follows the request toggle on every core edge, also when nothing is served. The core serves a
request only while ``axi_open`` is high and ``core_rst`` is low. At any other time the toggles are simply made equal,
so a request raised before a reset is not served after it.

The core side resolves requests that meet on one resource as follows:

* A sticky flag whose event arrives in the same cycle as a ``CTRL.clear_flags`` write stays set.
* A ``COEF_HI`` commit that is served in the cycle in which a BIST run starts is reported with OKAY, but the run
  clears ``STATUS.coef_ready`` and overwrites the copies. You must load the coefficients again after every run.
* ``COEF_INDEX`` steps one cycle after each ``COEF_HI`` commit, because the coefficient store writes at the old index.
  After phase 192 it reads 193, and a ``COEF_HI`` write while ``COEF_INDEX`` is above 192 is refused.
* A write with ``s_axi_wstrb`` other than ``4'hF`` returns SLVERR and sets no flag. Bits 31:8 of a ``COEF_INDEX``
  write are ignored, and only bits 7:0 are compared with 192.
* A write to a read-only register (``ID``, ``CONFIG``, ``STATUS``, ``BIST_FAIL``, ``BIST_CYCLES``, ``RESULTS``) is
  ignored and returns OKAY. A read of ``CTRL``, ``COEF_LO`` or ``COEF_HI`` returns 0 with OKAY.

Resets
~~~~~~

Each reset pin enters ``lwe_reset_sync``, whose first two flops take it to the domain's clock in both directions.
The stages then run through plain registers. A pin that cleared the synchronizer flops asynchronously would reach
the data inputs of every register fed from them, which the sign-off crossings check refuses, because those registers
reset synchronously. ``lwe_axi_regs`` turns these stages into the open levels and
the unit resets of both domains, all of them registers.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - signal
     - next value
     - use
   * - ``core_open``
     - ``core_stage_n[0] & core_stage_n[4]``
     - north readies, and the AXI readies
   * - ``core_rst``
     - ``~core_stage_n[3]``
     - synchronous reset of every core unit
   * - ``axi_open``
     - ``axi_stage_n[0] & axi_stage_n[2]``
     - AXI readies, sample intake, and service of core requests
   * - AXI unit reset
     - ``~axi_stage_n[1]``
     - AXI slave state and ``THRESH``

The response valids are cleared from ``axi_stage_n[0]`` directly, so they fall on the third AXI edge after the
assertion, together with the readies.

The tables count edges of the domain's own clock. Edge 1 is the first edge after the pin falls, and edge R+1 is the
first edge after it rises again.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 14 86

   * - core edge
     - event
   * - 2
     - the synchronizer's output ``core_stage_n[0]`` falls
   * - 3
     - ``core_open`` and the north readies fall. The AXI readies are low from the next AXI edge on, which is core
       edge 4 or 5.
   * - 6
     - ``core_rst`` rises. Units act on it from edge 7. A core access that the AXI side took is served by edge 6.
   * - R+2
     - the synchronizer releases ``core_stage_n[0]``
   * - R+6
     - ``core_rst`` falls, and the units run normally from edge R+7
   * - R+7
     - ``core_open``, ``ref_ready`` and ``src_ready`` rise. The AXI readies can rise on the next AXI edge, and
       ``smp_ready`` once the coefficients are loaded.

.. list-table:: AXI reset
   :header-rows: 1
   :widths: 14 86

   * - AXI edge
     - event
   * - 2
     - the synchronizer's output ``axi_stage_n[0]`` falls
   * - 3
     - ``axi_open``, the readies and the response valids fall
   * - 4
     - the AXI unit reset rises, and ``THRESH`` is 16 after edge 5
   * - R+2
     - the synchronizer releases ``axi_stage_n[0]``
   * - R+4
     - the AXI unit reset falls
   * - R+5
     - ``axi_open`` rises, and the readies can rise on the following edge

The edges between ``core_open`` and ``core_rst`` are what lets an access that was already taken finish normally. A
ready is raised on an AXI edge only if ``core_open`` was high just before that edge. In the worst case ``core_open``
falls just after an AXI edge, on core edge 3. The access is taken on the next AXI edge (core edge 5) and served on
core edge 6, where ``core_rst`` was still low before the edge. Its response comes from
the AXI domain one core cycle later, whatever the core does.

``rst_core_n`` must be held low for at least 8 core cycles and ``rst_axi_n`` for at least 4 AXI cycles. At these
lengths ``core_rst`` is high for at least 10 core edges and the AXI unit reset for at least 6 AXI edges, and each
domain sees the other's open level low on at least one of its own edges. That is enough to clear every register of
``lwe_axi_regs``, ``lwe_mbist`` and the collars, which take a single reset edge.

A reset of one domain alone leaves the other running. During a core reset, AXI accesses wait with the readies low,
and ``THRESH`` keeps its value. During an AXI reset, the core keeps its coefficients and status, and a core access
that the AXI side took just before the assertion is either served once or dropped. Its response
is lost with the rest of the AXI state. The two resets can be asserted and released in any order and overlap in any
way. Each domain then follows its own table.

Memory BIST
~~~~~~~~~~~

A run is requested by a ``CTRL.bist_start`` write (the one-cycle ``bist_request`` from ``lwe_axi_regs``) or by a
rising edge of ``bist_start`` after ``u_bist_sync``. A pin that is already high when a core reset ends does not start
a run. ``lwe_mbist`` raises ``hold`` on the next edge, which closes the north readies. After two cycles it samples
``all_idle``. If the estimator and the loads are idle, the run starts on that edge. Otherwise ``refused`` is pulsed,
``hold`` falls, and ``bist_done`` and ``bist_fail`` keep the result of the previous run. A second request during the
two hold cycles joins the first. A ``CTRL.bist_start`` write reaches ``lwe_mbist`` on the core edge after the one that
serves it, and a request from the start edge up to and including the edge on which ``bist_done`` rises is refused.

The run applies March C- to all macros in parallel through the broadcast, one operation per core cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 16

   * - element
     - order
     - operations
     - cycles
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - up
     - r0
     - 256

The data are all-zero and all-one words, and ``bist_data`` gives the value of every bit. Every read has
``bist_check`` set.

An operation that ``lwe_mbist`` issues on edge t is registered by the collar on edge t+1 and reaches the macro in
the cycle after that. The read word appears after edge t+2, and the collar compares all 64 bits with the expected
value on edge t+3, setting its sticky ``bist_fail``. On the start edge ``lwe_mbist`` raises ``bist_sel`` with
``bist_ce`` low, pulses ``bist_clear`` and ``coef_clear``, and clears ``bist_done``, ``bist_fail`` and the cycle
count. The operations follow on the next 2,560 edges. The enable falls on the edge after the last operation and the
select one edge later, so the collars switch their multiplexers only while their registered enable is low. A core
reset during a run drops the enable first and the select one edge later for the same reason. The macros then hold
March data, which the reset discards with the tile, sources and coefficients.

.. list-table:: Run length in core edges after the start edge
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - 1 to 2,560
     - March C- operations
   * - 2,561
     - ``bist_ce`` falls
   * - 2,562
     - ``bist_sel`` falls
   * - 2,563
     - the collars compare the last read
   * - 2,564
     - ``bist_done`` rises, ``bist_fail`` is loaded from the OR of the collars, ``flush`` is pulsed and ``hold`` falls

``BIST_CYCLES`` reads 2,564, the edges from the start edge to the edge that raises ``bist_done``. From a
``CTRL.bist_start`` write, the write is served one core edge after the AXI edge that took it, ``hold`` rises one edge
later and the run starts two edges after that, so ``bist_done`` rises 2,568 core edges after the write is taken.
That leaves 432 cycles against the specification's limit of 3,000. ``BIST_FAIL`` shows the collars' sticky bits
directly, in the macro numbering of the interface specification, and they do not change between runs.

Test mode at the macros
~~~~~~~~~~~~~~~~~~~~~~~

Full scan needs every macro out of the way while the chains shift and capture. In scan shift and capture the
macros' enables, addresses and data come from flops that are shifting, so without a bypass a macro would be read and
written at random, its read data would be unknown to a pattern generator, and every register fed from it could not
be controlled. The logic that drives the macro inputs would not be observed either.

Each ``lwe_sram_256x64`` therefore takes ``test_mode`` and does the following while it is high:

* The macro's chip enable is forced low after the BIST multiplexer, so no shift or capture cycle reads or writes a
  macro. Address, write enable and write data still reach the macro pins, where they do nothing.
* A 64-bit bypass register ``bypass_q`` captures on every core edge the word that the macro would have received,
  folded with its controls: bits 0 to 7 are the write data XOR the address, bit 8 the write data XOR the chip
  enable request (before it is forced low), bit 9 the write data XOR the write enable, and bits 10 to 63 the write
  data alone. Each macro input thus reaches exactly one scan flop, through at most one XOR. Bit 8 of a wrapper
  with the repeated-read hold also takes its match (see "Repeated reads and idle registers").
* ``rdata``, and the collar's BIST compare, take ``bypass_q`` in place of the macro's read data. The word that the
  units see one cycle after a request is then the bypass word of that request, as it would be the macro's.

Between writes, each unit keeps its last write data in front of its macros. The reference tile presents the last
pixel beat that it wrote to every bank, bits 63:0 to the even banks and bits 127:64 to the odd banks. The source
buffers present the last beat taken from the source stream (a header included), and the coefficient store the last
word committed. The bypass word of a read is therefore the macro's share of that word with the read's address XORed
into bits 0 to 7 and bit 8 inverted, and the testbench relies on this to check results in test mode.

``bypass_q`` is clocked through a clock gate of its own, enabled by ``test_mode`` (and, like every gate, during
reset), so it is idle in functional use and in BIST. Its test enable is tied low, because the interface
specification requires ``test_mode`` to be high in every shift cycle, which keeps the gate open. The register joins
the scan chains like every other flop. It has no reset, and its value is ignored while ``test_mode`` is low,
because ``rdata`` then comes from the macro.

``test_mode`` changes only while the scan clock is stopped. To leave test mode, both resets are held for their
minimum lengths with ``test_mode`` high and ``scan_en`` low, ``test_mode`` is lowered, and the resets are released.
The macros stay idle until then, and the reset clears whatever state the last pattern left.

``bist_start`` and ``CTRL.bist_start`` are not ignored in test mode. A request reaches ``lwe_mbist`` like any other
input, and the BIST state is loaded by scan in any case, so gating it would only hide the request logic from the
capture cycle. A run started in test mode cannot touch a macro, since the chip enables are forced low, and the
collars compare the bypass words. Bit 8 of a read's bypass word is then the complement of the expected data, so
every collar fails and the run ends with ``BIST_FAIL`` all ones and ``bist_fail`` high. Such a run has no meaning
for the macros and is not a test mode of the block.

In ``func`` and ``bist`` the case analysis holds ``test_mode`` at 0, so the read paths are timed from the macro
through the bypass multiplexer. ``shift`` holds it at 1, which times the bypass register into the units at the scan
clock. The layout flow frees ``test_mode`` as it frees ``scan_en``, so that the pin gets a buffer tree to its 1,000
or so loads and the bypass paths are repaired at the core clock, which is stricter than the scan clock.

The bypass costs 1,024 scan flops, 16 clock gates, the read multiplexers and ten XOR gates a wrapper. Synthesis of
run r03 gives 55,460 cells against 50,818 (9.1% more), and the chains grow from 1,417 to 1,546 flops. Utilization
at the floorplan rises from 53.0% to 54.8% inside the frozen outline. Synthesis merges the multiplexer into the
first gate of the bank select, and the reference read path (bank macro to span register) has 108.4 ps of setup
slack at SS after placement against 166.4 in run r02. The macro margin is checked after routing (see "Project
checks"). Should it fall short of 47 ps, the fallback is to feed the bypass words into the rotation AND-OR as extra
terms, with the registered one-hot select gated by ``test_mode`` a cycle earlier, which keeps the macro path at its
r02 depth.

Macro clock gates
~~~~~~~~~~~~~~~~~

A macro's Liberty view charges its clock energy on every rising edge at ``clk``, whether ``ce_in`` is high or not.
With every macro clock pin on the core tree, the sign-off power report of release 1.0 puts 87.8 mW of the block's
99.4 mW at TT in the sixteen macros, although the sustained workload reads a reference bank in about 8% of cycles
and a source macro in 2% to 4%. Each macro clock is therefore gated, so that the macro sees a rising edge in exactly
the cycles in which it is accessed.

Each ``lwe_sram_256x64`` holds one ``lwe_clock_gate`` (``u_macro_gate``) between its ``clk`` and the macro's
``clk``. Its enable is ``macro_ce``, the chip enable that the macro receives: the request after the BIST multiplexer
(``ce`` from the unit, or ``bist_ce_q`` with the collar selected), ANDed with ``test_mode`` inverted. The gate's
latch is transparent while the clock is low and closes on the rising edge, so the gated clock is free of glitches
and the macro sees an edge in the cycle in which ``ce_in`` is high at that edge and in no other. ``ce_in`` is still
driven by ``macro_ce`` as before, so the macro's own enable and the gate agree in every cycle. The accesses are the
functional reads and writes, the coefficient commits, and every March C- operation. The gate's ``rst`` input is
tied low, because the macro has no reset and its clock need not run during one. Its ``test_en`` is ``test_mode``,
so in scan test the macro clock runs on every edge, as it did before the gates, while ``macro_ce`` holds the macro
idle. Every macro pin then stays on a running, known clock in test, as a pattern generator expects of a clock gate,
and the test-mode behaviour of release 1.0 is kept. The macro clock bench checks it edge by edge.

.. list-table:: Macro clock by mode
   :header-rows: 1
   :widths: 18 82

   * - mode
     - macro clock
   * - ``func``
     - one rising edge in each cycle in which the unit requests the macro
   * - ``bist``
     - one rising edge for each March C- operation, which is every cycle of a run, and for any functional access
       outside the run
   * - ``shift``
     - one rising edge on every scan clock edge, because ``test_mode`` opens the gate. ``ce_in`` is low, so the
       macro is idle.
   * - scan capture
     - as in shift. The bypass word of each wrapper is captured as before, and the request that opens the gate in
       functional use reaches bit 8 of that word.
   * - core reset
     - stopped, unless the unit requests the macro. Every unit holds its requests low in reset.

The test-mode bypass holds unchanged. ``test_mode`` forces ``macro_ce`` low, so no macro is read or written, and
``bypass_q`` keeps its own gate, enabled by ``test_mode``. The enable logic of the macro gate is observed in
capture through bit 8 of the bypass word, which takes the request before the ``test_mode`` AND.

Every read pipeline takes a macro's read data in the cycle after the read and in no later cycle. This includes the
reference span register, the source words that ``lwe_cost`` reads, the coefficient tap registers and the collar's
BIST compare. The macro model of the testbench drives ``rd_out`` with the word read on an enabled edge and with
unknowns on an edge with ``ce_in`` low, so every bench of release 1.0 already ran with read data that was valid for
one cycle only. With the gate no edge reaches a macro that is not accessed, so ``rd_out`` holds the last word read
until the next access. No pipeline depends on that word after the first cycle, so the read timing is as before. In
test mode ``rdata`` comes from ``bypass_q`` in any case.

The enable reaches the gate's latch, which closes on the rising edge at the gate's ``CLK`` pin. That edge is
earlier than the edge at the macro's ``clk`` by the gate's own delay, so the enable has less time than ``ce_in`` has
to the macro. The request is registered in every unit (``bank_ce``, ``macro_ce`` of the source buffer, and the
lanes' ``coef_h_ce`` and ``coef_v_ce`` ORed with ``commit_valid``), and the path to the gate passes the collar's
multiplexer and the ``test_mode`` AND only. The enable path is a functional path into a macro and keeps the 47 ps
margin, which the ``macro_margin`` check times at every gate's enable pin. It is measured at the first placement,
and a short path would be fixed in the RTL by registering the request after the multiplexer, never by relaxing
the margin.

The gates cost 16 cells. The kit's smallest gate cannot drive a macro clock pin (25 fF) within the 40 ps slew that
the clock trees aim at, and a stronger gate would lengthen the enable's setup from about 52 ps to over 90 ps at SS.
The gate therefore stays the smallest cell, and the clock buffer that the tree builder puts behind every gate
drives the macro pin (see "Clock trees").

Sign-off adds the specification's figure for a macro accessed every cycle, 2.5 mW, to every macro instance
whatever its accesses, which is 40 mW for the sixteen macros. On top of it comes what the macro's Liberty view
charges, 2.85 mW a macro for a clock edge in every cycle and 0.13 mW of leakage. With every macro clocked, release
1.0 drew 99.4 mW at TT on the sustained workload, 87.8 mW of it in the macros. With the gates the view's part
follows the access rates, which the workload sets at about 78% and 42% for the horizontal and vertical
coefficient copies, 8% to 9% for each reference bank and 2% to 4% for each source macro, and run r04 draws
62.2 mW. The rest of the block draws about 11 mW, so even with every macro idle the figure would be 53.1 mW, and
the specification's goal of 50 mW stays open. The specification's own figure for an idle macro is 0.1 mW. The
changes of "Repeated reads and idle registers" take run r06 to 59.4 mW, with a floor of 51.9 mW for idle macros.

Only the macro gates take ``test_mode`` as their test enable. The register gates of the units take ``scan_en``
in the RTL, and the bypass gates are enabled by ``test_mode`` itself, so the layout flow connects no gate pin.
In scan test the enable logic after the ``test_mode`` AND, the gate's latch and its output cannot be observed.
These are untestable by scan, and March C- (a gate stuck closed) and the macro clock bench (a gate stuck open)
cover them. Note that ``macro_ce`` names the request register of ``lwe_src_buffer`` as well as the enable inside
each wrapper.

Repeated reads and idle registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the macro gates, the power report of run r04 (``power/instances.tsv`` of its sign-off run) still gives
11.2 mW to the macros' Liberty views on top of the fixed 40 mW: 7.4 mW in the four coefficient copies, 3.0 mW in the
eight reference banks and 0.9 mW in the four source macros, leakage included. Of the 12,386 registers, 3,099 take
more than 0.9 uW each, the figure of a register clocked in every cycle. Two further changes follow from these
figures. Neither changes a port, a result or a cycle count.

**Repeated reads.** A monitor bound to every wrapper in the workload run of the design bench, on the RTL of release
1.1 before this change, counted the functional reads that ask for the same address as the macro's previous access,
with no write or BIST access between:

.. list-table::
   :header-rows: 1

   * - macros
     - reads per macro
     - repeated reads
   * - coefficient copies, horizontal (``gen_copy[0]``, ``[2]``)
     - 59,040
     - 9,544 and 9,498 (16%)
   * - coefficient copies, vertical (``gen_copy[1]``, ``[3]``)
     - 31,488
     - 5,526 and 5,513 (18%)
   * - reference banks
     - 5,010 to 5,880
     - 1,232 to 1,887 (21% to 32%)
   * - source macros
     - 1,232 to 2,704
     - none

A gated macro that is not accessed keeps the word of its last access at ``rd_out``, so a repeated read need not
reach the macro. ``lwe_sram_256x64`` takes a parameter ``REPEAT_HOLD``, which is 1 in the reference banks and the
coefficient copies and 0 in the source buffer, where no read repeats. With it set, the wrapper holds two registers:

* ``held_addr[7:0]``, the address of the macro's last access. It is loaded on every access, through a clock gate
  of its own (``u_held_gate``) whose enable is ``macro_ce``, so it is clocked only when the macro is.
* ``held_valid``, on the wrapper's clock. It is cleared by ``rst`` and in every cycle with ``test_mode`` high. In a
  cycle with ``macro_ce`` high it takes ``~macro_we & ~sel_q``, so it is set by a functional read and cleared by a
  write, a BIST read or a BIST write. Otherwise it holds.

A request with ``ce`` high, ``we`` low and the collar not selected, whose ``addr`` equals ``held_addr`` while
``held_valid`` is high, is a repeated read (``repeat_read``). ``macro_ce`` is low in that cycle, so the macro sees
neither an edge nor ``ce_in``, and the requester takes ``rdata`` in the next cycle as for any read. That word is the
one the requested address holds, because the macro changes its contents and its output only on its own edges, and
while ``held_valid`` is high the macro's last edge was a functional read of ``held_addr``. BIST reads are never
skipped, so March C- still reads every word. After a run ``held_valid`` is low, since the run's last access was a
BIST access. In scan test ``test_mode`` blocks ``macro_ce``, so the match would be lost to capture, and a fault in
the compare would return stale words that neither scan nor March C- finds. Bit 8 of the bypass word therefore takes
``repeat_read`` as well as the request (``wdata[8] ^ ce_request ^ repeat_read``). In capture ``held_valid`` and
``held_addr`` are scan flops, so the match is both set and observed by the chains. Only the next-state logic of
``held_valid`` stays untested by scan, because ``test_mode`` clears it, as the gate's enable logic does. The compare of
``addr`` with ``held_addr`` lengthens the path into the macro's ``ce_in`` and into the enable of ``u_macro_gate``;
run r04 had 192.5 ps and 156.4 ps of margin on them, against the 47 ps that the ``macro_margin`` check asks, and
run r06 keeps 170.3 ps and 100.0 ps with the compare.

``rst`` clears ``held_valid`` ahead of any access, so a request that is still registered in the first cycle of a
core reset cannot leave a stale match behind.

**Idle registers.** These banks are loaded on a condition but were clocked in every cycle. Each is moved behind a
``lwe_clock_gate`` whose enable is that condition, so the multiplexer that held the old value goes too:

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - bank
     - bits
     - gate enable
     - test enable
   * - ``lwe_loop_ctrl``: ``destination_x``, ``destination_y``
     - 56
     - ``stage_a_valid``
     - ``test_en`` (``scan_en``)
   * - ``lwe_loop_ctrl``: ``issue_ix4``, ``issue_sx4``, ``issue_iy4``, ``issue_sy4``, ``issue_shear``,
       ``issue_position``, ``issue_buffer``
     - 277
     - ``stage_b_valid``
     - ``test_en`` (``scan_en``)
   * - ``lwe_cost``: ``predicted[1]``, ``predicted[2]``, ``difference``
     - 192
     - any bit of ``stage_valid``
     - ``test_en`` (``scan_en``)
   * - ``lwe_src_buffer``: ``read_data``
     - 64
     - ``output_load``
     - ``test_en`` (``scan_en``)
   * - ``lwe_coef_store``: ``staged_low``
     - 32
     - ``coef_lo_we``
     - ``test_en`` (``scan_en``)
   * - ``lwe_coef_store``: ``commit_index``, ``commit_word``
     - 72
     - ``coef_hi_we``
     - ``test_en`` (``scan_en``)
   * - ``lwe_sram_256x64``, 16 places: the collar's input registers, ``compare_pending`` and ``expected``
     - 15 each
     - ``bist_sel``, ``sel_q`` or ``compare_pending``
     - ``test_mode``

Every enable is a register output, except ``bist_sel`` at the collar, which is the BIST engine's register after
the broadcast wire. ``lwe_cost`` keeps ``predicted[0]`` clocked, because its load comes from the serve arbiter in
the same cycle. Between rows the gated ``predicted`` and ``difference`` hold their last values where they used to
shift values that no stage marks valid, and every reader of them is qualified by the stage's valid bit. Every
other bank loads exactly as before. None of these banks has a reset, so the six unit gates have their ``rst``
input tied low and stay shut in a core reset, as the old enables did. The collar's gate opens in reset, so
``sel_q`` is cleared as before.
A gate whose registers lost their load condition must take ``scan_en`` as its test enable, because ``test_mode``
would open it in every cycle of a test-mode run, where the block still works on the bypass words. ``lwe_coef_store``
therefore gains a ``test_en`` port, tied to ``scan_en`` at the top like that of the other units. The wrapper has no
scan enable, and its collar registers and ``held_addr`` load in every cycle that their gate is open, so those gates
take ``test_mode`` as the macro gates do: in scan test those registers see every edge, as before.

Run r06 measured the result at TT on the sustained workload: the coefficient copies fell from 7.38 to 6.25 mW and
the reference banks from 2.96 to 2.50 mW, the sequential group from 5.22 to 4.24 mW and the clock network from 3.39
to 3.13 mW, and the block from 62.2 to 59.4 mW.

The two changes add 34 clock gates (12 ``u_held_gate``, 16 collar gates and six in the units), 12 ``held_addr``
banks (96 registers), 12 ``held_valid`` registers and 12 address compares, and remove the multiplexers of the 501
enable registers in the first, second, fourth, fifth and sixth rows.

Power goal
~~~~~~~~~~

Sign-off reports ``power_mw`` at TT on the sustained workload. It adds 2.5 mW to each of the 16 macros whatever
their accesses, the requirements' SRAM figure for a macro accessed every cycle, which is meant for the IR analysis.
That charge is 40 mW of every ``power_mw`` figure, and no design can change it. The IR drop is still judged with
the charge, and ``power_mw`` is still recorded.

Release 1.1 first set its goal at 50 mW on ``power_mw``, about half of release 1.0. That goal could not be met:
with every macro idle the release layout would still draw 51.9 mW (run r06). The goal was restated on the part
that the design controls, ``power_less_fixed_macro_mw`` = ``power_mw`` - 16 x 2.5 mW, and bounded at 29.7 mW,
half of release 1.0's 59.4 mW on the same basis. It was restated, not met at 50 mW.

.. list-table:: Power at TT on the sustained workload, mW (sign-off, estimate)
   :header-rows: 1

   * - group
     - release 1.0 (run r03)
     - release 1.1 (run r08)
   * - macros, fixed charge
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
   * - total, ``power_mw``, the power at which the IR drop is judged
     - 99.40
     - 59.42
   * - without the fixed charge, ``power_less_fixed_macro_mw`` (goal 29.7)
     - 59.40
     - 19.42

Leakage, 2.09 mW in both runs, is inside the groups. The macros' Liberty view is typical-only, so the macro
figures are estimates. ``doc/integration.rst`` turns the macros' accesses into a figure to plan with.

Constraints and synthesis
-------------------------

The block is timed in three modes, and each mode has an SDC of its own in
``constraints/`` (``func.sdc``, ``bist.sdc`` and ``shift.sdc``). A mode file
creates the clocks, sets the case analysis and sources the shared files, which
are arranged by clock (``clocks_core_axi.sdc``, ``clock_scan.sdc``) and by
interface (``north_south.sdc``, ``axi.sdc``, ``scan.sdc``,
``asynchronous.sdc``), together with ``port_loads.sdc`` and ``derates.sdc``.
Times are in ps and loads in fF, the units of the ASAP7 libraries. Synthesis
and the layout flow read ``func.sdc``.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``
     - ``scan_en``
     - paths timed
   * - ``func``
     - ``core_clk``, ``axi_clk``
     - 0
     - 0
     - every functional path, the BIST engine and the collar select included
   * - ``bist``
     - ``core_clk``, ``axi_clk``
     - 0
     - 0
     - the same constraints as ``func``, for the March C- paths through the collars
   * - ``shift``
     - ``scan_clk`` on ``clk_core`` and ``clk_axi``
     - 1
     - 1
     - the scan chains, with the lockup latches between the two clock trees

The collar select is left free in ``func``, so the BIST paths are timed there
as well as in ``bist``. The ``bist`` mode reads the ``func`` constraints, and it
stands as a mode of its own because the specification's limits name it.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - ``core_clk``
     - ``clk_core``
     - 943
     - 30
     - 8
   * - ``axi_clk``
     - ``clk_axi``
     - 1886
     - 30
     - 8
   * - between ``core_clk`` and ``axi_clk``
     -
     -
     - 50
     - 28
   * - ``scan_clk``
     - ``clk_core``, ``clk_axi``
     - 10000
     - 30
     - 8

The AXI period is written as exactly twice the core period. A period rounded
on its own (1887 ps) makes the timer search a long common period and report
false setup windows between the two clocks. The two clocks rise together at 0
and are timed as one synchronous pair, so there is no exception between them,
and the sign-off configuration lists them as related clocks. The 20 ps added to
the uncertainty between them (30 + 20 for setup, 8 + 20 for hold) covers the
skew of the divider outside the block at the two clock ports.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - input (ps)
     - output (ps)
     - load (fF)
   * - ``smp_*``, ``ref_*``, ``src_*``, ``res_*``
     - ``func``, ``bist``
     - ``core_clk``
     - 380
     - 420
     - 4
   * - ``s_axi_*``
     - ``func``, ``bist``
     - ``axi_clk``
     - 940
     - 940
     - 6
   * - ``scan_in*``, ``scan_out*``
     - ``shift``
     - ``scan_clk``
     - 4000
     - 4000
     - 10
   * - ``smp_*``, ``ref_*``, ``src_*``, ``res_*``
     - ``shift``
     - ``scan_clk``
     - 380
     - 420
     - 4
   * - ``s_axi_*``
     - ``shift``
     - ``scan_clk``
     - 940
     - 940
     - 6
   * - ``scan_in*``, ``scan_out*``
     - ``func``, ``bist``
     - ``core_clk``
     - 380
     - 420
     - 10
   * - ``bist_done``, ``bist_fail``
     - all
     - none
     -
     -
     - 10

The minimum delay is 0 on every port, and every input, clocks included, is
driven by ``BUFx4_ASAP7_75t_R``. The readies are budgeted like the other north
and south ports. The first three rows are the specification's. The specification
budgets the functional ports only in ``func`` and ``bist`` and the scan pins only
in ``shift``, but every port must be bounded in every mode. The functional ports
therefore keep their budgets on ``scan_clk`` in ``shift``, and the scan pins are
timed as core-clock ports in ``func`` and ``bist``, where they still reach the
first and last flop of each chain. These rows, and the driver and load of the
clocks, resets and static test pins, are set in the project's sign-off
configuration and not in the locked limits.

Budgets count from the mean clock arrival at the registers. Each delay is set
with the clock and reference pin that the sign-off helper's ``at_mean_arrival``
returns (the clock alone before the clock tree is built). Because that search
times the design, the mode files set every load and derate before the first
budget. You must give each input exactly one ``-max`` and one ``-min`` input
delay, since a delay with a reference pin can't be replaced or unset later.

The AXI budgets leave 1886 - 940 - 940 - 30 = -24 ps for a path from an AXI
input to an AXI output, so every AXI output must come straight from a register.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - objects
     - reason
   * - ``set_case_analysis 0``
     - ``func``, ``bist``
     - ``test_mode``
     - the macros are used and read, and the bypass registers are idle
   * - ``set_case_analysis 0``
     - ``func``, ``bist``
     - ``scan_en``
     - holds the scan flops on their functional inputs
   * - ``set_case_analysis 1``
     - ``shift``
     - ``test_mode``
     - the macros are idle and the bypass registers feed the read data
   * - ``set_case_analysis 1``
     - ``shift``
     - ``scan_en``
     - shifts every chain
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold``
     - all
     - from ``rst_core_n``, ``rst_axi_n``, ``bist_start``
     - asynchronous inputs that enter through their own synchronizers. The wire
       is bounded to one core period, and hold has no meaning for them.
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold``
     - all
     - to ``bist_done``, ``bist_fail``
     - static once the test ends, and read by no clock outside the block

The bound of 943 ps is the specification's maximum delay of 0.943 ns. There are
no other exceptions: no false path between the two clocks or on the scan pins,
and no multicycle path. ``test_mode`` is held by case analysis in every mode and
changes only while the clocks are stopped, so it needs no bound of its own.

Derates
~~~~~~~

Every cell and net delay is derated by 5% early and late (0.95 and 1.05). The
``fakeram_256x64`` instances get 10% on their cell delays (0.90 and 1.10) and a
late derate of 1.10 on their timing checks, because their Liberty view is
typical only. No early derate is set on the macros' checks, because it would
lower their hold requirement. Every figure on a path into or out of a macro is
therefore an estimate. Measure the 47 ps margin on functional macro paths with
the same derates.

Synthesis adds 5% to the late cell derate (1.10 in place of 1.05) as room for
what placement and repair lose. The macros keep their own 10%.

Synthesis
~~~~~~~~~

Synthesis reads the SS libraries in RVT and LVT and the macro's Liberty last.
SLVT is not read, so the SLVT share is 0% against the limit of 35%. Every flop
is a ``DFFHQNx1`` to ``DFFHQNx3``, each of which has a scan twin, and the
``bist_start`` synchronizer stays out of the chains. ``DFFHQx4``, falling-edge flops, scan flops,
latches and the cells that the platform bars are not used. The clock gates
instantiated through ``lwe_clock_gate`` are kept, and no others are inferred.
Every register keeps its RTL name and stored polarity, so that the sign-off
checks and the scan swap can find it. The netlist
``build/synth/plaice_lwe.v`` is flat, with the module path in every instance
name (``u_ref_tile.gen_bank[3].u_sram.u_macro``), and
``build/synth/cells_by_module.rpt`` holds the counts below.

.. list-table:: Cells by module, 50,818 in all (frozen RTL)
   :header-rows: 1

   * - module
     - places
     - cells
     - registers
   * - ``lwe_warp_lane``
     - 2
     - 18,453
     - 4,032
   * - ``lwe_sample_select``
     - 1
     - 9,217
     - 3,098
   * - ``lwe_ls_solver``
     - 1
     - 7,064
     - 714
   * - ``lwe_ref_tile``
     - 1
     - 5,077
     - 894
   * - ``lwe_loop_ctrl``
     - 1
     - 3,471
     - 924
   * - ``lwe_sram_256x64`` (16 macros included)
     - 16
     - 2,613
     - 256
   * - ``lwe_cost``
     - 1
     - 1,671
     - 779
   * - ``plaice_lwe``
     - 1
     - 1,028
     - 1
   * - ``lwe_src_buffer``
     - 1
     - 799
     - 273
   * - ``lwe_axi_regs``
     - 1
     - 732
     - 199
   * - ``lwe_coef_store``
     - 1
     - 316
     - 105
   * - ``lwe_mbist``
     - 1
     - 228
     - 54
   * - ``lwe_clock_gate``
     - 65
     - 129
     - 0
   * - ``lwe_reset_sync``, ``lwe_sync``
     - 3
     - 20
     - 12

The extra synthesis derate was judged on the RTL of the first full synthesis by
placement and repair, timed at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - late cell derate at synthesis
     - cells
     - cell area (um2)
     - worst setup slack after placement (ps)
     - TNS (ps)
   * - 1.05
     - 49,759
     - 18,473
     - 19
     - 0
   * - 1.10
     - 51,150
     - 18,607
     - 49
     - 0

Running and checking
~~~~~~~~~~~~~~~~~~~~

Every stage reruns only when the content of its inputs changes, and each writes its results under ``build/``.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make synth``
     - synthesizes the RTL into ``build/synth/plaice_lwe.v``
   * - ``make place``
     - runs the layout flow through placement, scan stitching and repair
   * - ``make constraint_check``
     - fails on an endpoint of the placed design that no constraint bounds, and on a constraint name that matches
       nothing
   * - ``make equiv``
     - proves the placed netlist equal to the RTL
   * - ``make early``
     - runs the sign-off command's early check on the placed DEF (``EARLY_INPUT=build/synth/plaice_lwe.v`` checks
       the synthesized netlist)
   * - ``make layout_check``
     - holds the floorplan and the placed layout to the rules of the layout check below
   * - ``make cts``, ``make route``, ``make final``, ``make handoff``
     - build the clock trees, route, write the GDS and the final views, and copy the hand-off views
   * - ``make bench``
     - runs the testbench checks of the sign-off command (``BENCH_CHECKS`` picks them)
   * - ``make signoff``
     - builds everything from a clean checkout, runs the whole sign-off and then the project checks
   * - ``make ci``
     - runs what CI runs

The equivalence job holds ``scan_en`` at 0, takes ``scan_out`` off both sides, lists both clocks and holds both
resets for 16 cycles. An x of the RTL may take any value there, and glitches on clocks and resets are not looked
for, which the sign-off crossing check covers instead.

The crossings check first failed on both resets in ``func`` and ``bist``, because the synchronizer flops cleared
asynchronously and their output fed the data inputs of ordinary registers. Each reset pin is now taken through a
plain two-flop synchronizer of its own domain for assertion and release alike, and the check passes.

Floorplan, grid and placement
-----------------------------

The block is a long strip with the sixteen macros in one row along its north edge and the logic in the band
below them and at both ends. ``make floorplan`` builds the outline, the macro row, the taps, the scan flops, the
pins and the power grid from the synthesized netlist, and ``make place`` places, stitches the scan chains and
repairs timing. Every stage writes a database and a DEF under ``build/flow/``. ``make layout_check`` holds the
result to the rules below.

Outline
~~~~~~~

``flow/floorplan.py`` sizes the core from the netlist. It adds the Liberty area of every standard cell, the area
that the scan swap will add (each ``DFFHQNx*`` becomes the larger ``SDFHx*``) and the LEF area of the macros, and
divides the sum by the starting utilization of 53%. The die, which is the core with a 0.54 um margin on each
side, is then cut at 5:1. The core height is a multiple of two rows (0.54 um) and the width lies on the 0.054 um
site grid.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells of the frozen netlist (Liberty)
     - 7,573
   * - scan swap of 11,339 flops
     - 827
   * - 16 macros of 16.72 x 42 um
     - 11,236
   * - sum
     - 19,635
   * - core at 53%, 431.46 x 85.86 um
     - 37,045
   * - die, 432.54 x 86.94 um
     - 37,605

The outline was recomputed from every netlist until RTL freeze. It is now frozen: ``frozen_core`` in
``flow/settings.tcl`` holds the core at 431.46 x 85.86 um, the size in the table, and the outline no longer follows
the netlist.

Macro row
~~~~~~~~~

The macros (16.72 x 42 um, pins on one long side on M4) stand in mirrored pairs, the west one in MY and the east
one in R0, so that the pin sides of each pair face a shared channel. Pairs stand back to back 1.0 um apart, which
the two 0.5 um halos fill. The row sits against the top of the core, with its bottom edge on the 0.048 um M4 track
grid so that the macro pins land on tracks. The free width is split 52 to 48 between the west and east ends, which
gives 60.8 um and 56.3 um on the frozen core.

``flow/floorplan.py`` finds the macros in an instance list that ``flow/export_instances.tcl`` writes from the
database, by the names below. It stops if a macro has no place in the row.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - instances
     - x on the 431.46 um core, from the die origin (um)
     - logic below
   * - none
     -
     - 0.5 to 61.3
     - sample selector and solver, under the ``smp_`` pins
   * - source
     - ``u_src_buffer/gen_bank[0..3].u_sram/u_macro``
     - 61.3 to 139.2
     - cost unit and result packing, over the ``res_`` pins
   * - lane 0 coefficients
     - ``u_coef_store/gen_copy[0..1].u_sram/u_macro``
     - 140.2 to 178.6
     - lane 0
   * - reference
     - ``u_ref_tile/gen_bank[0..7].u_sram/u_macro``
     - 179.6 to 336.3
     - lanes, span read, alignment and clamp
   * - lane 1 coefficients
     - ``u_coef_store/gen_copy[2..3].u_sram/u_macro``
     - 337.3 to 375.7
     - lane 1
   * - none
     -
     - 375.7 to 432.0
     - AXI slave, registers, BIST engine

Channels
~~~~~~~~

Each pin channel is 5.0 um wide (4.99 um after snapping to the site grid) and holds 4 um of rows once the halos are
taken off. These rows carry the collars and the hold buffers of the macro inputs, whose pins reach the logic on M4,
and a small cluster of spare cells at mid-height (see "Spare cells").
``tapcell`` cuts the rows around every macro with the 0.5 um halo and puts an end cap, which is a tap cell, at each
end of every row segment, so the short rows in the channels are tapped too. Taps stand 25 um apart in the long
rows. ``flow/floorplan.tcl`` adds a tap to any row segment that is still without one.

Pins
~~~~

North and south pins are on M5 and M7, and east pins on M4 and M6. North pins above a macro reach the logic on M5
and M7, which the macros leave free.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``smp_*``
     - north
     - west end, over the sample selector
   * - ``src_*``
     - north
     - over the source macros
   * - ``ref_*``
     - north
     - over the reference banks
   * - ``res_*``
     - south
     - under the source macros, over the cost unit
   * - ``clk_core``, ``rst_core_n``
     - east
     - beside ``clk_axi`` and ``rst_axi_n``
   * - ``s_axi_*``, ``clk_axi``, ``rst_axi_n``, ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``, ``bist_*``
     - east
     - whole edge

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps, and over each macro to join its M4 supply pins
     - 0.12
     - 5.4 (2.7 over macros)
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - top straps, M9 being the supply pins
     - 1.6
     - 21.6

The first M8 and M9 straps lie 5.4 um from the core origin (5.94 um from the die origin), so that the chip's grid can continue them at the same
pitch. Vias from M6 upwards are spread with a cut pitch of 0.078 um (M6 to M7) and 0.114 um (M7 to M8 and M8 to
M9), because the default arrays break the rule deck's via spacing there. M8 and M9 are given the extraction
rules' resistance by ``set_layer_rc``, since the kit's layer data leaves it at zero and the drop analysis stops on
that.

Scan chains
~~~~~~~~~~~

``flow/scan_swap.tcl`` replaces every ``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3`` of the same threshold voltage
after the floorplan, keeping the instance name. SE goes to ``scan_en`` and SI to the flop's own D until the chains
are stitched. The reset synchronizers are plain flops, since every reset behind them is synchronous, and they join
the chains. ``u_bist_sync`` is left out by name, so that no chain ends on a synchronizer's first stage.

After a first global placement, ``flow/scan_stitch.tcl`` orders the scan flops along 20 um columns that snake up
and down from west to east, the ``clk_core`` flops first and the ``clk_axi`` flops after them, and cuts the order
into eight chains whose lengths differ by at most one flop. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Note that ``SDFHx*`` has only QN, so every chain inverts at each flop. Where a chain passes from
one clock tree to the other, a ``DLLx1`` lockup latch clocked by the launching flop is inserted. A flop that
samples a port directly is never the last of a chain. Placement then runs again, timing-driven, with the chains in
place.

The flow reads the functional constraints with ``scan_en`` and ``test_mode`` left free, so that both get buffer
trees and the shift and bypass paths are repaired along with the functional ones.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Placement aims at a density of 0.62. After the second global placement every port gets a buffer
(``buffer_ports``).
Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only the rails
and the cell pins. Repairs run at the SS corner and never choose SLVT cells, because the specification caps them at
35% of the cells and synthesis places them. ``build/flow/reports/3_place.rpt`` gives the worst setup slack and
TNS with the scan flops, the clock gates, the derates and the uncertainty of the constraints, the reference read
path from the bank macros to the first register beyond the collars, the worst stage of the solver and the cell
count by threshold voltage. ``build/flow/placed.png`` shows the placed layout, with the spare clusters framed in red by ``flow/mark_spares.py``.

The frozen RTL gave the figures below after placement (run r02), with ideal clocks and wires estimated from the
placement. The macro figure is an estimate, because the macro's Liberty view is typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack at SS, ``func`` constraints
     - +34.8 ps
   * - total negative slack
     - 0
   * - reference read path, bank macro to the span register
     - +166.4 ps
   * - worst solver stage
     - +34.8 ps
   * - utilization at the floorplan, after repair
     - 53.0%, 54%
   * - SLVT cells
     - 0%
   * - scan chains
     - 8 of 1,417 or 1,418 flops, 1 lockup latch

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a functional fix can be made after the base layers are frozen, in the metal
layers alone. The size to plan for is a change of about four flip-flops and twenty gates inside any one unit, for
example a 4-bit register field in the AXI slave and a 4-bit compare in the loop controller. The spares stand in
46 clusters spread over the logic band and the ends, and in a smaller cluster at mid-height in each of the eight
macro pin channels. ``flow/spares.tcl`` inserts them after the first global placement, before the collars and hold
buffers get their final places, before the scan chains are stitched and before the clock trees are built.

Release 2.0 changes the mix of release 1.2 where metal revision 1 (release 1.3) found it short:

- The candidate limit joined the loop decision as one AND with a fanout of three. The mix had no AND gate, so the
  join took a ``NAND2x1``, an ``INVx1`` and a ``BUFx2`` in series, 90.5 ps at SS on the worst path of run r10
  (19.6, 15.3 and 55.6 ps), and setup slack fell from 34.9 to 4.8 ps. ``AND2x2`` and ``OR2x2`` make such a join in
  one stage and can drive three loads. ``AO21x1`` and ``OA21x2`` join a new term into an AND-OR or OR-AND condition
  in one stage as well.
- Each bit of the new field needed a write with hold and a reset in front of its flip-flop, and a read merge into
  ``s_axi_rdata``. These took 8 ``OAI22x1``, 3 ``NAND2x1``, 2 ``NOR2x1`` and 4 ``INVx1`` for four bits. A 2:1
  multiplexer makes the write and hold of a bit, or one bit of a read merge, in one cell. The kit has no MUX2 cell,
  so an ``AO22x1`` stands for it, with a spare inverter on its select.
- The field crossed about 330 um of the die through 16 repeaters of x1 and x2 drive, four for each bit. ``INVx3``
  and ``BUFx4`` drive a longer wire for each stage, so a crossing needs fewer of them.

To keep the area near 1% of the cell area, the band cluster holds one ``NAND2x1`` and one ``NOR2x1`` fewer, and one
``AOI22x1``, ``OAI22x1`` and ``XOR2x1`` each instead of two. Every spare is RVT for the lowest leakage.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 22 42

   * - cell
     - band
     - channel
     - inputs tied to
     - use in a change
   * - ``SDFHx1``
     - 2
     - 1
     - D low, SI and SE on the chain
     - a register bit. It is a scan flop, so that a used spare stays on its chain and testable.
   * - ``NAND2x1``
     - 2
     - 1
     - low
     - any decode or compare
   * - ``NOR2x1``
     - 2
     - 1
     - high
     - the same, and the reduction of a compare's differences
   * - ``AND2x2``
     - 1
     - 1
     - low
     - a join into an enable or a decision, in one stage
   * - ``OR2x2``
     - 1
     - 1
     - high
     - the same for an OR term
   * - ``AO21x1``
     - 1
     - 1
     - low
     - a term joined into an AND-OR condition
   * - ``OA21x2``
     - 1
     - 1
     - high
     - a term joined into an OR-AND condition
   * - ``AOI22x1``
     - 1
     -
     - low
     - the inverted form of two AND terms
   * - ``OAI22x1``
     - 1
     -
     - high
     - the inverted form of two OR terms
   * - ``AO22x1`` (kind ``mux2``)
     - 1
     - 1
     - low
     - a 2:1 multiplexer with an ``INVx1`` on its select
   * - ``XOR2x1``
     - 1
     -
     - high
     - one bit of an equality compare
   * - ``INVx1``
     - 2
     - 1
     - low
     - a polarity or a multiplexer select
   * - ``INVx3``
     - 1
     -
     - low
     - a repeater or a fanout of several loads
   * - ``BUFx2``
     - 1
     -
     - low
     - a short repeater or a hold delay
   * - ``BUFx4``
     - 1
     - 1
     - low
     - a repeater on a long wire, or a fanout of several loads
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     -
     - hold the spare inputs, and give a change its constants

``spare_cluster`` and ``spare_channel_cluster`` in ``flow/settings.tcl`` hold these lists. A band cluster has 21
cells and 2.464 um2, and a channel cluster 12 cells and 1.268 um2 (the kit's LEF sizes). The 54 clusters therefore
hold 1,062 cells, 100 of them flip-flops, and 123.5 um2, which is 1.19% of the 10,380 um2 of standard cells of
release 1.2 in run r09 (its 46 clusters had 874 cells and 112.0 um2). The ``spare_cells`` check holds the share to
at most 1.5%. Two band clusters give 4 flip-flops and 34 gates, so a change of the planned size takes the two
clusters nearest to the logic that it changes. The spare inputs of a band cluster put 24 pins on ``spare_NN_low``
and 15 on ``spare_NN_high``.

Clusters
^^^^^^^^

``spare_grid`` in ``flow/settings.tcl`` holds the centres of the band clusters as groups of columns and rows, in
core coordinates. They were set from the floorplan and from the placed units of run r06 (``runs/r06_units.png``),
and they are denser over the control logic than over the datapath.

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - logic there
     - clusters
     - placement area for each cluster (um2)
   * - 10, 30, 50
     - 10.8, 32.4, 54.0, 75.6
     - sample selector, west end
     - 12
     - 430
   * - 75, 110, 140
     - 10.8, 32.4
     - solver, source buffer, cost unit
     - 6
     - 630
   * - 158, 176, 194
     - 10.8, 32.4
     - loop controller
     - 6
     - 415
   * - 230, 265, 300
     - 10.8, 32.4
     - lanes and reference tile
     - 6
     - 800
   * - 335, 355
     - 10.8, 32.4
     - BIST engine, AXI slave, lane 1
     - 4
     - 410
   * - 388, 408, 425
     - 10.8, 32.4, 54.0, 75.6
     - AXI slave and lane 1, east end
     - 12
     - 410

A cluster is numbered from 00 in that order, group by group, column by column and row by row, and the channel
clusters follow from 46 to 53, west to east. Its cells are named ``spare_NN_KIND_K`` (for example
``spare_07_nand2_1``). The script places them in three rows around the centre, at the free sites nearest to it,
with placement status FIRM.

On the placed layout of run r06 the farthest standard cell of the logic band and the ends lies 28.3 um from the
nearest cluster centre (Manhattan distance), and 39.9 um from the second nearest. A ``NAND2x1`` adds about 6.5 ps
for each fF of load at SS (its Liberty table at a 20 ps input slew), and the kit's wire estimate is 0.173 fF and
32 ohm per um. The 28.3 um wire therefore costs about 34 ps at SS (32 ps of drive into 4.9 fF and 2 ps of wire
delay). This is an estimate from the wire model, not from an extracted change.

A change inside a unit takes the two clusters nearest to it. A new 4-bit register at a free AXI address needs more
than two clusters, because it also decodes the write and read addresses (about 20 gates) and merges its bits into the
read data. It takes up to four clusters of the east end and of the BIST and AXI column, which all lie within 40 um of
the register file. A change between units, such as a field in the AXI slave that the loop controller reads 180 um
away, is routed through the clusters between them, whose buffers and gates serve as repeaters no more than two
cluster gaps apart. An x1 gate reaches the kit's 320 ps slew limit at about 120 um of wire.

Channel clusters
^^^^^^^^^^^^^^^^

A pin channel lies between the two macros of each mirrored pair (row positions 1 and 2, 3 and 4, and so on up to
15 and 16). Its rows are 4 um wide and 42 um long, and the collars, the hold buffers of the macro inputs and the
macro clock gates fill them along the macros' whole pin side. Release 1.2 had no cluster there, so a change to a
collar or a macro clock gate took a spare up to 70 um away, at about 93 ps for each wire (DR-57).

``flow/spares.tcl`` finds each channel as the gap between two macros whose pin sides face, and puts a cluster of
``spare_channel_cluster`` at the middle of the gap and at the macros' mid-height. It stops unless it finds exactly
``macro_channels`` (8) channels. The cluster takes its sites before the collars and hold buffers get their final
places, so that they are placed around it. A cluster at the mouth of the channel would leave its north end 42 um
away, no nearer than the band (BR-4). At mid-height the farthest cell of a channel lies about half the channel
height and half its width from the centre, about 23 um, which costs about 28 ps at SS by the estimate above.
``spare_reach_channel`` bounds it at 25 um.

Clocks and scan
^^^^^^^^^^^^^^^

A spare flip-flop is ungated. Its clock pin is connected to the root of the clock of the logic around it, which
is the clock of most of the 16 nearest scan flops, and the tree builder then takes it as one more sink of that
tree. Clusters at the east end near the AXI side of the slave thereby get ``clk_axi`` flops (clusters 39 to 43 in
run r09), and the others get ``clk_core`` flops. The slave's register file and the BIST engine are in the core clock
domain, so the core clusters of the east end and of the BIST and AXI column serve a register field there. A change
that uses a spare flop moves only its D pin from the tie to the new logic and takes the new register's value from
QN, which keeps its clock and chain connections. A register that needs an enable gets it through a spare ``AO22x1``
multiplexer in front of D, since the flop has no gate of its own.

The spare flip-flops are scan flops of the same kind as the others, so ``flow/scan_stitch.tcl`` takes them into the
chains by their place, and the eight chains stay within one flop of each other.

Protection
^^^^^^^^^^

Every spare gate, every tie and both tie nets of each cluster are marked don't-touch in the database when they are
made. Repair, resizing, buffer removal and the post-route ECO then leave them as they are, and no buffer is put on
a tie net. Every spare cell is FIRM, so that detailed placement, the later legalizations and the filler insertion
do not move it. The spare flip-flops are not don't-touch, because stitching, the clock tree and the buffering of
``scan_en`` must reconnect their pins. The ``spare_cells`` check holds the final layout to this plan, the
flip-flops' cells and places included.

Metal revision
^^^^^^^^^^^^^^

Bits 7:0 of ``ID`` are the metal revision. Each bit is an instance of ``lwe_revision_bit``, which holds a
``TIEHIx1`` and a ``TIELOx1`` and connects its output to the one of the level that its parameter gives. The two
cells carry the keep attribute, so synthesis keeps both and does not fold their levels into the read multiplexer.
After the first global placement ``flow/spares.tcl`` fixes the tie that drives the readers where placement put it,
and the other tie on the next sites of the same row, so that a change of one metal connection moves the bit from
one level to the other. Both ties and their nets are don't-touch. Release 2.0 is metal revision 0, so every bit is
driven by its tie-low.

Metal revision 1 (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the first metal revision of release 1.2, and it added ``THRESH.MAX_CANDIDATES``. It was made on
release 1.2's routed database with spare cells and new wires alone. An RTL and bench patch was applied to copies of
the frozen sources, a script rewired the spares of a gate-level change list on the routed DEF, the changed nets were
routed with every other net held in place, and a sign-off configuration of its own held the base layers, the pins
and the outline frozen. That flow rebuilds release 1.2 from the RTL in the checkout, so it left the main line when
release 2.0 changed that RTL. It builds and is signed off from commit 1a67794 with the command that the README
gives, and the record of run r10 gives the change as made.

The change used 79 spares of 26 clusters (13 flip-flops and 66 gates) and the twin tie of ``ID`` bit 0. Its RTL
has the function of release 2.0, with one difference. The AXI slave also kept the number of removals that the field
allows (0 and 10 to 15 counted as 9), so that the crossing started at a register with no gate of that map in front
of it. Release 2.0 compares the field as written and has no map.

Layout check
~~~~~~~~~~~~

``flow/check_layout.py`` reads the floorplan DEF and the placed DEF with the kit's LEF and prints one line for each
check. It exits with 1 when a check fails or a file cannot be read.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - outline
     - die aspect within 5% of 5:1, long side east-west
   * - utilization
     - cells and macros over the core at the floorplan within 2 points of 53%, taps excluded
   * - macro row
     - 16 fixed macros, each top edge within 0.3 um of the core top, none overlapping
   * - macro pairs
     - west macro mirrored, pins facing a channel of 5.0 um within 0.5 um
   * - keep-outs
     - every macro has a 0.5 um halo, and no cell other than a tap lies in it
   * - pins
     - every signal pin on the edge of its prefix, ``clk_core`` and ``rst_core_n`` within 1 um of ``clk_axi`` and
       ``rst_axi_n`` along the east edge, signal pins on M7 or below, supply pins on M9
   * - routing layers
     - the flow's signal layers lie within M1 to M7
   * - scan chains
     - eight chains from ``scan_in[i]`` to ``scan_out[i]`` through buffers and lockup latches, lengths within 5%,
       every scan flop in exactly one chain

Clock trees and routing
-----------------------

``make cts`` builds the clock trees on the placed database, ``make route`` routes it, ``make eco`` repairs the
timing misses that the routed wires show, ``make final`` writes the final database, netlist, parasitics and GDS,
and ``make handoff`` writes the block's abstract and timing views.
Each stage saves a database and a DEF under ``build/flow/`` and reports the slack at SS and FF.

Clock trees
~~~~~~~~~~~

Both trees are built in one step from ``BUFx4`` to ``BUFx12f`` LVT buffers under a ``BUFx16f`` root, aiming at a
clock slew of 40 ps, well inside the 60 ps that sign-off allows. Clock wires are estimated on M5, whose resistance
is about a third of the platform's default clock estimate.

The sixteen macro clocks are built as one structure from the floorplan. Each macro's ``clk`` pin is at the top end
of its pin channel, next to the north edge, and the two macros of a pair face the same channel. Before global
placement, ``flow/place.tcl`` finds each macro's gate as the driver of its clock pin and fixes it in the channel
row under that pin, at the first free sites from the macro's edge. Before the tree is built,
``flow/cts.tcl`` builds a trunk to the gates: one buffer at the top of each of the eight channels drives the two
gates there, and a binary tree of buffers along the foot of the macro row joins the channel buffers in pairs, then
pairs of pairs, up to one trunk root. Every branch is placed at the midpoint of the two below it, so each path from
the root to a gate has the same length and the same number of buffers, since the channels stand 39.42 um apart. The
spread of the sixteen gated clocks comes from what the tree builder adds to the trunk (copies of trunk buffers that
share their loads, and the root buffers behind the gates, described below) and from the places that legalization
gives the buffers. Run r04 measured 299.9 to 309.5 ps at SS and 173.2 to 177.8 ps at FF (``make insertion``,
nominal delays), with the registers' mean at 297.7 and 177.1 ps, and run r06 300.2 to 310.0 ps and 174.7 to
181.0 ps, with the registers' mean at 304.3 and 182.9 ps, the same figures in run r07. Run r09, with the spare
flip-flops among the registers, measured 288.7 to 298.4 ps at SS and 165.9 to 175.4 ps at FF, with the registers'
mean at 298.4 and 178.8 ps. These nominal figures on the routed layout are the ones to quote. The clock tree
stage's own report gives the same figures on the same basis, without the derates, with wires estimated from the
placement. In run r09 it gave the macros 300.4 to 306.0 ps at SS against a register mean of 311.7 ps. Up to
release 1.1 that report printed the macros' derated late arrival beside the midpoint of the registers' derated
early and late arrivals, and so showed the macros about 20 ps after the registers. The trunk root hangs on
``clk_core`` like a register, and the tree builder balances it against the registers by the delay behind it. The
tree builder then adds a root buffer behind each gate, as it does behind every gate, which drives the macro pin
within the slew aim. That buffer is not in the balance, so the script raises the trunk root one level up the core
tree at a time while the macros' mean arrival at SS is later than the registers' by more than half a level
(10 ps). Macro paths lose some clock reconvergence credit, because the trunk shares only the top of the core tree
with the registers, and the ``macro_margin`` check times them with that loss.

Before this structure the macros hung on the nets above the leaves of the nearest registers, at different depths of
the tree, and run r03 found their arrivals between 187.8 and 297.3 ps at SS (``make insertion``, nominal delays).
The ``macro_margin`` check times every macro path with the arrivals of the built tree.

Every AXI-to-core path is timed as a synchronous crossing, so the two trees must arrive together. The AXI tree is
far smaller, and its root is delayed by ``BUFx4`` cells until its mean arrival at SS lies within half a buffer of
the core tree's. ``scan_clk`` uses the same trees in ``shift``, and the one chain that passes from one tree to the
other does so through a lockup latch.

The constraints are read again once the tree exists, because the port budgets follow the tree's mean arrival.
Setup is then repaired with a 5 ps margin and hold at both corners with a 15 ps margin.

Routing
~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M1 holds only the rails and the cell pins, and M8 and M9 only the
power grid. The global router gets every track (no layer adjustment), because at the platform's adjustment of 0.25
it overflowed along the north edge above the reference channels while the detailed router found room there. The
stage stops on any global overflow. Timing and design rules are repaired on the global routes, the rows are filled
with decap and filler cells, and the detailed router runs for at most 64 iterations. The kit states no antenna
rules, so an antenna violation stops the stage as a sign that the technology LEF changed.

Post-route ECO
~~~~~~~~~~~~~~

The ECO stage (``make eco``) extracts the routed database, reads the parasitics into the SS and FF corners one by
one, and checks setup and hold against the same margins as the earlier stages (5 ps of setup at SS, 15 ps of hold at
FF). It runs twice, first with the functional constraints (``5_eco_func``) and then with the ``shift`` constraints
(``5_eco_shift``), because in ``shift`` the AXI and north pins are budgeted against the scan clock's mean arrival
over both trees, which leaves the AXI registers' hold a few ps thinner than in ``func``. When nothing misses the
margins and no slew, capacitance or fanout limit is broken, the log and the round's report
(``build/flow/reports/5_eco_func.rpt`` or ``5_eco_shift.rpt``) say "nothing to repair" and the database is saved
unchanged. Otherwise the round repairs on the extracted wires and legalizes only the cells that the repair added,
resized or moved, with every other cell locked. It then fills the rows again and routes only the nets whose pins
changed or moved. The final stage starts from ``5_eco_shift``. A round stops on any routing violation, short or
signal net without a wire, before and after its own route, and on any antenna violation. If the router stops
because a pin of an untouched net has no access next to a new cell, the wire of that net is removed too and the
route runs again. The report gives the figures before and after, followed by the worst paths at SS and FF.

The hold repair pads only the endpoints below the margin (see the tool notes). On the routed layout of build r03
(commit 0448236 RTL) each round took 16 s on four threads:

.. list-table::
   :header-rows: 1

   * - figure
     - ``func`` before
     - ``func`` after
     - ``shift`` before
     - ``shift`` after
   * - worst setup slack at SS (ps)
     - +28.7
     - +28.6
     - +649.8
     - +649.8
   * - worst hold slack at FF (ps)
     - +9.9
     - +15.1
     - +10.5
     - +15.1
   * - hold endpoints at FF below 15 ps
     - 58
     - 0
     - 33
     - 0
   * - routing violations, shorts, nets without wire
     - 0
     - 0
     - 0
     - 0
   * - cells added, resized
     -
     - 56, 7
     -
     - 30, 4
   * - nets routed again
     -
     - 126
     -
     - 68

Final views
~~~~~~~~~~~

The final stage extracts the parasitics with the platform's rules. The kit has one set of rules, so the SS, TT and
FF SPEF files hold the same values. KLayout streams the GDS from the final DEF with the kit's cell layouts. The
macro has no layout in the kit and stays an empty cell of its LEF size, which the sign-off DRC and LVS take as its
LEF pins.

Each timing view is written in a session with only its own corner loaded, from ``flow/views.sdc``, the functional
constraints without the ports' driving cells. With several corners loaded, the fast view would get the slow
corner's clock-to-output, and the driving cell would be counted into every arc. The SS session also writes the
routed netlist twice, without the taps, fillers and decaps and with supply pins.

``make handoff`` collects the views in ``build/handoff/`` and fails when one is missing, empty or without its
header line:

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - ``plaice_lwe.gds``, with the macro as an empty cell of its LEF size
   * - abstract
     - ``plaice_lwe.lef``
   * - timing views
     - ``plaice_lwe_SS.lib``, ``plaice_lwe_TT.lib``, ``plaice_lwe_FF.lib``
   * - netlists
     - ``plaice_lwe.v``, and ``plaice_lwe_pg.v`` with supply pins
   * - parasitics
     - ``plaice_lwe_SS.spef``, ``plaice_lwe_TT.spef``, ``plaice_lwe_FF.spef``
   * - constraints
     - ``plaice_lwe_func.sdc``, ``plaice_lwe_bist.sdc``, ``plaice_lwe_shift.sdc``

The project's constraints count the port budgets from the mean clock arrival at the registers through the sign-off
command's helper, which an integrator does not have. ``flow/handoff_sdc.tcl`` therefore evaluates each mode's
constraints with every command recorded, and writes them out with the measured mean arrivals in the port delays:
the late arrival in each ``-max`` and the early one in each ``-min``, for the corner that the reader names in
``plaice_lwe_corner`` (SS when it is not set). ``flow/clock_arrivals.tcl`` measures the arrivals on the final
layout, one mode and one corner in each session. A virtual clock with source latency cannot stand in, because the
timer gives the capturing edge the early latency in a setup check.

``make handoff_timing`` shows that the views stand alone. It reads only the kit's Liberty of a corner, the hand-off
netlist, that corner's SPEF and a mode's SDC in a fresh timer session, for every mode at SS and FF, and writes
``build/handoff/timing.txt``. In ``shift`` the plain timer passes no clock edge through the kit's clock gate model
while its test enable is held at 1, so most registers are untimed there, and the table counts them.

``views/`` holds the committed copies of the LEF abstract, the three Liberty views and the three SDC files, and the
sign-off ``rebuilt`` check compares them with every new build. The GDS, the netlists and the SPEF files are never
committed.

Results
~~~~~~~

The figures below are from the flow's own reports on the frozen RTL and outline (run r02). Sign-off's own
figures are in the sign-off section.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - placement, ideal clocks
     - +34.8
     -
     - 54% of the core
   * - clock trees
     - +25.4
     - +15.0
     - ``clk_core`` 282.6 ps and ``clk_axi`` 279.2 ps mean insertion at SS, 9 delay buffers on the AXI root
   * - global route, after repair
     - +26.9
     - +15.0
     - no overflow, tightest gcell 119% of what detailed routing can fill
   * - detailed route, extracted
     - +35.0
     - +10.2
     - 0 violations after 7 iterations, 585,682 um of global wire

Sign-off and RTL freeze
-----------------------

``make signoff`` builds the block from a clean checkout to the GDS and the hand-off views, runs the sign-off
command on the whole configuration, proves the routed netlist equal to the RTL and runs the project checks below.
Only a sign-off run that ends in ``SIGNOFF PASS`` signs the block off, and every item that it fails and that is
accepted for now stands in ``signoff/pending`` with its figure and reason. The sign-off run also holds its main
figures within 2% of ``runs/signoff.csv``, which ``signoff run ... --record`` writes after a change that moves them.

The first full pass (run r02) ended in ``SIGNOFF PASS`` with every check passed, and ``signoff/pending`` holds no
row. The record of that run gives its figures.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit d50917b, the RTL of run r02. The runs of the first full pass called for no RTL
change. A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and its commit
message must give it. The outline was frozen at the same time (see "Outline"). Release 2.0 changes ``lwe_axi_regs``,
``lwe_sample_select`` and the top level to carry the candidate limit of release 1.3 in the RTL, and the outline stays.

Project checks
~~~~~~~~~~~~~~

The sign-off command does not measure every target of the specification, so the
project keeps short checks of its own in ``scripts/``. ``make checks`` runs all
of them on the routed layout (``build/flow/final.def``) and on the output of
the last sign-off run (``build/signoff/plaice_lwe``), and ``make signoff`` runs
them after the sign-off command. Each check prints its progress and ends with
one line that starts with ``PASS`` or ``FAIL`` and names the layout or logs that
it judged. ``make checks`` goes on after a failure and fails at the end.

.. list-table::
   :header-rows: 1

   * - check
     - what it measures
     - limit
   * - ``scan_shift``
     - The netlist written from the layout is simulated in four states from an
       unknown start, with ``test_mode`` and ``scan_en`` high, while a random
       pattern is shifted through all eight chains. The delay and polarity
       from each ``scan_in[i]`` to ``scan_out[i]`` are compared with the chain
       traced in the DEF.
     - exactly one matching delay on each chain, equal to its traced length
   * - ``scan_capture``
     - The same netlist and start, with ``test_mode`` high. A random pattern
       is shifted into all eight chains, ``scan_en`` is low for exactly one
       rising edge, and the chains are shifted out. Each macro's ``ce_in`` is
       sampled before every rising edge, and its ``addr_in``, ``we_in`` and
       ``wd_in`` before the capture edge.
     - ``ce_in`` 0 at every edge, no unknown bit shifted out, and each
       wrapper's ``bypass_q`` equal to the request folded as the interface
       specification's "Scan test" section gives it (bit 8 known only)
   * - ``reset_xcheck``
     - A four-state RTL simulation from an unknown start asserts both resets
       for their minimum length, then writes ``THRESH`` and reads ``ID`` over
       AXI4-Lite. Every ready, valid and response output, ``bist_done``,
       ``bist_fail`` and ``scan_out`` is sampled before each core edge for 600
       cycles.
     - no unknown control output, and both accesses answered
   * - ``macro_margin``
     - Setup slack at SS in ``func`` on every path into a macro data pin,
       into the enable pin of each macro's clock gate, and out of a macro,
       with the extracted parasitics of the sign-off run and
       propagated clocks. Paths that exist only with the collar switched to
       BIST are left out. The constraints must carry the 10% late derate on
       the macros.
     - 47 ps on every path (an estimate, because the macro's Liberty is
       typical only)
   * - ``port_paths``
     - Paths at SS in ``func`` and ``bist``, each mode in a session of its
       own, with the extracted parasitics of the sign-off run and propagated
       clocks: from every input (the clocks aside) to the macro pins and the
       enables of the macro clock gates, from the macro outputs to the
       outputs, and from the inputs to the outputs. Each search has a control
       that must find paths. Every output is traced back through buffers and
       inverters.
     - no such path, timed or untimed, and every output driven by a register
       or a tie
   * - ``slvt_share``
     - Instances of each threshold voltage among the logic cells of the
       layout. Taps, fillers and decaps are not counted.
     - SLVT at most 35% of cells
   * - ``chain_lengths``
     - Each chain is traced from ``scan_in[i]`` through ``SI`` pins, buffers,
       inverters and lockup latches to ``scan_out[i]``.
     - lengths within 5% of the shortest, every scan flop in exactly one chain,
       and no flop outside the chains but the ``bist_start`` synchronizer
   * - ``utilization``
     - Cell and macro area over the core area at the floorplan, and the die
       and core of the layout against the floorplan's.
     - 53% within 1 point at the floorplan, and the same outline
   * - ``candidate_rate``
     - ``FIGURE worst_candidate_cycles`` and ``FIGURE lanes`` from the bench
       logs of the sign-off run. The run must end with ``BENCH PASS``, and its
       sources must be those of the checkout.
     - 80 + 480 / ``LANES`` cycles, 320 at two lanes
   * - ``spare_cells``
     - The spare clusters in the final DEF against ``spare_grid``,
       ``spare_cluster``, ``spare_channel_cluster`` and ``macro_channels``:
       the cells of each band and channel cluster, their masters, places and
       FIXED status, the place of each channel cluster in its channel, the
       ties of every spare input and the open outputs, the spare flops on the
       chains, on the ``scan_en`` tree and on an ungated clock tree, the
       Manhattan distance from every standard cell to the nearest cluster
       centre, the spare area against the standard cell area, and the tie
       that drives each revision bit. No spare is in use, so every spare is
       held to the rule of unused spares.
     - the plan's cells, within ``spare_spread`` (6 um) of the centre; one
       cluster at mid-height in each of the 8 channels; reach within
       ``spare_reach`` (30 um) in the logic band and ends and
       ``spare_reach_channel`` (25 um) in the macro channels; spare area at
       most 1.5% of the standard cells; chains within 5%, none ending on a
       spare flop; each revision bit driven by the tie of its
       ``METAL_REVISION`` level, with the twin beside it and unloaded
   * - ``metal_revision``
     - ``tests/revision_tb.sv`` reads ``ID`` over AXI4-Lite on the RTL of the
       checkout and on the netlist written from the layout, and on copies of
       that netlist in which the readers of each revision bit, and of all
       eight at once, are moved to the bit's twin tie, as a metal change would
       do.
     - ``0x4C57_0200`` on the RTL and the netlist, and exactly the moved bits
       inverted on each copy

A check of the clock slew against the constraints was removed in release 1.2.
No constraint file of the block sets a clock-path transition, so it had nothing
to judge, and the sign-off command judges the slew at every clock pin.

The scan capture check reads each flop from the bit that leaves its chain after
the capture, undoing the inversion of every flop behind it, and finds the
bypass flops by the name ``bypass_q`` inside each ``lwe_sram_256x64``. The macro
model drives unknown read data on every cycle without chip enable, so a
register that still takes the macro's read data in the capture cycle shifts
out an unknown bit. Bit 8 of a bypass word folds in the chip enable request
from before ``test_mode`` forces it low. That request reaches no macro pin, so
the check only requires bit 8 to be known, and says so in its output.

The check leaves some things open. It runs one pattern and one capture cycle,
and a register whose enable is low in that cycle keeps its scanned value, so
it does not show that every register fed from a macro reads the bypass word.
Each bypass word is compared with its own macro's pins, so a fault in the
logic in front of both goes unseen. It does not start a BIST run in test mode,
and the cell models have no delays, so it says nothing about capture timing.

A check fails when it cannot run. A missing layout, log or SPEF, a SPEF older
than its layout, bench logs of older sources, a line that cannot be read, a
crash and a time-out all end in ``FAIL``.

Before routing you can run the checks on another layout. Give
``CHECK_DEF=build/flow/3_place.def CHECK_PARASITICS=estimate`` to time the
placed layout with parasitics estimated from the placement and ideal clocks,
and ``CHECK_SIGNOFF_DIR`` to read the bench logs of another sign-off run.

``make checks-selftest`` shows that each check can fail. It damages a copy of
the placed layout, the floorplan, the constraints, the RTL or the bench logs
(one flop's ``SE`` moved to ``bist_start``, 100 flops taken out of a chain,
every RVT cell made SLVT, two macros removed, the die widened, both periods
shortened by 15%, the reset of ``bist_done`` removed, the worst-case figure
raised to 333, a 60 ps clock slew limit added, one macro's ``ce_in`` moved onto
``scan_en``, bits 10 to 63 of one ``bypass_q`` fed from bit 10), and it gives
some checks a missing file, a garbled line or a time-out. The simulation
checks also take damaged RTL through a copy of the design file.

The spare and revision cases start from the routed layout and the RTL.
``spare_cells`` must fail on copies of the layout with a channel cluster
removed, with the output of a spare of a new kind connected, with a spare
input moved off its tie net, and with a channel cluster moved out of its
channel. ``metal_revision`` must fail on a copy of the RTL whose register file
gives another ``ID``. The self-test passes only when every check fails on each
bad input with the expected reason and passes on each good one.

For the scan capture check it also synthesizes and places a copy of the RTL
whose ``lwe_sram_256x64`` takes ``rdata`` from the macro in test mode too. That
build goes to ``build/capture_bad`` and takes about a minute on four threads.
``make capture-selftest`` runs only the scan capture cases.

Testbench
---------

The self-checking testbench ``tb/plaice_lwe_tb.sv`` (module ``plaice_lwe_tb``) holds the block as ``dut`` and
stands in for both neighbors and for the host. It drives the three north streams as the motion-search block
would, takes results on the south edge as mode decision would, and is the AXI4-Lite master on the east edge.
Every result is compared in all 256 bits with the vectors that ``model/gen_cases.py`` writes into
``tests/cases/``. The bench was written from the interface specification and this plan, not from the RTL.

One process makes both clocks from ``+period_ns``, so ``clk_axi`` rises exactly on every second rising edge of
``clk_core``. Inputs change an eighth of a period after an edge, and outputs are sampled in ``always`` blocks at
the edge, because registers behind a clock gate update one delta after the port's edge. A monitor therefore
stamps an output change on the first edge that samples it, one edge after the edge that made it. Resets are
asserted and released a quarter period after an edge, and ``bist_start`` is raised between edges.

A run can follow its scenario with a second one given by ``+next=NAME``. The second scenario continues the
superblock numbering without a reset. The bench stops every stream first, waits until ``STATUS.busy`` is clear,
and then writes the new ``THRESH`` and coefficient set, because coefficient writes while the estimator holds a
block are refused with SLVERR. A scenario with a file ``NAME.coef.hex`` uses its own coefficients, and the
others use ``coef.hex``.

A run can also end with a scenario in scan test mode, given by ``+capture=NAME``. The bench raises
``test_mode`` with ``scan_en`` low, so every edge is a capture cycle, and pulses both resets at their minimum
lengths to clear the block. It then loads ``THRESH`` and the coefficients and streams the scenario. Every macro
read now returns a bypass word, and the vectors of such a scenario hold the results for the words that the bypass
shows (see "Test vectors"), so each result is checked as in functional use. While a stream's valid is low, its
data changes on every edge, which no result may follow. Test mode is then left as the interface specification
states, and the registers must read their reset values. Unlike the runs of the second bench, this phase is also
simulated on the synthesized and routed netlists, where it passes on the netlists of run r03.

Runs
~~~~

The sign-off bench entry lists twelve runs. Each prints ``[cycle] run: step`` lines as it goes and ends with
``BENCH PASS`` or ``BENCH FAIL``. A run stops after 20 errors, past 400,000 core cycles, or when no beat, result
or AXI response has been seen for 60,000 core cycles.

Three runs end with a test of the candidate limit, given by ``+limit=NAME``. Once the run's own test has stopped
its streams, the bench resets both domains, rewinds the drivers and the result checker, and runs the limit test on
the workload scenario, so the run's own checks stand as they were. The model writes the results of the workload at
every limit from 1 to 9 (``tests/cases/workload.limits.res.hex``). In every run, an assertion holds every result to
1 to 9 candidates.

The ``collide`` run then ends with the late framing test (``+framing=late``), which starts from a reset of both
domains in the same way. ``+test=framing_late`` runs it alone.

Five runs start from a random state, each with its own seed of the simulator (5 to 9). They take the first
reset at its minimum length in both domains (``+reset=min``, 8 core and 4 AXI cycles), and the other runs take
16 and 8. The RTL assertion on the candidate number waits for the first core reset, so the random start itself
can't fire it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - what the run checks
   * - ``+test=workload``
     - The workload with the north valids always high and ``res_ready`` high 94% of the time. Every result,
       ``RESULTS`` and the final ``STATUS`` are checked, and the candidate rate must be within
       80 + 480 / ``LANES`` cycles. Prints ``candidate_cycles`` and ``lanes``, and gives the activity for power.
   * - ``+test=worst +limit=values``
     - The single-sample superblocks back to back, measured the same way (``worst_candidate_cycles``). The first
       superblock is then replayed one block at a time into an idle engine, each block ending on a different cycle
       modulo 8. Every block must take the same number of cycles from its last sample beat to its result, because
       the launch phase restarts when no lane is busy. At two lanes that number must match the depths that
       ``design.json`` declares (see below), which give 292 in this release, counted from the edge that takes the
       last sample beat to the edge that takes the result: 23 cycles to the edge that takes the first candidate, the
       engine's 267 to ``cost_valid`` and two for the result register. The run prints a note instead of comparing
       when ``CONFIG`` gives another lane count. The limit test then streams the third superblock of the workload at
       ``MAX_CANDIDATES`` 1 to 9, 12 and 0, each result against the model's at that limit. At 12 and at 0 the
       superblock must take as many cycles as at 9, and no limit may take fewer cycles than the limit below it.
   * - ``+test=bist +sram_fault=gen_bank[5]``
     - March C- from ``CTRL.bist_start`` with reference bank 5 faulty. ``BIST_FAIL`` is exactly bit 5,
       ``BIST_CYCLES`` reads 2,564, ``bist_done`` rises 2,568 core edges after the AXI edge that took the write,
       ``STATUS`` shows no coefficients, tile or source, and the north readies stay low during the run. No
       sample is then taken before new coefficients, and nothing is estimated without a new source block.
       Prints ``bist_cycles``.
   * - ``+test=bist +sram_fault=u_macro +reset=min +verilator+rand+reset+2 +verilator+seed+8``
     - The same with every macro faulty, so ``BIST_FAIL`` has one bit for each macro of ``CONFIG``.
   * - ``+test=bist_pin``
     - With no fault: a start during traffic is refused and flagged and the results stay correct. Starts inside
       an open tile packet, inside an open source packet, and while the rest of an overlong packet is discarded
       are refused, and each overlong packet sets ``framing_error``. A header-only tile packet, a header-only
       source packet and a source packet of 512 pixel beats must then be discarded with ``framing_error`` alone,
       with no tile or source held, and the intake must count as idle again. A start from the ``bist_start``
       pin passes, a second request during the run is refused, and ``bist_done`` rises once. The first
       superblock is replayed and checked after new coefficients and a new tile. Before the tile is sent, with
       the replayed source held, a short source packet and a header-only one must leave the second buffer free,
       so that a full source packet of the next superblock is taken at once.
   * - ``+test=reset_core +reset=min +verilator+rand+reset+2 +verilator+seed+6``
     - Core resets alone: during the coefficient load with the tile and source stopped inside packets, with all
       three streams inside packets and both AXI channels busy, and twice while a candidate is in the warp.
       ``THRESH`` survives, ``STATUS`` and ``RESULTS`` are cleared, and the streams realign so that at least one
       full superblock of later results is correct.
   * - ``+test=reset_axi +limit=reset``
     - An AXI reset alone in mid-traffic with a read in flight. ``THRESH`` reads 16 in bits 7:0 in the first AXI
       cycle after it, and the core keeps its coefficients and blocks with no result lost. The limit test then
       reads back every value of ``MAX_CANDIDATES`` with ones written to the reserved bits, keeps the field
       through a refused partial write and a core reset, and sees an AXI reset alone set ``THRESH`` to ``0x910``
       again. It runs the whole workload at 9 and at 0, which must take the same candidates and cycles, and prints
       ``reset_limit_candidate_cycles``, held to 80 + 480 / ``LANES``. Three more AXI resets then fall between the
       edge that raises the readies and the edge that would take the access, with the valids lowered and another
       register on the bus (``COEF_INDEX`` with 133 in place of a ``COEF_LO`` write, ``CTRL`` with
       ``bist_start`` in place of a ``THRESH`` write, ``THRESH`` in place of a ``STATUS`` read). ``COEF_INDEX``
       must keep 87, no BIST run may start, no response may come, and the next access must be served.
   * - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+5``
     - From a random start state, both resets at their minimum length (8 core cycles, 4 AXI cycles), each alone,
       and both overlapping in either order. A core reset, an AXI reset and both are each swept over every core
       cycle of one ``COEF_HI`` write. A superblock is then estimated and checked.
   * - ``+test=collide +limit=write +framing=late +reset=min +verilator+rand+reset+2 +verilator+seed+7``
     - Unmapped accesses and partial strobes get SLVERR, writes to read-only registers are ignored, write-only
       registers read 0, and ``COEF_INDEX`` above 192 and ``COEF_HI`` past phase 192 are refused. A ``COEF_INDEX``
       write is judged on bits 7:0 alone (``0x0000_0107`` is taken as 7, ``0x0000_01C1`` refused as 193). A write and a
       read offered together, and a second write offered before the first response, are ordered as specified.
       A short tile, a long source packet and a stale block lead the streams, and a late block of the first
       superblock follows its last block. Its first candidate is offered while the released tile and source
       still show for one cycle, and the block must be dropped with no result once the next tile arrives.
       Coefficient writes during a block and under backpressure are refused. A tile of an older superblock is
       then stopped inside its packet. The next superblock's first block must discard it with ``sb_drop`` alone
       and no ``framing_error``, and that superblock's results must match. The limit test then streams the
       workload with 10% gaps and writes random values of ``MAX_CANDIDATES`` at random times, 100 to 2,500 core
       cycles apart. The limits in force change on the second core edge after the AXI edge that raises the
       write's ``s_axi_bvalid``, as the interface specification states. Each result must report a candidate count
       within the limits in force from its header beat to its result, and equal the model's result at that
       count. At least one block must see the limit change and one must be cut short.
   * - ``+framing=late`` (end of the ``collide`` run)
     - Superblocks in pairs from the worst-case vectors. The first carries block 1 of the first superblock
       alone, a top-row block of one sample and one candidate, marked as the last block. The second is whole
       and carries two to four blocks. A first pair with good tiles places the window at the pixel beat that is
       loading when the first superblock's result comes (beat 626 at two lanes). The first tile then ends early
       on pixel beat E, swept in steps of 8 over the 200 beats before that one (422 to 622), so that E falls
       after the block's last warp launch and before its result. Each E is sent twice, once with the tile sent
       again whole after 400, 100 or 250 idle cycles and once with the next superblock's tile at once. Every
       block of the second superblock must be answered within 6,000 core cycles and match the vectors, the bad
       block is checked on every field but its cost, ``framing_error`` must be set, and no tile or source may be
       held after the last result. A pass that stops the estimator fails with its E, and a core reset clears the
       block for the next pass.
   * - ``+test=edges +next=corner``
     - The largest motions at every tile edge, and warped spans that start at every position from 15 pixels
       outside each edge of the tile up to the edge. Then eight superblocks of four blocks that end on
       ``last_block`` and read only the bottom row of the tile, right after it is written. Banks 6 and 7 are
       first read after 2 idle cycles in four of them and after an odd number in the other four. Every stream has
       25% gaps, and ``res_ready`` is high 70% of the time.
   * - ``+test=degenerate +next=rounding +capture=test_mode``
     - A block with no samples, all samples outliers, one sample, collinear and repeated samples, samples at
       the range limits, clamped parameters and equal costs, with the same gaps. Then the ``rounding``
       superblock, whose 16 single-sample blocks put the product for ``delta`` less than 16 below its rounding
       point, so that an error of one in the rounded product changes every cost. Then the ``test_mode``
       superblock in test mode, where every macro read returns a bypass word, with the same gaps and changing
       data on idle streams. All 16 results must match.
   * - ``+test=shear +next=taps +reset=min +verilator+rand+reset+2 +verilator+seed+9``
     - Sheared models, and first candidates within 7 of both shear limits on either side, followed by a
       superblock filtered with a random coefficient set of its own.

The bench cannot read the depth of the candidate loop from the block, so ``design.json`` declares it as two bench
defines. ``LWE_FIRST_CANDIDATE_CYCLES`` (22) counts the cycles from the edge that takes a block's last sample beat
to ``cand_valid``, and ``LWE_ENGINE_CYCLES`` (267) those from taking a candidate to ``cost_valid`` at two lanes. A
register stage added in the solver raises the first, and one on the reference read path raises the second. If you
add a stage, raise the figure in the bench entry of ``design.json`` and in the two extra benches of the sign-off
configuration that hold this bench, because sign-off passes the bench defines to the design bench alone.
``make bench_run`` and the ``macro_clock`` check take them from the same places. The isolated latency of
``+test=worst`` is the only check that reads them, and it fails when they are missing. The candidate rate limit and
the write latency of ``MAX_CANDIDATES`` are budgets of the specification and stay fixed. The ``corner`` vectors are
timed for the loop of this release (see "Test vectors").

Scan test mode is checked by a second bench, ``plaice_lwe_bypass_tb`` in ``tb/plaice_lwe_bypass_tb.sv``. It holds
``plaice_lwe_tb`` as ``bench`` and binds a checker into every macro model and every ``lwe_sram_256x64``, and the
two ``bind`` statements at the end of the file hold the only names inside the block that a bench uses. The bench
entry takes at most twelve runs and no names inside the block, so the sign-off configuration lists this bench
under ``extra_bench``. Its runs are simulated on the RTL for coverage and on the mutants' netlist, where every one
of them must pass with no mutant on. That netlist keeps the macros but not the wrappers, so there only the macro
checker acts, and each run says so when it leaves test mode. The runs are not simulated on the synthesized or
final netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - what the run checks
   * - ``+test=bypass``
     - From reset, ``test_mode`` is raised with ``scan_en`` low and both clocks at their normal periods, so every
       edge is a capture cycle. ``THRESH``, all coefficient phases and the whole ``short`` scenario (two tiles,
       two source blocks, 26 blocks) are sent, and every block must return a result, which is taken unchecked.
       Test mode is then left as section "Test mode at the macros" states, with both resets at their minimum
       lengths. The registers must read their reset values, and the scenario is replayed and checked result by
       result.
   * - ``+test=bist_test_mode``
     - A ``CTRL.bist_start`` write in test mode runs March C- on the bypass words. ``bist_done`` and ``bist_fail``
       rise, ``BIST_FAIL`` has a bit for every macro of ``CONFIG`` and ``BIST_CYCLES`` reads 2,564. After test
       mode a run from the ``bist_start`` pin passes with ``BIST_FAIL`` at 0, and every word of every macro must
       then be all zeros, the last pattern of March C-.

With the macro clock gates, ``+test=bist_test_mode`` fails, and this is listed as open. Its check of the contents
after March C- runs on an edge of each macro's own clock after ``bist_done`` rises outside test mode. A gated macro
sees no edge until its next access, and none comes before the run enters test mode, so the check reports 0 macros
checked. The bench file is kept as it is. Outside a release, that run fails the coverage and mutant checks of
sign-off, which need every run to pass.

The macro clock gates are checked by a third bench, ``plaice_lwe_macro_clock_tb`` in ``tests/macro_clock_tb.sv``,
also under ``extra_bench`` and run by the project check ``macro_clock`` in the simulator. It holds
``plaice_lwe_tb`` as ``bench`` and binds a checker into every macro model, clocked by the core clock. Outside test
mode a macro must see a clock edge in exactly the core cycles in which its ``ce_in`` is high, at the core edge, and
its output must not change between accesses. In test mode every core edge must reach the macro with ``ce_in`` low.
A run fails where a macro was never checked. Its runs are ``+test=reset_core``, ``+test=bist
+sram_fault=gen_bank[5]``, ``+test=degenerate +next=rounding +capture=test_mode``, ``+test=bypass`` and
``+test=bist_test_mode``, which together access every macro and take every macro through test mode. The check's
self-test ties the gate's enable to 1 and to 0 and its test enable low, and the check fails on each. A consumer
that took read data a cycle late is not caught by these benches. The design bench run ``+test=bist_pin
+reads=late`` is for that (DR-37). It replays the worst-case vectors with random stream gaps after the run's own
test, checks every result, and requires each coefficient copy to be read at two different words on consecutive
cycles and each reference bank to be written on the edge after a read. The macro models count these events for each
macro and the bench prints them. Source macros are never accessed on consecutive cycles in normal operation, and a
late source consumer shows only in the test-mode scenario of ``+test=degenerate +next=rounding
+capture=test_mode``. Three planted faults (``late_tap_read``, ``late_span_read``, ``late_source_read``) remove
the register after a macro of each kind, and sign-off's ``faults`` check sees each fail.

Monitors
~~~~~~~~

These checks run through every run once the first reset has acted. Each reports its first failure only, so that
the run goes on to check results. Edge N counts from the last edge of the domain before the pin changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - monitor
     - rule
   * - north readies, core reset
     - low from core edge 3 after the assertion up to edge 6 after the release
   * - ``res_valid``, core reset
     - low from core edge 7 after the assertion up to edge 7 after the release
   * - ``smp_ready``, AXI reset
     - low from AXI edge 4 after the assertion up to AXI edge 5 after the release
   * - AXI readies and valids, AXI reset
     - low from AXI edge 3 after the assertion up to AXI edge 5 after the release
   * - AXI readies, core reset
     - low at every AXI edge from core edge 6 after the assertion up to core edge 9 after the release
   * - north readies, BIST
     - low from six cycles after the request until ``bist_done``
   * - north readies, BIST request
     - low on core edges A+4 and A+5 after the AXI edge A that takes a ``CTRL`` write with ``bist_start`` set,
       whether the run starts or is refused
   * - registered outputs
     - core outputs change only on core edges, AXI outputs only on AXI edges
   * - AXI handshakes
     - ``s_axi_awready`` equals ``s_axi_wready`` and is high for one cycle with both valids, one access at a
       time, and a waiting write goes before a waiting read
   * - held result
     - a result waiting for ``res_ready`` keeps ``res_valid`` and ``res_data``
   * - BIST pins
     - ``bist_done`` and ``bist_fail`` do not change after a run until the next start or core reset
   * - macros in test mode (second bench)
     - on every core edge in test mode, no macro model has ``ce_in`` high, and from the second edge on, each
       wrapper's ``rdata`` equals the bypass word of the request on the edge before. Every test-mode window must
       hold at least one read and one write request at each wrapper. All 16 macro checkers must be present, and
       either all 16 wrapper checkers or none.

The macro models (``tb/fakeram_256x64.sv``) also check their own pins in every run, from edge R+1 of the first core
reset on. Outside test mode a macro clock edge must come with ``ce_in`` high, and in test mode every core edge must
reach every macro with ``ce_in`` low. No macro may be accessed on core edges 8 to R+7 of a core reset, except on
edge 8 of a reset that stops a BIST run, because the collar registers the run's last March C- operation once more.
Edge 7 still carries the last request registered before the units enter reset (DR-44). A reference bank or
coefficient copy must not be read at the address of its previous access when that access was a read, unless a core
reset (edges 7 to R+6), a test-mode edge or the last March C- access of a run, two edges before ``bist_done`` rises,
came between. Each run prints its counts on a ``macro_access:`` line and fails on the first fault of each macro, or
when it checked no access.

Results
~~~~~~~

These figures come from ``signoff run signoff/plaice_lwe.toml --only lock,design,bench,coverage,mutants -j 4``
on the RTL in ``rtl/``. All twelve runs pass in about 6.2 s of simulation altogether.

.. list-table::
   :header-rows: 1

   * - figure
     - run or check
     - value
     - limit
   * - ``candidate_cycles``
     - ``+test=workload``
     - 285
     - 320
   * - ``lanes``
     - ``+test=workload``
     - 2
     -
   * - ``worst_candidate_cycles``
     - ``+test=worst``
     - 293
     -
   * - ``bist_cycles``
     - ``+test=bist +sram_fault=gen_bank[5]``
     - 2,565
     - 3,000
   * - lines covered
     - coverage
     - 99.6% (1,338 of 1,344)
     - 90%
   * - branches covered
     - coverage
     - 98.9% (557 of 563)
     - 90%
   * - mutants caught, all modules
     - mutants
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - mutants
     - 19 of 20
     - 14 of 20

``bist_cycles`` counts core cycles from the response to the ``CTRL`` write to the first edge that samples
``bist_done`` high. Coverage needs no exclusion. The points that are not reached are the default arms of two
state decoders, the AXI side waiting for a core answer (the core always answers within one AXI cycle at the
stated clock ratio), a tile release while the tile intake is between packets, and a third job queued on one lane
in ``lwe_cost``. The last cannot occur, because a lane's jobs start at least 120 cycles apart and each one ends
within about 130 cycles.

Two mutants survive the twelve runs, and neither can change an output:

* ``bist_data_q`` inverted in the collar of reference bank 2. The collar then writes and expects the complement
  of every March C- pattern, so every fault that the test finds is still found. The only lasting difference is
  that the bank holds all ones after the run instead of all zeros, and the tile is always loaded again before
  any of its rows is read. The second bench caught it in ``+test=bist_test_mode``, which reads every macro
  model after a passing run, but with the macro clock gates that run no longer passes (see above).
* ``count == 2'd2`` stuck at 1 in the job tag queue of lane 0 in ``lwe_cost``. It also loads ``second`` when the
  queue holds at most one job, where ``second`` is not read before it is written again. The case that the
  condition decides, a third job on one lane, cannot occur.

The draws of ``--seed 2`` and ``--seed 3`` were run with ``signoff run signoff/plaice_lwe.toml -j 4 --only mutants
--seed N``. The test-mode superblock at the end of the ``+test=degenerate`` run catches two mutants that show only
in test mode, and only with its checked results: the clock of the bypass register's gate stuck at 0 in reference
bank 0 (seed 2), and the enable of the source write data gate stuck at 1 (seed 3). The second one needs the
changing data on the idle source stream, because the write data register then follows the stream instead of
holding the last beat taken.

Four more are caught by checks of the warp engine's timing and framing. ``|reader_active`` stuck at 0 in
``rebase_ok`` (seed 2) lets lane 1 launch three cycles after lane 0 from an idle engine, and the isolated blocks
of ``+test=worst`` then take 297 cycles instead of 292. ``cooldown == 2'd0`` stuck at 1 in ``first_ok`` (seed 2)
takes the late block of ``+test=collide`` in the cycle after the release, while the released tile still shows,
and it returns an extra result. In ``+test=bist_pin``, ``!src_last`` stuck at 1 where buffer 1 starts loading
(seed 3) lets the header-only packet claim the free second buffer, so the next source packet waits, and
``accept && beat == 8'd255`` stuck at 0 (seed 3) keeps the intake of a long packet in its pixel state, so the
packet of 512 pixel beats is taken as a full source block.

.. list-table::
   :header-rows: 1

   * - draw
     - caught, all modules
     - caught, control logic
   * - ``--seed 2``
     - 26 of 30
     - 18 of 20
   * - ``--seed 3``
     - 28 of 30
     - 17 of 20
   * - ``--seed 4``
     - 28 of 30
     - 18 of 20

These survivors of the two draws cannot change an output:

* Bit 1 of ``vertical_row_phase + delta_step`` stuck at 0 in lane 0 (seed 2). ``gamma`` and ``delta`` reach the
  lanes as 9-bit values shifted left by 6 (``cand_shear``), so adding them never carries out of bits 1:0. A row
  phase that lost bit 1 therefore differs from the true one in bit 1 alone, as does every ``vertical_phase``
  taken from it, and only bits 17:10 address the coefficients. A proof by k-induction of the vertical phase
  logic, with both versions side by side and the step registers held to multiples of 64, confirms it.
* Bit 1 of the ``job_index`` that a first job loads inverted in ``lwe_sample_select`` (seed 2). The index moves to
  ``solve_index`` and ``cand_index`` with its first flag, through the same registers and enables, and
  ``cand_index`` is read only by ``search_from``, which ignores it while ``cand_first`` is set. A proof by
  k-induction of the index path confirms that ``search_from`` never differs.
* The reset of ``stage_valid`` in ``lwe_cost`` lost (seed 2). In reset ``row_waiting`` clears on the first edge,
  so ``serve_any`` is low and ``stage_valid`` is empty three edges later, while ``core_rst`` lasts at least 8
  cycles. Until then the register reaches only ``sum_busy``, whose readers are registers in reset, ``STATUS`` and
  the coefficient lock, and the AXI side serves no access during ``core_rst``.
* ``bank_ce[3]`` stuck at 1 in the functional select of reference bank 3 (seed 2). The macro is then read on idle
  cycles, and in test mode bit 8 of the bank's bypass word is inverted on idle cycles. The span is taken only
  from the three banks of a read, through selects registered with the access, so no output uses an idle cycle's
  read data.
* The reset of ``horizontal_count`` lost in lane 1 (seed 3). ``horizontal_active`` still resets, so the count steps
  at most once in reset and then holds. Every reader of the count is gated by a stage valid bit that resets, or
  loads a register that ``job_setup`` reloads before it is read, and ``job_setup`` clears the count before the next
  job.
* ``job_start`` inverted as the condition of ``second`` in the job tag queue of lane 1 (seed 3). ``second`` then
  loads ``job_tag`` in every cycle without a job start in which one or two jobs are queued. ``job_tag`` changes
  only at a launch, four cycles before the job starts, and the next launch on the lane comes at least 120 cycles
  later. When ``second`` is read, by a pop with two jobs queued, it therefore holds the same tag. In every run a
  lane pops its job 129 cycles after the job started, 9 cycles after the next start when the jobs are 120 cycles
  apart.
* ``pop_tag`` stuck at 0 as the condition of ``first <= second`` in the job start branch of lane 1 (seed 3). That
  branch is taken only when a job starts with two jobs queued, a third job on one lane, which cannot occur.
* ``output_load`` stuck at 1 in ``lwe_src_buffer`` (seed 2). ``read_data`` then also loads on cycles without a
  read, but a word that was read is still loaded on the same edge, and ``lwe_cost`` takes it on the next one.
  Every difference and row sum formed on other cycles is dropped, because ``accumulator`` adds a row sum only with
  ``row_sum_valid``.
* Bit 0 of the constant in ``first_word > 4'd13`` inverted in ``lwe_ref_tile`` (seed 3). The comparison becomes
  ``first_word > 12``, which differs only at ``first_word`` = 13, and there both forms give ``window_word`` = 13.
* The reset of ``align_lane`` lost in ``lwe_ref_tile`` (seed 3). ``access_lane`` keeps its reset, so
  ``align_lane`` is zero from the second edge of a core reset on, and ``span_valid`` has its own reset. A core
  reset of the stated minimum length holds ``core_rst`` for at least 8 cycles, so nothing differs after it. A
  reset pulse shorter than two core cycles could leave one ``span_valid`` pulse after the release. That pulse is
  outside the interface specification and was not simulated.

``tile_release || flush`` stuck at 0 in ``lwe_ref_tile`` (seed 2) is no survivor. Synthesis gives the clears of
``tile_present`` and ``rows_done`` one condition, so the drawn mutant keeps a released tile present, and
``+test=collide +limit=write`` catches it with the bench seeds 1, 3 and 7 of sign-off's simulator.

The draw of ``--seed 4`` caught 27 of 30 and 17 of 20 before the ``rounding`` superblock and the monitor of the
north readies after a BIST request were added, and catches 28 of 30 and 18 of 20 with them. ``wait_count == 2'd1``
inverted where ``lwe_mbist`` drops ``hold`` lets a refused request drop it on its first hold cycle, so the north
readies reopen one cycle early, and the monitor sees ``src_ready`` high on edge A+5 in ``+test=bist_pin``. Bit 4
of the rounding offset inverted in the ``delta`` product of ``lwe_ls_solver`` (``2^28 + 16`` in place of
``2^28``) raises the rounded product by one in every block of ``rounding``, and all 16 costs differ. The reset of
``horizontal_count`` lost in lane 0 survives like its seed 3 counterpart in lane 1, for the reason given above.

The other three survivors cannot change an output, because the front end offers a candidate only after the
previous one has been answered (section "Candidate sequencing"). ``cand_valid`` rises only with ``cand_load``,
which needs ``cand_busy`` low, and ``cand_busy`` stays high from ``cand_load`` to ``cost_valid``. The candidate
order in ``lwe_cost`` therefore never holds more than one entry, and nothing is pushed while it holds one.

* ``order_count[1]`` stuck at 1 in ``order_room`` of ``lwe_cost``. ``order_room`` then falls at a count of 1 as
  well as 3. It is read only together with ``cand_valid``, which is low while an entry is queued.
* ``solve_first`` stuck at 1 in ``to_cand`` of ``lwe_sample_select``. A solved removal candidate is then taken to
  the candidate register only if ``solve_slot`` equals ``head`` and ``cand_busy`` is low, and both hold whenever
  such a job finishes. The job starts on the edge that takes the previous cost of the current block and clears
  ``cand_busy``, the hold register can only hold the next block's first candidate, and ``head`` moves only when
  the current block is finished or dropped.
* The reset term inverted in the enable of lane 1's vertical parameter gate. Out of reset ``gamma_step`` and
  ``delta_step`` then load the pending parameters on every edge instead of at ``vertical_load``, which differs
  only if the pending parameters change while the vertical filter runs. The next job on a lane starts 120 cycles
  after the last one, inside its vertical filter, but sub-blocks 1 and 3 of one candidate carry the same shear,
  and the next candidate's first job starts only after the previous cost. In reset the gate opens only with
  ``vertical_load``, which is low, and the step registers are loaded again before they are read.

These three rules were also checked by assertions in a temporary copy of the RTL over all twelve runs, which is
not kept: no push into a non-empty candidate order (1,739 pushes), no removal candidate finishing with another slot
at the head or ``cand_busy`` set (1,125 of them), and in both lanes step registers equal to the pending parameters
of the edge before on every vertical phase step. None failed.

Reference model and test vectors
--------------------------------

The reference model ``model/lwe_model.py`` computes, bit for bit, the result that the block returns for each
block. It follows section "Estimation algorithm" above and the stream and result formats of the interface
specification. It is written in Python 3.11 with the standard library only, and every value is an unbounded
integer, so the model has no word widths of its own. ``model/gen_cases.py`` uses it to write the testbench vectors
into ``tests/cases/``.

Running the model
~~~~~~~~~~~~~~~~~

To check the model, run ``python3 model/lwe_model.py --selftest`` from the project root. It prints one line for
each check and exits with a nonzero status when one fails. The checks compare the divisor table with entries of
the AV1 table, check the coefficient set and the packing of every beat, and run a block without samples, an
identity model on a flat tile and a strongly sheared model through the estimator.

Unit tests import the model and call these functions.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - function
     - returns
   * - ``DIV_LUT``, ``resolve_divisor(d)``
     - the 257 table entries, and ``(divShift, divFactor)``
   * - ``make_coefficients()``
     - the test coefficient set, 193 lists of 8 signed taps
   * - ``inliers(samples, thresh)``
     - the inlier mask ``M`` of a list of ``(sx, sy, dx, dy)`` tuples
   * - ``ls_sums(samples, mask)``
     - ``A00``, ``A01``, ``A11``, ``Bx0``, ``Bx1``, ``By0``, ``By1`` in a dict
   * - ``solve(samples, mask, blk, mv_x, mv_y)``
     - ``det``, ``params`` (``p0`` to ``p5``), ``shear`` (``alpha`` to ``delta``) and ``valid`` in a dict
   * - ``subblock_position(params, blk, j)``
     - ``(ix4, sx4, iy4, sy4)`` of sub-block ``j``
   * - ``span(tile, ix4, row)``
     - the 15 clamped pixels of one ``span_data`` beat
   * - ``horizontal_rows(tile, coef, params, shear, blk, j)``
     - the 15 rows of 8 intermediate values ``H``
   * - ``warp_subblock(tile, coef, params, shear, blk, j)``
     - the 8 rows of 8 predicted pixels ``P``
   * - ``sad(pred16x16, src, blk)``
     - the cost of a 16x16 prediction against the 64x64 source block
   * - ``estimate_block(header, samples, tile, src, coef, thresh, max_candidates=9)``
     - the result dict and the list of candidates (``mask``, ``det``, ``params``, ``shear``, ``valid``, ``cost``)
   * - ``pack_result``, ``pack_header``, ``pack_sample`` and their ``unpack_`` forms
     - ``res_data`` and the sample stream beats as integers, and back
   * - ``coefficient_word(taps)``
     - the 64-bit word of one phase

Tiles are lists of 128 rows of 128 pixels and source blocks lists of 64 rows of 64 pixels, indexed ``[y][x]``.
Only the first eight samples of a list are used.

Rules fixed by the model
~~~~~~~~~~~~~~~~~~~~~~~~

The model settles the following points, and the RTL must behave the same way.

* The first candidate of a block is counted even when its mask is empty, so ``candidates`` runs from 1 to 9.
* A candidate with ``Det = 0`` carries zero parameters and shear. A result that is not valid carries zero
  parameters, cost ``0xFFFF`` and the mask of the first candidate.
* ``Det`` is at least 15 for every non-empty subset, because the constant terms of the sums make each sample's
  matrix positive definite, and the determinant of a sum of such matrices is at least the sum of their determinants.
  The smallest value comes from a single sample at ``(-5, -3)``. ``Det = 0`` is therefore exactly the empty subset,
  collinear samples still give a model, ``Det`` and ``p2`` are never negative, and the scaled ``divShift`` is at
  least 1, so the branch that shifts ``divFactor`` left is never taken.
* With ``THRESH`` at most 255, ``Det`` is below ``2^39``, the products such as ``A11 * Bx0 - A01 * Bx1`` are
  below ``2^40`` in magnitude, and their products with ``divFactor`` are below ``2^54``.
* Taps of the test set lie in -9 to 127. Because phase 64 is ``0, 0, 0, 127, 1, 0, 0, 0``, a warp by a whole pixel
  does not copy the tile, and only a flat area is predicted exactly.
* With any coefficient set, ``H`` lies in -32640 to 32385 (16 bits signed) and the vertical sum needs 27 bits
  signed. The model stops with an error if a phase leaves 0 to 192, which a valid model cannot cause.

Test vectors
~~~~~~~~~~~~

To write the vectors, run ``python3 model/gen_cases.py`` from the project root. It runs in about 4 s with fixed
seeds, so every run writes identical files. You can pass ``--only NAME ...`` to write some scenarios and
``--out DIR`` to write them elsewhere. For each scenario it prints the number of superblocks, blocks, candidates,
warped candidates, valid results and blocks that read past the tile edge.

Tiles of consecutive superblocks are cut 64 pixels apart from one smooth random frame. Each block is given a true
affine motion. Its samples follow that motion with up to 2/8 pixel of noise, and its part of the source block is
the model's warp of the tile with that motion, plus noise of up to 2. Blocks come in raster order of ``blk``, the
last block of each superblock has ``last_block`` set, and superblocks are numbered from 1 in every scenario. Tags
start at ``0x100`` in ``workload`` and at ``0x200`` to ``0x600`` in the next scenarios of the table, in its order,
at ``0x700`` in ``taps``, at ``0x800`` in ``test_mode``, at ``0x900`` in ``rounding`` and at ``0xA00`` in
``corner``, and count up by one for
each block.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 46 8 8 8

   * - scenario
     - THRESH
     - blocks
     - content
     - candidates
     - warped
     - valid
   * - ``workload``
     - 40
     - 3 x 16
     - 1 to 8 samples a block (4.7 on average), about 10% outliers, zoom and shear up to 8%
     - 250
     - 246
     - 48
   * - ``worst``
     - 16
     - 3 x 16
     - one valid sample a block, so one candidate each
     - 48
     - 48
     - 48
   * - ``edges``
     - 64
     - 2 x 16
     - motion of 32 to 60 pixels away from the center in the first superblock, and up to the clamp of ``p0``
       and the extreme MV values in the second, so that reads leave the tile on every edge and at every corner
     - 62
     - 60
     - 32
   * - ``degenerate``
     - 64
     - 16
     - the cases in the next table
     - 68
     - 56
     - 13
   * - ``short``
     - 32
     - 10 + 16
     - ``last_block`` on the tenth block of the first superblock
     - 74
     - 72
     - 25
   * - ``shear``
     - 96
     - 16
     - ``beta`` and ``gamma`` of about 4000 to 6000, so that side-by-side sub-blocks read different rows. Every odd
       block has 9 to 12 sample beats, whose extra beats must be ignored. Reserved header bits and the upper bits
       of the tile and source headers are set
     - 116
     - 116
     - 16
   * - ``test_mode``
     - 32
     - 16
     - streamed in test mode: a uniform tile (56) and source block (61), 2 to 5 samples a block with about 10%
       outliers, zoom and shear up to 7%, and a coefficient set whose phase 192 is ``0, 1, 0, 32, 32, 0, 0, 0``
     - 67
     - 65
     - 16
   * - ``rounding``
     - 96
     - 16
     - one sample a block, at the rounding point of the product for ``delta``, and a source block equal to the
       prediction of every block's model
     - 16
     - 16
     - 16
   * - ``corner``
     - 32
     - 8 x 4
     - ``last_block`` on the fourth block of each superblock, every span on row 127 in words 8 to 15, and an
       invalid second candidate in the first block of six superblocks
     - 71
     - 65
     - 32

The first six scenarios of the table hold 618 candidates, of which 598 are warped, which is about 200,000 core
cycles at 320 cycles a candidate.

The ``test_mode`` scenario is checked in test mode, where a read returns the bypass word of the unit's last write
data (section "Test mode at the macros"). Because the tile is uniform, that word is the same for every read while
the tile loads and the blocks run. The generator therefore computes the results on what the bypass shows. Tile
word ``w`` of row ``y`` holds the tile's word with ``{y, w[3]}`` XORed into pixel 0 and pixel 1 inverted in bit 0,
source word ``{by, j / 2, r, bx}`` the last source beat's word treated alike, and phase ``p`` the taps of phase 192
with ``p`` XORed into tap 0 and tap 1 inverted in bit 0, so ``p, 0, 0, 32, 32, 0, 0, 0``. The generator stops with
an error if the tile is not uniform.

The ``rounding`` scenario checks the rounding of ``delta``, which random blocks reach too rarely. For ``p2`` below
65,536, ``delta`` takes ``p5`` less ``p3 p4 divFactor`` rounded by a shift of 29 bits. The blocks use three
single samples from ``ROUNDING_SAMPLES`` in ``model/gen_cases.py``, found by a search over sample positions, for
which that product lies 1 to 16 below a rounding point and ``delta0`` lies at a step of its own rounding to a
multiple of 64. An error of one in the rounded product thus moves ``delta`` by 64 and the vertical filter phases
with it. Each block's source is the exact prediction of its model, so every result has cost 0, and the generator
stops with an error unless each block has one valid candidate at such a point and its cost changes when the
rounded product is one higher.

The ``corner`` scenario checks that a reference read right after the write of the same word returns the new word,
after an odd as well as an even number of idle cycles of the bank. It has eight superblocks of four blocks, each
ending on ``last_block``, and its tags start at ``0xA00``. Every block moves below the tile, so each span reads row
127 and no job can start before the last beat of the tile is written. The blocks read only words 8 to 15 of row
127, the last words that the tile packet writes to banks 0 to 7 (address 255). A block either reads words 13 to 15
(banks 5 to 7) or stays within banks 0 to 5.

The last beat writes banks 6 and 7 and completes the rows of the first job, which is launched in the same cycle on
idle lanes and reads its first row 3 cycles later. From then on the read cycles depend on the candidates alone,
not on the stream gaps. Section "Candidate loop" gives the launches of the sub-blocks and the rows of a job, and
the next candidate of a block is launched 288 cycles after the previous one. Measured in simulation, the first
candidate of the next block is launched 270 cycles after the last candidate of a block, and an invalid candidate
in between adds 23 cycles. Every step is even except the last. A read that repeats the previous read of its bank
therefore follows an odd number of idle cycles, and an even number when an invalid candidate lies between the two.
Banks 6 and 7 are first read after 2 idle cycles when the first block reads them, in superblocks 1, 3, 5 and 7.
In superblocks 2, 4, 6 and 8 the first block stays within banks 0 to 5 and its second candidate is invalid, so the
second block reads banks 6 and 7 first, 871 idle cycles after their write. The first blocks of superblocks 1 and 5
also have an invalid second candidate, which moves the first reads of banks 0 to 4 there to the other parity. A
read that the macro skipped after an odd count would return the previous tile's word, and in superblocks 2, 4, 6
and 8 that word changes the cost of the second block.

These counts hold for the loop of this release (section "Testbench"). One more cycle in the solver or on the
reference read path makes the 871 idle cycles even, so a read skipped only after an odd count in banks 6 and 7 is
then missed, although every run still passes. A deeper design therefore needs new timing figures in the generator
and a new superblock order for this scenario.

Banks 0 to 5 are last written a few beats before banks 6 and 7, at times that the stream gaps decide, so the count
before their first read cannot be set from the vectors. The scenario reads each of them first in a block whose
first candidate is its best, because the block's true motion is that candidate's model, and in most superblocks
the previous tile's word there would change the result. The schedule also assumes that the samples of each block
arrive while the previous block is warped, which leaves hundreds of cycles for a few beats.

The generator models the read cycles and stops with an error unless every bank has repeated reads after an odd
and after an even number of idle cycles, and unless the previous tile's word at each bank's first read would
change a result in at least two superblocks. For banks 6 and 7 only superblocks whose first read follows an odd
count are counted. It also stops if a span leaves words 8 to 15 of row 127, or if a block starts or ends on an
invalid candidate.

.. list-table:: Blocks of the degenerate scenario
   :header-rows: 1
   :widths: 10 90

   * - ``blk``
     - case
   * - 0
     - no samples (``smp_last`` on the header)
   * - 1
     - every sample an outlier: ``sx = 600``, ``sy = -513``, a distance of 100, and ``dx = -32768``
   * - 2
     - a single sample
   * - 3
     - five collinear samples
   * - 4
     - every subset gives an invalid shear, so the result is not valid and carries mask ``0x0F``
   * - 5
     - the first candidate has an invalid shear and a removal gives a valid model
   * - 6
     - eight inliers, one of them wrong, and removals are kept
   * - 7
     - samples at the limits: distance equal to THRESH and one above it, ``sx = -512``, ``sx = 511`` and
       ``sy = 512``
   * - 8
     - zoom of 1.3 and 0.8, so that ``p2`` and ``p5`` are clamped
   * - 9
     - one sample repeated four times
   * - 10 to 14
     - ordinary blocks with three samples
   * - 15
     - a flat tile area, so every candidate has the same cost and no removal is kept

File formats
~~~~~~~~~~~~

Every file starts with the line ``// Generated by model/gen_cases.py; do not edit``, which ``$readmemh`` skips.
The other lines hold one hexadecimal item each.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - file
     - digits
     - content
   * - ``coef.hex``
     - 16
     - 193 coefficient words, tap ``k`` in bits ``8k+7:8k``
   * - ``NAME.smp.hex``
     - 17
     - sample stream beats, ``smp_last`` in bit 64 and ``smp_data`` in bits 63:0
   * - ``NAME.ref.hex``
     - 33
     - reference stream beats with their headers, ``ref_last`` in bit 128 and ``ref_data`` in bits 127:0
   * - ``NAME.src.hex``
     - 33
     - source stream beats with their headers, in the same layout
   * - ``NAME.res.hex``
     - 64
     - the expected ``res_data`` of each result, in order
   * - ``NAME.limits.res.hex``
     - 64
     - the same at ``MAX_CANDIDATES`` 1 to 9, one after another (``workload`` only). The generator stops unless
       the results at 0 and at 10 to 15 equal those at 9.
   * - ``NAME.len.hex``
     - 8
     - four counts: sample beats, reference beats, source beats and results
   * - ``NAME.cfg.hex``
     - 2
     - the value to program into ``THRESH``

Each stream file holds the superblocks in order, with the tile packet, the source packet and the block packets of
each superblock in its own file, so you can feed the three streams independently.

``NAME.trace.txt`` lists every block with its samples, every candidate with its mask, ``Det``, parameters, shear,
validity and cost, the sub-block positions of each warped candidate, and the result. The testbench does not read
it, and you can use it to find the first candidate at which the RTL departs from the model.
