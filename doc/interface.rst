Lachute-T1D interface
=====================

Lachute-T1D (``t1d_array``) decodes JPEG 2000 code-blocks (ITU-T T.800, Annex D, with the MQ decoder of Annex C) in four lanes. Code-blocks arrive from the tier-2 parser as AXI4-Stream packets on ``cs_*``, and the decoded coefficients leave towards the wavelet stage on ``coef_*``. Software controls the array over an AHB-Lite slave port. This document specifies what is seen at those ports and in the registers. Internal structure is in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 135 MHz core clock (lanes, feeder, gather, memory BIST)
   * - ``rst_core_n``
     - in
     - active-low reset of the core domain, asserted asynchronously
   * - ``clk_ahb``
     - in
     - 100 MHz AHB-Lite clock, asynchronous to ``clk_core``
   * - ``rst_ahb_n``
     - in
     - active-low reset of the AHB domain, asserted asynchronously

Each reset is released inside its domain through a two-stage reset synchronizer, so the logic of a domain leaves reset on the second rising clock edge after its reset input rises. This count, and every count in this document from the rise of a reset, assumes that the reset input rises at least the recovery time of the synchronizer's flops before the first of those edges, and a rise closer to that edge can add one edge.

Codestream input
----------------

The codestream port is an AXI4-Stream slave with a 64-bit data path. A transfer takes place on a rising edge of ``clk_core`` where ``cs_tvalid`` and ``cs_tready`` are both high. ``cs_tready`` is 1 after an edge only if the previous edge saw ``cs_tvalid`` high, so an idle array takes a beat on the third edge that sees it.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cs_tdata[63:0]``
     - in
     - header or segment bytes
   * - ``cs_tkeep[7:0]``
     - in
     - valid bytes of the last beat
   * - ``cs_tlast``
     - in
     - last beat of a packet
   * - ``cs_tvalid``
     - in
     - beat valid
   * - ``cs_tready``
     - out
     - beat accepted

One packet carries one code-block. Its first beat is the header below. The following beats carry the codeword segment, eight bytes a beat, with the first byte of the segment in ``cs_tdata[7:0]`` of the second beat and byte ``i`` of a beat in ``cs_tdata[8i+7:8i]``. On the last beat ``cs_tkeep`` marks the valid bytes, which must start at bit 0 and be contiguous. A last beat may have ``cs_tkeep`` 0, and then carries no segment byte. ``cs_tkeep`` is ignored on every other beat, and every other segment beat counts as eight bytes. A packet of one beat carries a header and no segment.

Code-block header
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - legal values
   * - 15:0
     - tag, copied to every coefficient beat of the block
     - any
   * - 17:16
     - subband: 0 LL, 1 HL, 2 LH, 3 HH
     - any
   * - 23:18
     - width ``W`` in samples
     - 1 to 32
   * - 29:24
     - height ``H`` in samples
     - 1 to 32
   * - 33:30
     - zero bit-planes ``P`` (missing most significant planes)
     - 0 to ``Mb``
   * - 37:34
     - magnitude bit-planes ``Mb``
     - 1 to 12
   * - 43:38
     - coding passes ``N``
     - 0 to ``3(Mb - P) - 2``, and 0 when ``P`` = ``Mb``
   * - 54:44
     - segment length ``L`` in bytes
     - 0 to 1,024
   * - 63:55
     - reserved
     - 0

The block is coded with the default code-block style of ITU-T T.800: one codeword segment for all passes, no arithmetic-coder bypass, no context reset, no termination on each pass, no vertically causal context and no segmentation symbols. The first pass is a cleanup pass on bit-plane ``Mb - P - 1``, where plane 0 is the least significant, and passes then follow in the order significance propagation, magnitude refinement, cleanup, one bit-plane lower each time. The zero-coding context table follows the subband (LL and LH share one, HL has horizontal and vertical swapped, HH has its own).

Segment bytes are read as T.800 C.3.4 describes. After a 0xFF byte, a byte of 0x90 or more is a marker: the decoder then feeds 1 bits and reads no further byte. A byte from 0x80 to 0x8F after 0xFF is data, and its most significant bit is added at the weight of the least significant bit of the 0xFF, as the carry that the encoder left there. Bytes beyond the segment length read as 0xFF.

