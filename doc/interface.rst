PLAICE-LWE interface
====================

PLAICE-LWE takes a stream of block headers and motion samples from the motion-search block on its north edge,
together with a 128x128 reference tile and a 64x64 source block for each 64x64 superblock. For each 16x16 block it
returns the best local warp model on the south edge. An AXI4-Lite slave on the east edge holds the thresholds,
the warp filter coefficients, the memory BIST controls and the status.

Everything that verification needs at the ports and registers is given here. The algorithm that turns samples into
a result is in the plan (section "Estimation algorithm"), and the reference model in ``model/`` implements it bit for bit.

Ports
-----

All ports are synchronous to ``clk_core`` except the AXI4-Lite ports (``clk_axi``), the resets and ``bist_start``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - east
     - core clock, 943 ps
   * - ``rst_core_n``
     - in
     - 1
     - east
     - core domain reset, active low, asynchronous to both clocks
   * - ``smp_valid``, ``smp_ready``, ``smp_last``
     - in, out, in
     - 1
     - north
     - sample stream handshake, last beat of a block
   * - ``smp_data``
     - in
     - 64
     - north
     - block header or motion sample
   * - ``ref_valid``, ``ref_ready``, ``ref_last``
     - in, out, in
     - 1
     - north
     - reference tile stream, last beat of a tile
   * - ``ref_data``
     - in
     - 128
     - north
     - tile header or 16 reference pixels
   * - ``src_valid``, ``src_ready``, ``src_last``
     - in, out, in
     - 1
     - north
     - source block stream, last beat of a source block
   * - ``src_data``
     - in
     - 128
     - north
     - source header or 16 source pixels
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - south
     - result handshake
   * - ``res_data``
     - out
     - 256
     - south
     - result of one block
   * - ``clk_axi``
     - in
     - 1
     - east
     - AXI clock, 1886 ps, rising edges on every second core edge
   * - ``rst_axi_n``
     - in
     - 1
     - east
     - AXI domain reset, active low, asynchronous to both clocks
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - 
     - 
     - east
     - AXI4-Lite write address (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 
     - 
     - east
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 
     - 
     - east
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - 
     - 
     - east
     - AXI4-Lite read address (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 
     - 
     - east
     - AXI4-Lite read data
   * - ``test_mode``
     - in
     - 1
     - east
     - scan test mode, 0 in functional use and in BIST. While it is high every macro is idle and its read data
       comes from a scan-loadable bypass register (see "Scan test").
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - east
     - scan chain inputs and outputs, stitched in the layout (``scan_out`` is 0 in the RTL)
   * - ``bist_start``
     - in
     - 1
     - east
     - asynchronous memory BIST start, acts on its rising edge. Hold it high for at least two core cycles, and
       low for at least two core cycles before each rising edge.
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - east
     - BIST finished, BIST found a fault (static once the test ends)

Every output is driven by a register. Every ``*_ready`` output is low while its domain is in reset, and every
``*_valid`` output is low while its domain is in reset.

North streams
-------------

The three north streams use valid/ready handshakes. A beat is taken on a rising edge of ``clk_core`` where valid
and ready are both high. Each stream is cut into packets by its ``*_last`` bit, and each packet starts with a header
beat that carries the superblock number (``sb``, 8 bits, counting modulo 256).

Sample stream
~~~~~~~~~~~~~

A block packet is one header beat followed by 0 to 8 sample beats, and ``smp_last`` is high on its final beat
(on the header itself for a block with no samples). Sample beats past the eighth are taken and ignored. A
superblock may have any number of blocks, in any order of positions, repeats included.

.. list-table:: Block header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``mv_x``
     - block motion vector, horizontal, signed, 1/8 pixel
   * - 31:16
     - ``mv_y``
     - block motion vector, vertical, signed, 1/8 pixel
   * - 43:32
     - ``tag``
     - block tag, returned in the result
   * - 51:44
     - ``sb``
     - superblock number
   * - 55:52
     - ``blk``
     - block position in the superblock, ``blk[1:0]`` = column, ``blk[3:2]`` = row
   * - 56
     - ``last_block``
     - last block of this superblock
   * - 63:57
     - reserved
     - ignored

.. list-table:: Sample beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``sx``
     - neighbor center minus block center, horizontal, signed, 1/8 pixel
   * - 31:16
     - ``sy``
     - the same, vertical
   * - 47:32
     - ``dx``
     - neighbor center displaced by the neighbor's motion vector, minus the block center displaced by the block's
       motion vector, horizontal, signed, 1/8 pixel
   * - 63:48
     - ``dy``
     - the same, vertical

Sample ``i`` is the ``i``-th sample beat of the packet, counting from 0, and bit ``i`` of every subset mask stands for it.

Reference tile stream
~~~~~~~~~~~~~~~~~~~~~

A tile packet is one header beat and 1,024 pixel beats, with ``ref_last`` on the last pixel beat. Header bits 7:0 are
the superblock number and the rest are ignored. Pixel beat ``k`` (counting from 0 after the header) holds row
``k / 8`` of the tile, pixels ``16 * (k mod 8)`` to ``16 * (k mod 8) + 15``, pixel ``j`` of the beat in bits
``8j+7:8j``. The tile covers the superblock and 32 pixels on every side, so block pixel ``(x, y)`` of block position
``(bx, by)`` is tile pixel ``(32 + 16 bx + x, 32 + 16 by + y)``.

Source block stream
~~~~~~~~~~~~~~~~~~~

A source packet is one header beat and 256 pixel beats, with ``src_last`` on the last pixel beat. Header bits 7:0 are
the superblock number. Pixel beat ``k`` holds row ``k / 4`` of the superblock, pixels ``16 * (k mod 4)`` to
``16 * (k mod 4) + 15``, packed as in the tile stream.

Packets of the wrong length
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile or source packet whose ``*_last`` comes before or after its last pixel beat is discarded. The beats up to and
including the next ``*_last`` are taken and dropped, the sticky flag ``STATUS.framing_error`` is set, and the next
beat is read as a header. A tile that is released while it loads drops the rest of its packet unchecked and sets no
flag. A tile that is found bad after warps have read its first rows has already given those blocks their costs,
and the warps of its superblock that start later read the rows of the next tile to arrive, so the costs of that
superblock are undefined. The superblock still ends with its last block's result. That result releases the
superblock's source block, and the tile held at that moment if it carries the same number. A retransmission of the
tile that arrives later is released as older than the next superblock, and ``sb_drop`` is set.

Order between the streams
~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes the three streams independently. The reference tile of superblock ``n`` is taken once the tile of
superblock ``n - 1`` has been released, which happens after the warp of the last candidate of the last block of
``n - 1``. Its rows are written in order, and a warp starts as soon as every tile row that it reads has been written.
Two source blocks are held, so the source block of ``n + 1`` is taken while superblock ``n`` is being estimated.

A block of superblock ``s`` is estimated only against a tile and a source block of the same superblock number.
Numbers are compared modulo 256, and ``a`` is older than ``b`` when ``(b - a) mod 256`` lies in 1 to 127. The oldest
item of each stream (the block at the head of the sample stream, the tile being loaded or held, the oldest held
source block) is compared with the newest of the three. Whatever is older than the newest is discarded: a block is
dropped with no result, and a tile or source block is released. The sticky flag ``STATUS.sb_drop`` is set. In normal
operation the numbers agree and nothing is discarded. After a core reset they realign the three streams on the
first superblock that all three still hold in full, and a stream that already stands there loses nothing. The
superblock numbers that the three streams hold at once must lie within 127 of one another. Otherwise the outcome
is undefined until a core reset.

After a core reset each north stream discards the beats up to and including its next ``*_last`` before it reads a
header, because the neighbor may be in the middle of a packet. The tile and source streams discard at once, and the
sample stream discards only once the coefficients are loaded. This holds for the power-on reset too, so a neighbor
that starts its streams at a packet boundary must lead each stream with one beat that has ``*_last`` set. That beat is
discarded.

Result stream
~~~~~~~~~~~~~

One result is returned for each block that is estimated, in the order of the block headers. ``res_data`` is held
until ``res_ready`` takes it. Backpressure stops the estimation once one finished result is waiting.

.. list-table:: Result
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``p0``
     - horizontal translation of the best model, signed, 1/65536 pixel (tile coordinates)
   * - 63:32
     - ``p1``
     - vertical translation, signed
   * - 95:64, 127:96
     - ``p2``, ``p3``
     - first row of the affine matrix, signed, 1/65536
   * - 159:128, 191:160
     - ``p4``, ``p5``
     - second row of the affine matrix, signed, 1/65536
   * - 207:192
     - ``cost``
     - SAD of the best model, ``0xFFFF`` if no model was valid
   * - 215:208
     - ``mask``
     - samples used by the best model (the first candidate's when none was valid)
   * - 219:216
     - ``candidates``
     - candidates evaluated, 1 to 9 and at most the candidate limit (the first candidate counts even when its
       subset is empty)
   * - 223:220
     - ``blk``
     - block position, from the header
   * - 235:224
     - ``tag``
     - block tag, from the header
   * - 243:236
     - ``sb``
     - superblock number, from the header
   * - 244
     - ``valid``
     - a valid model was found
   * - 245
     - ``last_block``
     - from the header
   * - 253:246
     - ``inliers``
     - samples that passed outlier rejection
   * - 255:254
     - reserved
     - 0

When ``valid`` is 0, ``p0`` to ``p5`` are 0.

AXI4-Lite slave
---------------

The slave has one 32-bit data bus and 12-bit byte addresses. Addresses are word aligned, and bits 1:0 are ignored.
It serves one access at a time. A write waits only when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, so a
read is taken before a write whose address or data has not arrived. When a write and a read are both waiting, the
write is taken first. The slave raises ``s_axi_awready`` and ``s_axi_wready`` together, or ``s_axi_arready``, for one
cycle, and takes the access only if its valids are still high on that edge. Otherwise nothing is taken, and the
slave waits for the next access. ``s_axi_bvalid`` or ``s_axi_rvalid`` rises on the handshake edge of a ``THRESH``
access, and one AXI edge later for every other address. The response waits for its ready, and the next access is
taken after the response has been accepted. A write with ``s_axi_wstrb`` other than ``4'b1111`` is refused with
SLVERR and changes nothing. Every access to an unmapped address returns SLVERR, and a read of one returns 0. A write
to a read-only register returns OKAY and changes nothing, and a read of a write-only register returns 0 with OKAY. A
sticky flag whose event comes in the same cycle as ``CTRL.clear_flags`` stays set. Bits that the table does not name
read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 14 8 70

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 31:16 block code ``0x4C57``, 15:8 release ``0x04``, 7:0 metal revision (0 in release 4.0), so the
       register reads ``0x4C57_0400``
   * - 0x004
     - ``CONFIG``
     - RO
     - 3:0 ``LANES``, 12:8 number of macros (16 at two lanes)
   * - 0x008
     - ``CTRL``
     - WO
     - 0 ``bist_start`` (writing 1 requests a BIST run), 1 ``clear_flags`` (writing 1 clears the sticky flags of
       ``STATUS``). Reads return 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 ``coef_ready``, 1 ``busy``, 2 ``tile_valid``, 3 ``source_valid``, 4 ``bist_running``, 5 ``bist_done``,
       6 ``bist_fail``, 7 ``bist_refused`` (sticky), 8 ``sb_drop`` (sticky), 9 ``coef_refused`` (sticky),
       10 ``framing_error`` (sticky). ``busy`` is set from the edge that takes a block header until the block's
       result enters the result register or the block is dropped, and while a candidate is in the warp engine. A
       result that only waits at the result port does not count. ``tile_valid`` is set while a complete tile is
       held (0 while a tile loads), and ``source_valid`` while a complete source block is held (0 while one only
       loads).
   * - 0x010
     - ``THRESH``
     - RW
     - 7:0 outlier threshold on the MV distance, 1/8 pixel, reset value 16. A write applies to every sample beat
       taken on or after the AXI edge on which its ``s_axi_bvalid`` rises, and earlier beats use the old value.
       11:8 ``MAX_CANDIDATES``, the candidate limit, reset value 9.
   * - 0x020
     - ``COEF_INDEX``
     - RW
     - 7:0 filter phase of the next coefficient word, 0 to 192
   * - 0x024
     - ``COEF_LO``
     - WO
     - taps 0 to 3 of the staged coefficient word, kept after a commit
   * - 0x028
     - ``COEF_HI``
     - WO
     - taps 4 to 7; the write commits the staged word to every coefficient copy at ``COEF_INDEX`` and increments
       ``COEF_INDEX``
   * - 0x030
     - ``BIST_FAIL``
     - RO
     - one fail bit for each macro (numbering below)
   * - 0x034
     - ``BIST_CYCLES``
     - RO
     - 15:0 core cycles of the last BIST run, from start to ``bist_done``. While a run is in progress it reads
       the cycles so far.
   * - 0x040
     - ``RESULTS``
     - RO
     - 15:0 results returned since the core reset, modulo 65536

The metal revision in ``ID`` bits 7:0 is not a register. Each bit is taken from a pair of tie cells, one of
each level, placed side by side, and the bit reads the level of the one that its wire is connected to. A change
in the metal layers alone can move that wire to the other tie, so a later metal revision of the block reads a new
value there while every other register stays as described here.

Earlier releases read other values in ``ID`` and ``THRESH``, as the table below shows. Software tells the releases
apart by ``ID``, except releases 1.0 to 1.2, which read the same value.

.. list-table:: ``ID`` and ``MAX_CANDIDATES`` by release
   :header-rows: 1
   :widths: 16 18 66

   * - release
     - ``ID``
     - ``THRESH`` bits 11:8
   * - 1.0, 1.1, 1.2
     - ``0x4C57_0100``
     - no field. Bits 31:8 read 0 and writes to them are ignored, so a block is limited to 9 candidates by its
       samples alone.
   * - 1.3
     - ``0x4C57_0101``
     - ``MAX_CANDIDATES``, made in the metal layers of release 1.2 (metal revision 1). It behaves as in release
       2.0, with the same reset value and write latency.
   * - 2.0
     - ``0x4C57_0200``
     - ``MAX_CANDIDATES``, as described below
   * - 3.0
     - ``0x4C57_0300``
     - ``MAX_CANDIDATES``, as described below
   * - 4.0
     - ``0x4C57_0400``
     - ``MAX_CANDIDATES``, as described below

Candidate limit
~~~~~~~~~~~~~~~

``THRESH.MAX_CANDIDATES`` (bits 11:8) bounds the candidates of each block, the first one included, so that a
faster encoder preset can trade estimation effort for warp cycles. It resets to 9 with the AXI reset and keeps its
value through a core reset. The loop still ends earlier where the samples end it (no sample left to remove, or one
sample kept).

.. list-table:: Values of ``MAX_CANDIDATES``
   :header-rows: 1
   :widths: 16 84

   * - value
     - effect
   * - 1 to 9
     - a block evaluates at most this many candidates
   * - 0
     - the limit never ends the loop, so a block ends where it would at 9
   * - 10 to 15
     - compared as written. No block has more than nine candidates, so a block ends where it would at 9.

Every value reads back as written. At 0, at 9 and at 10 to 15 every result equals that of a block without the
field, and these values cannot be told apart at the ports.

The decision to evaluate another candidate is taken in the core cycle in which the cost of the current candidate
arrives. Candidate ``n`` (the first is 1) is the last one when the limit is not 0 and ``n`` is at least the limit.
The field is held in the AXI domain and retimed by one core register stage, and the compare of ``n`` with the limit
is registered one cycle ahead of the decision. A write that is answered with ``s_axi_bvalid`` on AXI edge ``e``
therefore governs every decision taken in a core cycle that starts at or after the second core edge after ``e``,
and the decisions in earlier cycles use the old value. Release 1.3 has the same latency.

Change the field only while ``STATUS.busy`` is 0. A write while a block is in flight changes the limit for the
decisions that follow it, so that block still gets between 1 and 9 candidates, and at least as many as it had
evaluated when the new value applied.

Tap ``k`` of a coefficient word is a signed byte in bits ``8k+7:8k`` of the 64-bit word (``COEF_LO`` holds bits
31:0). ``STATUS.coef_ready`` is set when phase 192 is committed, and cleared by a core reset and by a BIST run.

Coefficient writes
~~~~~~~~~~~~~~~~~~

Writes to ``COEF_INDEX``, ``COEF_LO`` and ``COEF_HI`` while ``STATUS.busy`` or ``STATUS.bist_running`` is set are
refused with SLVERR, change nothing and set ``STATUS.coef_refused``. A ``COEF_INDEX`` write ignores bits 31:8, and
one whose bits 7:0 exceed 192 is refused the same way, as is a write to ``COEF_HI`` while ``COEF_INDEX`` is above 192
(after phase 192 has been committed). A write with a bad strobe sets no flag, even while ``STATUS.busy`` is set.
While the estimator is idle, the committed word is written to every copy in the same cycle.

Macro numbering
~~~~~~~~~~~~~~~

Bits 0 to 7 of ``BIST_FAIL`` are the reference banks 0 to 7, bits 8 to 11 the source macros 0 to 3 (buffer 0 is
macros 8 and 9), and bits 12 and up the coefficient copies, two for each lane (horizontal filter first).

Memory BIST
-----------

A BIST run is requested by writing 1 to ``CTRL.bist_start`` or by a rising edge of ``bist_start``. The request first
closes ``smp_ready``, ``ref_ready`` and ``src_ready`` for two cycles and then checks that the estimator holds no block,
candidate, superblock, tile or source block and that no stream is in the middle of a packet. If so, March C- runs on
every macro in parallel at the core clock: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
with all-zero and all-one words. Otherwise the request is refused, ``STATUS.bist_refused`` is set and the streams
open again. A request while a run is in progress is refused. A result that waits at the result port does not count,
and it stays there through the run. A stream that is only discarding up to its first ``*_last`` after a core reset
counts as idle, the reference stream only if no beat is taken on the edge on which the request lowers ``ref_ready``.

During a run ``STATUS.bist_running`` is set and the north readies stay low. At its end ``bist_done`` rises,
``bist_fail`` is the OR of ``BIST_FAIL``, and both stay as they are until the next run or a core reset. The run takes
at most 3,000 core cycles. March C- leaves every macro holding its last pattern, so the run clears
``STATUS.coef_ready``, the tile and both source blocks: sample intake then waits for new coefficients, and no block
is estimated before a new tile and source block have been loaded.

Scan test
---------

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, on the core and AXI clock pins, which both
carry the scan clock during test. ``scan_en`` high shifts every chain by one flop on each rising edge, and a chain
inverts its data at every flop. ``test_mode`` must be high from the first shift cycle to the last capture cycle,
and it may change only while the clocks are stopped.

While ``test_mode`` is high, no macro is read or written. Each macro wrapper instead holds a 64-bit bypass word
that it captures on every rising edge from the request in front of its macro: write data XOR the address on bits 0
to 7, write data XOR the chip enable request on bit 8, write data XOR the write enable on bit 9, and write data on
bits 10 to 63. In the reference banks and the coefficient copies, bit 8 also takes the wrapper's repeated-read
match, which is low from the second edge in test mode on unless the chains load its state. The read data and the
BIST compare of that wrapper take the bypass word in place of the macro's output. The bypass words are part of the chains, so a capture cycle (``scan_en`` low) loads each of them from the
request that the scanned state presents, and loads every register that reads a macro from a bypass word.
``bist_start`` and ``CTRL.bist_start`` keep their function in test mode. A BIST run then compares bypass words,
whose bit 8 is the complement of the expected data on every read, so it ends with every bit of ``BIST_FAIL`` set and
``bist_fail`` high. Such a run says nothing about the macros.

To leave test mode, stop the clocks, lower ``scan_en``, start the clocks and hold both resets for at least their
minimum lengths (see "Clocks and resets") with ``test_mode`` still high, stop the clocks again, lower ``test_mode``,
and release the resets. Until ``test_mode`` falls the macros stay idle, and the resets clear whatever state the last
pattern left.

Macro clocks
------------

Every macro's clock is gated inside its wrapper. While ``test_mode`` is low, a macro sees a rising clock edge in
exactly the core cycles in which its ``ce_in`` is high, and in no other cycle. The accesses that open it are the
functional reads and writes, the coefficient commits and the March C- operations of a BIST run. A macro clock does not run during a core reset
unless the macro is accessed, and the units never access a macro in reset. While ``test_mode`` is high every gate
is held open, so each macro sees every rising edge of the scan clock, with ``ce_in`` low.

Read data is used only in the cycle after the read. Outside test mode the macro receives no edge between accesses,
and its output keeps the last word read, which no register takes. The timing at the ports and the results are those of a block
whose macros are clocked on every edge.

Clocks and resets
-----------------

``clk_axi`` is ``clk_core`` divided by two outside the block, and both are timed as one synchronous pair. Requests
from the AXI domain to the core domain and their answers use toggles, one per access, so two accesses on consecutive
AXI edges are never merged.

Each reset pin is asynchronous. It is taken through a two-flop synchronizer in its own domain, for assertion and
release alike, and the clock of its domain must run while it is low. ``rst_core_n`` must be
held low for at least 8 core cycles and ``rst_axi_n`` for at least 4 AXI cycles. They may be asserted in any order
and overlap in any way.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - reset
     - effect
   * - core alone
     - ``smp_ready``, ``ref_ready`` and ``src_ready`` fall on the third core edge after the assertion, and the AXI
       readies at the next AXI edge. An AXI access already accepted completes with its normal response before the
       core units enter reset, on the seventh core edge after the assertion. Coefficients, tile, source blocks, blocks in progress,
       the result register, status and BIST results are cleared, and ``res_valid`` falls. AXI registers
       (``THRESH`` with ``MAX_CANDIDATES``) keep their values. Each north stream then discards up to its next ``*_last``.
   * - AXI alone
     - the AXI readies and valids fall on the third AXI edge after the assertion, ``THRESH`` returns to 16 with ``MAX_CANDIDATES`` at 9, and
       ``smp_ready`` falls and stays low until the AXI domain is out of reset. The core domain keeps its coefficients, tile, source blocks and blocks in progress.
       An access taken before the reset is served once or dropped, and one whose valids fall in the reset is not taken.
   * - both
     - as both rows above.

After a core reset ``ref_ready`` and ``src_ready`` can rise on the seventh core edge after the release, and
``smp_ready`` only once the coefficients are loaded (``STATUS.coef_ready``).
