PLAICE-LWE plan
===============

PLAICE-LWE estimates AV1 local warp parameters for one encoder pipe. For each 16x16 block it takes up to eight
motion samples of the neighbors, fits an affine model to a subset of them, warps the reference tile with that
model, and scores the prediction by its SAD against the source block. It tries one subset after another, each chosen
from the last cost, and returns the best model with its cost and subset mask. The block is built flat in ASAP7 and
closes at 1.06 GHz at the SS corner (0.63 V, 100 C), with sixteen ``fakeram_256x64`` macros at two filter lanes.
The requirements are given in the PLAICE-LWE requirements, and the ports and registers in the interface
specification (``doc/interface.rst``).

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
     - macro wrapper with the BIST collar (input multiplexers, registered broadcast, read-data comparator)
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
``lwe_src_buffer`` ``[3:0]`` and of ``lwe_coef_store`` ``[2*LANES-1:0]``.

Macro instances are named for the floorplan: ``u_ref_tile/gen_bank[i].u_sram``, ``u_src_buffer/gen_bank[i].u_sram``
and ``u_coef_store/gen_copy[i].u_sram`` (copy ``2 * lane + direction``, direction 0 horizontal), each holding the
macro as ``u_macro``.

Resets
~~~~~~

``lwe_reset_sync`` holds the two-flop synchronizer, asserted asynchronously, followed by release stages
``stage_n[STAGES-1:0]`` (``stage_n[0]`` is the synchronizer's output). The core domain has five stages. The north
readies and the level ``core_open`` seen by the AXI domain are registers whose next value is
``stage_n[0] & stage_n[4]``, so they fall one edge after the assertion and rise one edge after the units leave
reset. The core units are reset by a register loaded with ``~stage_n[3]``, so they enter reset four edges after the
assertion. By then the AXI domain has seen ``core_open`` fall at its next edge (at most two core edges), and an
access that it took on that edge has been served by the core. The AXI domain has three stages, with ``axi_open``
from ``stage_n[0] & stage_n[2]`` and its units reset from ``~stage_n[1]``. The core takes no request while
``axi_open`` is low and aligns its side of the request toggle to the AXI side.

``lwe_clock_gate`` opens while its local reset is active, so every register behind it sees its synchronous reset.