Errors and limits
~~~~~~~~~~~~~~~~~

A header is malformed when a field lies outside its legal values above, with the segment length excepted. A malformed packet is consumed up to its ``cs_tlast`` beat and dropped, and ``ERR.HDR_ERR`` is set. A well-formed header with ``L`` over 1,024 is dropped the same way and sets ``ERR.SEG_ERR``. A dropped packet gives no coefficients and is not counted in ``BLOCK_COUNT``.

The segment of a packet has ``R`` bytes: 0 for a packet of one beat, else eight times its segment beats less one, plus the ones in the last beat's ``cs_tkeep``. When ``R`` differs from ``L``, ``ERR.PKT_ERR`` is set and the block is still decoded, from its first ``min(R, L)`` bytes. Bytes past ``L`` are discarded. A block is decoded once its first ``min(R, L)`` bytes are in its lane, so with ``R`` over ``L`` its coefficients may leave before the packet's ``cs_tlast`` beat.

A block with ``N`` = 0 is decoded as all zero and gives its full set of coefficient beats.

Coefficient output
------------------

The coefficient port is a valid/ready master. A beat is taken on a rising edge of ``clk_core`` where ``coef_valid`` and ``coef_ready`` are both high. Once ``coef_valid`` is high it stays high, with every ``coef_*`` output stable, until the beat is taken. While ``coef_valid`` is 0 the other ``coef_*`` outputs carry no meaning.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``coef_data[79:0]``
     - out
     - four coefficients of one stripe column
   * - ``coef_tag[15:0]``
     - out
     - the block's header tag
   * - ``coef_last``
     - out
     - last beat of the block
   * - ``coef_valid``
     - out
     - beat valid
   * - ``coef_ready``
     - in
     - beat accepted

A block leaves as ``W`` times ``ceil(H/4)`` beats without interleaving, stripe by stripe from the top and column by column from the left within each stripe. For stripe ``s`` and column ``x``, ``coef_data[20k+19:20k]`` holds the sample at row ``4s+k`` and column ``x``, for ``k`` from 0 to 3. Rows at or below ``H`` read as zero. A 32x32 block gives 256 beats.

Blocks leave in an order that may differ from their arrival order, and the tag identifies each. The beats of one block are contiguous. Blocks that one lane decoded leave in the order in which that lane took them. When several lanes have a finished block in the same cycle, the gather serves them in round-robin order from the lane after the one it served last. The lane that takes a given block is not specified.

Coefficient value
~~~~~~~~~~~~~~~~~

Each coefficient is a 20-bit two's-complement integer in units of half the step of magnitude plane 0. Let ``m`` be the sample's decoded magnitude, with bit ``p`` from bit-plane ``p``, and let ``K`` be the bit-plane of the block's last coding pass. Planes below ``K`` are cleared, giving ``m'``. A sample that is not significant after the last pass reads 0. A significant sample reads ``2m' + 2^K``, negated when its sign bit is 1. The largest magnitude is 8,191.

Throughput
~~~~~~~~~~

A lane decodes a block of ``D`` decisions within ``D/1.5 + 64`` cycles for each of its coding passes. The cycles are counted from the start of the block's first pass to the end of its last pass with the pipeline drained, less the cycles in which a pass waits for the previous block's readout. A pass waits for that readout only before a column that the readout has not yet read. The readout is bounded by the coefficient port, at one beat a cycle. A block's first coefficient beat leaves no earlier than the end of its last pass, so the time from a block's last codestream beat to its first coefficient beat, on an otherwise idle array with ``coef_ready`` high, bounds its decode time from above. The array must sustain a codestream of 250 Mbit/s, 1.85 bits a cycle of ``clk_core``, counted as the segment bytes taken on ``cs_*``, with all four lanes busy on cleanup-heavy 32x32 blocks whose segments end at a pass boundary.

The lanes are identical, so on an otherwise idle array with ``coef_ready`` high a block takes the same number of cycles from its last codestream beat to its first coefficient beat in every lane.

A packet of one beat with ``L`` = 0 has an empty segment, which decodes as all zero in every pass, so its decode time is fixed by its header. On an otherwise idle array with ``coef_ready`` high, its first coefficient beat leaves exactly 21 cycles after its header beat when ``N`` is 0. Each pass then adds exactly 7 cycles when it is a significance propagation or magnitude refinement pass in a block of one stripe, and exactly ``7 + S`` cycles when it is a cleanup pass in a block of one column and ``4S`` rows.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type, NONSEQ (2) and SEQ (3) are transfers
   * - ``ahb_hwrite``
     - in
     - write when 1
   * - ``ahb_hsize[2:0]``
     - in
     - ignored, every access is a 32-bit word access
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the bus's ready, qualifies the address phase
   * - ``ahb_hreadyout``
     - out
     - 0 from an AHB reset until the port is ready, else 1
   * - ``ahb_hrdata[31:0]``
     - out
     - read data, in the data phase
   * - ``ahb_hresp``
     - out
     - always 0 (OKAY)
   * - ``ahb_irq``
     - out
     - interrupt, active high, level

An address phase is taken on a rising edge of ``clk_ahb`` where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Once the port is ready the slave adds no wait state: write data is taken and read data is driven in the following cycle. The register is selected by ``ahb_haddr[11:2]``. Reads of unmapped addresses return 0, and writes to them and to read-only registers are ignored.

The port carries out no transfer from the assertion of ``rst_ahb_n`` until ``ahb_hreadyout`` rises on the sixth rising edge of ``clk_ahb`` after ``rst_ahb_n`` rises. By then the ``STATUS`` and ``BLOCK_COUNT`` synchronizers hold the core domain's values, even when their first stage resolves a cycle late. While ``ahb_hready`` follows this slave, an address phase offered through the reset is taken on the seventh edge. Another slave's data phase can still raise ``ahb_hready`` during the reset, so the bus may take an address phase for this port then, and its data phase waits. Every data phase of this slave that is open when ``ahb_hreadyout`` rises ends on the seventh edge with OKAY:

.. list-table::
   :header-rows: 1

   * - transfer
     - result
   * - read
     - the value that the register holds when ``ahb_hreadyout`` rises
   * - write whose address phase was taken before ``rst_ahb_n`` fell
     - none, as if the write was carried out before the reset
   * - write whose address phase was taken after ``rst_ahb_n`` fell
     - carried out on the seventh edge, so a read whose address phase is taken on that edge returns the new value

If ``rst_core_n`` is low at any time from five cycles before such a write's address phase until ``ahb_hreadyout`` rises, the write may be lost, and it is lost if ``rst_core_n`` stays low over that whole wait. With both domains in reset the port cannot tell a waiting write from its unknown state at power-up.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54314440
     - [31:8] identification (0x543144), [7:0] ``REVISION`` (0x40), each bit set by a tie cell that a change in metal alone can swap
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000000F
     - [3:0] ``LANE_EN``, one bit a lane
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [3:0] ``LANE_BUSY``, [4] ``FEEDER_BUSY``, [5] ``BIST_BUSY``
   * - 0x00C
     - ``ERR``
     - W1C
     - 0
     - [0] ``HDR_ERR``, [1] ``SEG_ERR``, [2] ``PKT_ERR``, [3] ``BIST_DONE``, [4] ``BLOCK_DONE``
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0
     - [4:0], one enable for each ``ERR`` bit
   * - 0x014
     - ``BLOCK_COUNT``
     - RO
     - 0
     - blocks whose last coefficient beat has been taken, modulo 2^32
   * - 0x018
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] ``START``, write 1 to request memory BIST
   * - 0x01C
     - ``BIST_RESULT``
     - RO
     - 0
     - [15:0] ``FAIL``, bit ``4n+k`` for lane ``n`` and memory ``k``

``REVISION[7:4]`` counts the builds of all layers and ``REVISION[3:0]`` the changes in metal alone made on the current build. Releases 1.x share build 0, so release 1.2 reads 0x00 and release 1.3 reads 0x01. Release 2.0 is build 1 and reads 0x10, release 3.0 is build 2 and reads 0x20, release 4.0 is build 3 and reads 0x30, and release 5.0 is build 4 and reads 0x40. The next change in metal alone on release 5.0 reads 0x41, the one after it 0x42, and a new build of all layers sets the low half back to 0.

``ahb_irq`` is 1 while some bit is 1 in both ``ERR`` and ``IRQ_EN``. It is registered in the AHB domain and follows ``ERR`` and ``IRQ_EN`` on the ``clk_ahb`` edge at which either of them changes.

``LANE_EN`` bit ``n`` lets the feeder give new blocks to lane ``n``. A header beat taken from the second rising edge of ``clk_core`` after the ``clk_ahb`` edge that ends the ``CTRL`` write's data phase goes only to lanes that the write enables. A block already in a lane when its bit is cleared is decoded and sent as usual. With no lane enabled, the feeder still drops every packet that it would not decode, and holds ``cs_tready`` low after the first header beat of a packet that it would decode (well formed, with ``L`` at most 1,024) until a lane is enabled.

Bits of ``CTRL`` and ``IRQ_EN`` above their fields, and every bit of ``BIST_CTRL``, read as 0.

``STATUS`` and ``BLOCK_COUNT`` are read through synchronizers. A read shows a change in the core domain when its address phase is taken on the fourth rising edge of ``clk_ahb`` after the ``clk_core`` edge that makes the change, or later, and an earlier read may show the old value. ``LANE_BUSY`` bit ``n`` is 1 while lane ``n`` holds a block in either codeword buffer or reads one out. While a packet is being passed to lane ``n`` the bit may read 0 or 1. It may also read 0 for one core cycle between a block's last pass and the start of its readout. ``FEEDER_BUSY`` is 1 from the edge that takes a header beat without ``cs_tlast`` to the edge that takes the packet's ``cs_tlast`` beat, and 0 for a packet of one beat. ``BIST_BUSY`` is 1 from a BIST request until the run ends, and may stay 1 for up to 8 ``clk_ahb`` cycles after ``ERR.BIST_DONE`` is set. A ``STATUS`` read right behind the ``START`` write shows ``BIST_BUSY`` 1.

The ``ERR`` bits are set by events in the core domain and cleared by writing 1. ``HDR_ERR`` and ``SEG_ERR`` are raised in the core domain within 8 cycles of the header beat. ``PKT_ERR`` is raised once the packet's ``cs_tlast`` beat has been taken and the block's last word has been passed to a lane. Each then reads 1 in ``ERR`` from the fifth rising edge of ``clk_ahb`` after the ``clk_core`` edge that raises it. When a write clears a bit in the same ``clk_ahb`` cycle as an event sets it, the bit stays set. Several events of one kind before software clears the bit set it once. An event raised less than three ``clk_ahb`` periods before ``rst_core_n`` falls may be lost, and so may an event raised while the AHB domain is in reset or before the third rising edge of ``clk_ahb`` after ``rst_ahb_n`` rises.

``BLOCK_DONE`` is set when the AHB domain sees ``BLOCK_COUNT`` advance, that is, when decoded blocks are counted. Blocks counted together set it once, and so does the step from 0xFFFFFFFF to 0. Nothing else sets it. A reset of the core domain returns ``BLOCK_COUNT`` to 0 and sets nothing, and neither does a BIST run, a dropped packet or a reset of the AHB domain. ``ERR.BLOCK_DONE`` reads 1 no later than the fifth rising edge of ``clk_ahb`` after the ``clk_core`` edge that takes the block's last coefficient beat, and a read of ``BLOCK_COUNT`` whose address phase follows the cycle in which the bit became 1 returns the count that set it or a later one. Software therefore clears ``BLOCK_DONE`` first and then reads ``BLOCK_COUNT``, and compares it with the last count it saw.

``BLOCK_DONE`` reports progress, not an error, and is set by nearly every block, so software that tests ``ERR`` for errors masks it with 0xF. ``ERR[4]`` and ``IRQ_EN[4]`` exist in every revision except 0x00, so software finds them by a ``REVISION`` other than 0x00. On revision 0x00 they read 0 and ignore writes.

In ``BIST_RESULT``, memory ``k`` is ``u_cw0`` (0), ``u_cw1`` (1), ``u_state`` (2) and ``u_mag`` (3). A bit is 1 when a read of that memory returned a value other than the one expected. The register is cleared when a run starts and holds its result until the next run. A ``START`` write while ``BIST_BUSY`` is 1 is ignored.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL.START`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all sixteen SRAMs at the core clock, lanes in parallel, with all data bits of a word equal. The two-port ``u_state`` is written through port A and read through both ports. The sequence is:

1. The feeder accepts the rest of a packet in progress, up to its ``cs_tlast`` beat, and then holds ``cs_tready`` low.
2. The array waits until every lane has decoded and sent every block it holds, and the gather is empty.
3. Every SRAM's ``MEN`` is held low for a cycle on each side of each ``BIST_EN`` change, and the march runs.
4. ``BIST_RESULT`` is written and ``ERR.BIST_DONE`` is set, at most 2,700 core cycles after the later of the ``START`` write and the last beat that steps 1 and 2 wait for (the ``cs_tlast`` beat of a packet in progress and the last coefficient beat of the blocks held). Both codeword buffers of every lane are then empty, and ``cs_tready`` rises again.

The march leaves the SRAMs' contents undefined for decoding. The next block is decoded correctly, because no memory is read before it is written in a block.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional and BIST modes
   * - ``test_mode``
     - in
     - clock-gate bypass and test control, 0 in functional and BIST modes
   * - ``scan_in[20:0]``
     - in
     - scan chain inputs
   * - ``scan_out[20:0]``
     - out
     - scan chain outputs, without meaning outside shift mode

Chains 0 to 15 run through the lanes, four a lane (chain ``4n+c`` is chain ``c`` of lane ``n``). Chains 16 to 19 hold the top's ``clk_core`` registers and chain 20 its ``clk_ahb`` registers. Scan shift runs at 25 MHz on both clocks. Scan leaves every register in an unknown state, so both resets are applied after test mode and before functional use.

Resets of one domain
--------------------

``rst_core_n`` alone resets the lanes, the feeder, the gather and the BIST sequencer. Blocks in flight are lost, and a packet in progress is abandoned. While the core domain is in reset ``cs_tready`` and ``coef_valid`` are 0, and after reset the feeder takes the next beat as a header. A beat offered through the reset is taken on the fifth rising edge of ``clk_core`` after ``rst_core_n`` rises, since ``cs_tready`` rises on the fourth. ``BLOCK_COUNT`` reads 0 from the fourth rising edge of ``clk_ahb`` after ``rst_core_n`` falls until the next block is counted, and ``BLOCK_DONE`` is not set by it. An earlier read may return any value. A BIST run in progress is abandoned without ``BIST_DONE``. The AHB registers keep their values, and the AHB port keeps working throughout.

``rst_ahb_n`` alone returns every register to its reset value, so ``LANE_EN`` becomes 0xF, ``ERR`` and ``IRQ_EN`` become 0 and ``ahb_irq`` falls. ``STATUS`` and ``BLOCK_COUNT`` mirror the core domain and keep their values. Decoding continues. A ``START`` write that had not yet reached the core domain may be lost, and a BIST run already started completes with its result lost.

Lane ports
----------

The lane (``t1d_lane``) is hardened once and placed four times. Its ports are for integration only. This section states what a driver of the lane may do and what the lane then shows, so that the lane can be tested at its own ports. Every lane port is registered inside the lane. Inputs are sampled on rising edges of ``clk_core``, and the counts below number those edges.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock and the core reset, released by the lane's own synchronizer
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - test controls
   * - ``scan_out[3:0]``
     - out
     - scan outputs, tied low until the chains are stitched
   * - ``in_valid``, ``in_ready``
     - in, out
     - block words from the feeder
   * - ``in_data[31:0]``
     - in
     - header word or four segment bytes, first byte in bits 7:0
   * - ``in_hdr``
     - in
     - 1 on the two header words, bits 31:0 and then 63:32
   * - ``in_last``
     - in
     - last word of the block
   * - ``in_len[10:0]``
     - in
     - bytes of the segment, valid with ``in_last``
   * - ``out_valid``, ``out_ready``
     - out, in
     - coefficient beats to the gather
   * - ``out_data[79:0]``, ``out_tag[15:0]``, ``out_last``
     - out
     - as on ``coef_*``
   * - ``bist_en``
     - in
     - the SRAMs' BIST ports are in use
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - one operation a cycle on every SRAM of the lane
   * - ``bist_addr[7:0]``, ``bist_wbit``, ``bist_ebit``
     - in
     - address, write bit and expected read bit, each bit repeated over the word
   * - ``bist_clear``
     - in
     - clears ``bist_fail``
   * - ``bist_fail[3:0]``
     - out
     - sticky miscompare flag for each SRAM, in ``BIST_RESULT`` order
   * - ``ctl_enable``
     - in
     - lane enable from ``LANE_EN``
   * - ``ctl_free``
     - out
     - a codeword buffer is free for a new block
   * - ``ctl_busy``
     - out
     - the lane holds a block or reads one out
   * - ``ctl_idle``
     - out
     - no block held, readout done, no BIST operation in flight

Block words
~~~~~~~~~~~

A block goes to the lane as two header words and then its segment words, with ``in_last`` on the final word. A word is taken on a rising edge where ``in_valid`` and ``in_ready`` are both high, and the driver holds a word unchanged until it is taken. ``in_valid`` may be low for any number of cycles between any two words, the two header words included, and between blocks.

.. list-table::
   :header-rows: 1

   * - word
     - ``in_hdr``
     - ``in_data``
     - ``in_last``
   * - first header word
     - 1
     - header bits 31:0
     - 0
   * - second header word
     - 1
     - header bits 63:32
     - 1 for a block without segment words
   * - segment word ``j``
     - 0
     - segment bytes ``4j`` to ``4j + 3``
     - 1 on the final word

The header must be well formed (Code-block header), because the lane does not check it. A block has at most 256 segment words. On the ``in_last`` word ``in_len`` gives the bytes of the segment, at most 1,024 and at most four times the number of segment words, and the lane reads every byte from ``in_len`` on as 0xFF. The rest of the final word may therefore hold any value, and so may ``in_len`` on every other word. The feeder makes the words from a packet's beats, the low half of a beat first, stops at the header's ``L`` bytes, and gives ``min(R, L)`` as ``in_len`` (Errors and limits).

``in_ready`` is the only flow control, so a driver may offer a word whatever ``ctl_free`` and ``ctl_enable`` show. The lane has two codeword buffers. It takes a block while one of them is free, and frees a block's buffer when the block's last pass ends, so ``in_ready`` is 0 while both hold a block. A block's beats leave in the order in which the lane took the blocks.

The lane's clock stops when it has nothing to do, and ``in_valid`` starts it again. ``in_ready`` is registered. It is 1 after an edge at which a buffer could take the word and the lane was busy or saw ``in_valid``, ``bist_en`` or ``bist_clear`` high. On a lane whose ``ctl_idle`` is 1 the first word offered is therefore taken on the second edge that sees ``in_valid`` high, and on a busy lane with a free buffer on the first. After a block's last word the next header is taken on the next edge when the other buffer is free.

Coefficient beats
~~~~~~~~~~~~~~~~~

``out_*`` follow the rules of ``coef_*`` (Coefficient output). A beat is taken on a rising edge where ``out_valid`` and ``out_ready`` are both high, and a beat once offered is held until it is taken. ``out_ready`` may be high or low in any cycle.

Status and enable
~~~~~~~~~~~~~~~~~

The status outputs are registered, so each shows the lane as it was at the edge before.

.. list-table::
   :header-rows: 1

   * - output
     - 1 after an edge at which
   * - ``ctl_free``
     - ``ctl_enable`` was 1 and a codeword buffer was free
   * - ``ctl_busy``
     - a buffer held a block, or a block was being decoded or read out
   * - ``ctl_idle``
     - no buffer held a block, no block was being decoded, read out or received, and no BIST operation was in flight

``ctl_enable`` moves ``ctl_free`` alone, an edge later in each direction. A block in progress when it falls is taken whole, decoded and sent, and so is a block offered while it is low.

Between the end of a block's last pass and the start of its readout, when the lane holds no other block, ``ctl_busy`` reads 0, ``ctl_idle`` reads 1 and ``in_ready`` reads 0 for one cycle. The lane is idle once ``ctl_idle`` has read 1 on two consecutive edges.

Memory BIST port
~~~~~~~~~~~~~~~~

While ``bist_en`` is 1 the four SRAMs take their operations from the ``bist_*`` inputs, one operation a cycle on every SRAM, with every data bit of a write equal to ``bist_wbit``. An operation is ``bist_men`` with ``bist_wen`` for a write or with ``bist_ren`` for a read, and a read is compared with ``bist_ebit`` in every bit. The inputs are registered once in the lane, next to the SRAMs.

``bist_en`` may rise only on an idle lane with ``in_valid`` low, and ``in_valid`` stays low until ``bist_en`` has fallen. ``in_ready`` can read 1 in that time and must be ignored. The SRAMs need ``MEN`` low for a cycle on each side of a ``BIST_EN`` change, so ``bist_men`` is 0 on the edge that sees ``bist_en`` rise and on the edge before the one that sees it fall. An operation or a clear acts only on an edge at which the lane's clock runs, which is an edge after one at which ``in_valid``, ``bist_en`` or ``bist_clear`` was high or the lane was busy. On a lane whose clock has stopped, ``bist_clear`` is therefore held for two edges.

.. list-table::
   :header-rows: 1

   * - ``bist_fail`` bit
     - SRAM
     - set by
   * - 0
     - ``u_cw0``
     - a read that returns a bit other than ``bist_ebit``
   * - 1
     - ``u_cw1``
     - as bit 0
   * - 2
     - ``u_state``
     - as bit 0, through port A or port B, both of which read
   * - 3
     - ``u_mag``
     - as bit 0

A bit stays set, with the clock stopped too, until ``bist_clear`` or the core reset clears it. A clear wins over a compare on the same edge. The run leaves the SRAMs' contents undefined for decoding, and the next block is decoded correctly.

Core reset of the lane
~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` may be asserted at any time, alone and in mid-traffic. Blocks in the lane are lost, a block being received is abandoned, a BIST run is cut off and ``bist_fail`` is cleared. From the assertion, before any edge, ``in_ready``, ``out_valid``, ``ctl_free``, ``ctl_busy``, ``ctl_idle`` and ``bist_fail`` are 0, and they stay 0 in reset and until the third edge after ``rst_core_n`` rises. After that edge ``ctl_idle`` is 1 and ``ctl_free`` follows ``ctl_enable``. A word offered in reset, or in any cycle up to the third edge, raises ``in_ready`` after the third edge and is taken on the fourth. The driver then starts afresh: the next word is a block's first header word, ``bist_en`` is low through the reset, and a BIST run starts over.

Lane cycle counts
~~~~~~~~~~~~~~~~~

Every count below was measured on the RTL and is checked exactly by the lane's testbench (``ports``, ``reset`` and ``bist`` runs). Decode times are counted from the edge that takes a block's last word to the edge that takes its first beat, with ``out_ready`` high and no readout of an earlier block waiting on a column of this one.

.. list-table::
   :header-rows: 1

   * - event
     - count
   * - first word offered to a lane whose ``ctl_idle`` is 1
     - taken on the 2nd edge that sees ``in_valid``
   * - first word offered to a busy lane with a free buffer
     - taken on the 1st edge
   * - word offered through the core reset, or up to the 3rd edge after it
     - ``in_ready`` 1 after the 3rd edge after ``rst_core_n`` rises, taken on the 4th
   * - empty segment (``L`` = 0), ``N`` = 0
     - 14 edges
   * - each further significance propagation or magnitude refinement pass, block of one stripe
     - 7 edges more
   * - each further cleanup pass, block of one column and ``4S`` rows
     - ``7 + S`` edges more
   * - both buffers held, until the decoding block's buffer is free
     - ``in_ready`` rises 6 edges before that block's first beat is taken
   * - read of a failing word, offered on edge ``k``
     - ``bist_fail`` set after edge ``k + 3``
   * - ``bist_clear`` seen on an edge at which the clock runs
     - ``bist_fail`` 0 after the next edge
   * - ``ctl_enable`` changes
     - ``ctl_free`` follows after the next edge

The array's counts follow from these. The feeder puts a header beat's first word before the lane two edges after it takes the beat, and takes the next beat on the edge at which the lane takes the second header word. A packet's second beat is thus taken five cycles after its header beat when the lane that takes it is idle, and four when that lane is busy (Throughput). The gather offers a lane's beat on ``coef_*`` two edges after the lane's ``out_valid`` rises, so an empty-segment block with ``N`` = 0 gives its first coefficient beat 5 + 14 + 2 = 21 cycles after its header beat, and the passes add as at the lane. ``in_valid`` also wakes a lane whose clock is gated, which is the cycle by which an idle lane's count exceeds a busy one's.

A lane decodes a block within ``D/1.5 + 64`` cycles a pass, counted as above. One lane's share of the array's sustained codestream is 62.5 Mbit/s (0.4625 bits a cycle).
