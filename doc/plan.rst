Lachute-T1D plan
================

Lachute-T1D is the tier-1 (EBCOT) code-block decoder array of a cinema media-block decoder. It takes JPEG 2000 code-blocks from the tier-2 parser, decodes them in four identical lanes and hands four coefficients a cycle to the wavelet stage. It is built on IHP SG13G2 and runs at 135 MHz, five times the 27 MHz video reference. The decoder chip carries two such arrays, each for a 2K stream at the DCI maximum of 250 Mbit/s. What is seen at the ports and in the registers is specified in the interface document. This document is the specification of the structure, the floorplan and the clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``t1d_array``
     - 1
     - 12,000 of its own
   * - lane partition
     - ``t1d_lane``
     - ``u_lane0`` to ``u_lane3``
     - 16,000 each

The lane is hardened once and placed four times as a macro, with no parameter override. Its size parameter ``WINDOW_COLS`` (stripe columns held in the window and its prefetch queue, 4 to 8) is set in the package ``t1d_pkg`` to 8. The plan set it to bring the lane nearest 16,000 cells, but synthesis put the lane at 29,000 to 32,000 cells at every setting, and only eight columns keep the decoder fed at two decisions a cycle. The lane now synthesizes to about 42,500 cells, within the 48,000 that sign-off allows for its planned size.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 7.407 ns
     - lanes, feeder, gather, memory BIST
   * - ``clk_ahb``
     - 10.0 ns
     - AHB-Lite registers, asynchronous to ``clk_core``

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both clocks in every mode. Timing holds at ``slow_1p08V_125C`` with 5% OCV, and at ``fast_1p32V_m40C``. The SRAMs have no Liberty at -40 C, so the fast corner pairs the cells' ``fast_1p32V_m40C`` with the SRAMs' ``fast_1p32V_m55C``.

Each domain has its own active-low reset, asserted asynchronously and released by a two-stage synchronizer in the domain. Each lane synchronizes ``rst_core_n`` itself. In test mode the synchronizers are bypassed, so that scan controls the reset from the port.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - held by case analysis
   * - ``func``
     - ``constraints/<level>_func.sdc``
     - as listed above
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - ``constraints/<level>_shift.sdc``
     - both at 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``bist``
     - ``constraints/<level>_bist.sdc``
     - as listed above
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``capture``
     - ``constraints/<level>_capture.sdc``
     - both at 40 ns, ``clk_ahb`` rising 20 ns after ``clk_core``
     - ``test_mode`` 1

No mode holds the lanes' ``bist_en`` or the SRAMs' ``*_BIST_EN`` pins. The sequencer raises ``bist_en`` on entering every BIST run and drops it after the flush, at the core clock, and a ``BIST_CTRL`` write starts a run in functional use, so these nets are timed as data in every mode, from the sequencer's register down the lane stack to each lane's register beside its SRAMs and its clock gate's enable. The SRAMs' Liberty has no check on ``*_BIST_EN``, so the lane's constraints hold each of these pins to the largest setup and hold of the pins that it selects, against the clock of its port. The ``bist`` mode therefore holds what ``func`` holds.

In ``capture`` mode ``scan_en`` is timed into every scan enable, as the tester switches it between shift and capture at the shift period, with the budget of the other scan inputs against ``clk_core``. The tester pulses ``clk_ahb`` half a period after ``clk_core`` in capture, so that the two clocks are timed as one and no path between the domains races. In the other modes the two clocks are asynchronous. The layout's constraints leave ``scan_en`` free, so that shift paths get hold repair, and at the array they time it against each domain's own clock. The final timing report of each level times it again in ``capture`` mode.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers. Every input is driven by ``sg13g2_buf_4``, every output drives 20 fF, and inputs may change 0.1 ns after the clock at the earliest.

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay
     - left inside at the slow corner
   * - codestream (``cs_*``), west
     - 3.0 ns each way
     - 7.407 - 3.0 - 0.22 = 4.19 ns
   * - coefficients (``coef_*``), east
     - 3.7 ns each way
     - 7.407 - 3.7 - 0.22 = 3.49 ns
   * - AHB-Lite (``ahb_*``), west
     - 5.5 ns each way
     - 10.0 - 5.5 - 0.22 = 4.28 ns

The requirements give one direction for the codestream and coefficients. The handshake in the other direction (``cs_tready``, ``coef_ready``) takes the same budget, because it goes to the same neighbour. Every top port meets a register within one or two gates, so these budgets leave most of the inside time to the wire across the west or east column.

Lane
----

Each lane holds one code-block in decode while the feeder loads the next into its other codeword buffer. A block is decoded pass by pass, bit-plane by bit-plane, stripe by stripe and column by column.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``lane_ingest``
     - keeps each codeword buffer's header in flip-flops and writes the segment words into the free buffer
   * - ``lane_bytes``
     - reads the current buffer and hands bytes to the MQ decoder with the rules of T.800 C.3.4 (the bit after 0xFF carries, markers and the segment end feed ones)
   * - ``lane_mq``
     - resolves two decisions a cycle, speculating on the second context and on the first MPS/LPS outcome
   * - ``lane_ctx``
     - holds the stripe window, forms ZC, SC, MR, RL and UNI contexts, applies the cleanup pass's run-length and sign shortcuts, and picks the next one or two decisions
   * - ``lane_seq``
     - sequences blocks, bit-planes, passes, stripes and columns, and skips columns with no work
   * - ``lane_update``
     - updates state and magnitudes with forwarding, and writes them back
   * - ``lane_readout``
     - reads magnitudes, significance and signs, reconstructs four coefficients a cycle and sends them to the gather
   * - ``lane_bist``
     - retimes the BIST bus beside the SRAMs and compares read data

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_cw0``, ``u_cw1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - codeword ping-pong, 1,024 segment bytes each
   * - ``u_state``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - significance, visit, refinement and sign of the four samples of each stripe column
   * - ``u_mag``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - twelve magnitude planes of the four samples of each stripe column

The SRAMs, the clock gates and the synchronizers sit behind the wrappers ``sram_1p_256x32``, ``sram_2p_256x16``, ``sram_1p_256x48``, ``clock_gate`` (``sg13g2_slgcp_1``, test enable from ``test_mode``), ``tie_low`` (``sg13g2_tielo``), ``sync_2ff`` and ``reset_sync``. The SRAMs' ``A_DLY`` and ``B_DLY`` are tied to 1, as their datasheet requires.

Decode loop
~~~~~~~~~~~

The decode loop has five stages:

1. S0: the scan picks up to two columns ahead of the decode point and sends their addresses to ``u_state`` in the same cycle, the first to port A and the second to port B.
2. S1: the words return 5.1 to 5.6 ns after the SRAM clock at the slow corner, into registers at the SRAM pins.
3. S2: the word is merged with updates still in flight and enters the window.
4. S3: neighbour sums that the pair in flight cannot change are formed from the window.
5. S4: a single-cycle loop from the window registers back to them selects the contexts of the next one or two decisions with the outcomes of the pair just resolved, resolves them in the MQ decoder, updates the interval and code register, and writes significance, sign and visit bits into the window, the row maps and the column summaries.

In S4 the second decision is resolved for every way the first can end (MPS without renormalization, MPS with a shift of one or two bits, or LPS, each with decision value 0 or 1), and the first decision's compares only select among the results. The window offers two candidate contexts for the second decision, one for each value of the first, so that a zero-coding 1 pairs with its sign, a run-length 1 with the first uniform decision, and the second uniform decision with its sign. Pairs in one context are taken for the refinement and uniform contexts, whose states after one and two updates are looked up early in the cycle. A pair is not formed when it would consume more than 15 code bits, or when the bit after a 0xFF would enter the code register during the first decision. The carry of a byte from 0x80 to 0x8F after 0xFF is added in a cycle of its own.

The loop of S4 is placed between the window and the state SRAM pins. A word reaches the queue two cycles after the scan asks for it, and a queued column takes every change of the rows next to it from the window and the leaving column while it waits, and no write to it can come before it leaves the window, so context formation never sees stale significance. A column leaves the window through port B of ``u_state``, and a read of a column whose write-back is pending takes the forwarded copy. Port A reads the scan's first column in every cycle of the fetch in which the queue has room, and port B its second, unless a write-back or the readout holds port B, which they take in that order. The scan keeps only the words that it asked for. The enables and address selects of both ports come from registers, so only the address itself waits for the scan's choice, which reaches the pins within the cycle. Port B reads a column only beside a read on port A, so the oldest word in flight always comes through port A. A pass therefore needs at least half a cycle for each column that it reads, and more while write-backs or the readout hold port B.

The neighbours in the stripes above and below come from row maps in flip-flops, which hold the significance and sign of the first and last row of every stripe. Per-column summary bits in flip-flops let ``lane_seq`` skip decode cycles for columns with no work:

.. list-table::
   :header-rows: 1

   * - summary bit
     - cleared
     - meaning
   * - written
     - at block start
     - the column has been written in this block; if clear, the column reads as zero
   * - visited
     - at each bit-plane start
     - the column was visited in this plane; if clear, its stored visit bits read as zero
   * - any significant
     - at block start
     - some sample of the column is significant
   * - all significant
     - at block start
     - every sample of the column is significant
   * - cleanup work
     - at each plane start
     - a sample is left for the cleanup pass

Skipping saves decode cycles and never a read that a busy column needs: the window always holds both horizontal neighbours of the column in decode. In the significance propagation pass, a sample that becomes significant makes its neighbours ahead of the scan busy at once, in its own stripe and in the next one. Columns enter the queue two a cycle, each with its row-map bits, and the cleanup pass pairs the run-length decisions of two columns that are not read, so that a sparse block is not held to one column a cycle. A sample's neighbours in another stripe lie only in that stripe's row next to the boundary, so the significance pass counts the stripes above and below through those two rows alone, which the context stage gives the scan from its row maps, with a significance just decided in the last row above forwarded from the window and from the leaving column until the map holds it. In the significance pass the last row of the column in decode counts as significant for the scan until the pass has coded it, because the scan can pass the columns below it in the very cycle of that decision. A pass reads a column only for what it needs of it: its significant samples, and its visit bits where the pass can have work in the column. The refinement pass fetches and reads only the columns with a significant sample, since its contexts count significant neighbours alone and a neighbour column with a significant sample has refinement work of its own. A first refinement counts the window's left or right column only when it is the one beside. Otherwise it takes the last row above and the first row below of the columns on either side from two bits that each column reads from the row maps as it enters the queue, which no refinement changes. The cleanup pass does not read a column that holds no significant sample and has every row visited, and such a column enters the window as visited in every row. Each column with work takes a decode cycle at least, and in the refinement pass a write of the single-port ``u_mag`` too. A pass whose columns carry one decision each therefore runs at one decision a cycle or slower, below the budget's 1.5, and the block stays within its budget through the other passes of its bit-planes. The cleanup pass reads many columns only as the neighbours of a column with work. Two reads a cycle and words that reach the queue two cycles after the scan picks them let the queue of ``WINDOW_COLS - 3`` columns fetch far enough ahead for such a pass to run near the pace of its decisions. When the column in decode leaves and the next one has no work, the next one passes straight to the left position, so a neighbour-only column costs no decode cycle. The prefetch queue is a ring of ``WINDOW_COLS - 3`` columns, and the row maps are read as a column enters it. A column leaving the window waits one cycle in a register of its own before its write-back, and a read of it in that cycle takes the forwarded copy.

Memory use
~~~~~~~~~~

Neither memory is cleared between blocks. A column not yet written in this block reads as zero whatever ``u_state`` holds, and a pass writes only the columns that it changes. ``u_mag`` is written when a sample becomes significant (all twelve planes through the bit mask, zeros above the current plane) and at refinement (one plane). ``u_mag`` has a single port, so a pass write takes it and the readout waits that cycle.

Readout
~~~~~~~

``lane_readout`` starts a block once the block's last pass has drained. It needs no following block to finish. It reads significance and sign through port B of ``u_state`` in cycles without a write-back, ahead of the scan's second column, and the magnitudes from ``u_mag``, and keeps its own copy of the block's written bits, so that a column that the block never wrote reads as zero. It outputs zero for a sample that is not significant, clears the planes below the last decoded one, and adds the reconstruction offset. The next block's passes may start at once, but a pass never writes a column that the readout has not read, and at most one block per lane waits for its readout.

Throughput
~~~~~~~~~~

A block of ``D`` decisions must finish within ``D/1.5 + 64`` cycles for each coding pass. The 64 cycles of a pass cover its pipeline fill and drain. The testbench measures a block from its last codestream beat to its first coefficient beat on an otherwise idle array, which bounds this time from above, and reports the worst ratio as ``block_budget_pct``. The stream must reach 250 Mbit/s, 1.85 bits a cycle, which the sustained workload reports as ``stream_mbit_s``.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``top_feeder``
     - takes packets from ``cs_*``, checks the header and writes header and segment into an enabled lane with a free codeword buffer, 32 bits a cycle
   * - ``top_gather``
     - takes finished blocks from the four lanes, whole blocks in round-robin order, onto ``coef_*`` through a registered slice
   * - ``top_regs``
     - AHB-Lite registers and the crossings to ``clk_core``
   * - ``top_mbist``
     - March C- on all sixteen SRAMs through their BIST ports at the core clock, lanes in parallel

Crossings
~~~~~~~~~

Every signal between the domains passes a two-stage synchronizer. Levels that change rarely (``LANE_EN``) cross as they are. Events (each error kind, the BIST start and the BIST end) cross as toggles. ``BLOCK_COUNT`` crosses Gray-coded. The BIST result is held in a core-domain register that is stable before the BIST end toggle crosses, and is sampled on the AHB side when that toggle arrives.

The core domain's reset state crosses as a level of its own, ``core_alive``, which is 0 from the assertion of the core reset until the first ``clk_core`` edge after its synchronized release, so it is low for at least two core periods (14.8 ns), more than one ``clk_ahb`` period. The AHB side takes an event only while the synchronized level and its one-cycle delay are both 1, and only from the fourth cycle after its own reset. A core reset returns the toggles and ``BLOCK_COUNT`` to 0 at the moment ``core_alive`` falls, and each crosses by its own synchronizer, so the AHB side may see them one cycle apart in either order. Each event is seen a cycle after its synchronizer, which puts it inside the mask either way.

``ERR.BLOCK_DONE`` is the one event that does not cross as a toggle. The AHB side keeps the two lowest bits of the synchronized ``BLOCK_COUNT`` (``count_seen``) and their value a cycle before (``count_prior``), and sets the bit when either differs, under the same mask. Two blocks may be counted on consecutive ``clk_core`` edges, 7.4 ns apart, when two lanes finish together, and the AHB side then sees a step of 2, which changes bit 1 alone. At most two counts fit in one ``clk_ahb`` period, so a step of 3 never reaches the detector. The change costs six registers and about 25 gates in the AHB domain.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a clock gate at the root of its tree, enabled while the lane holds a block, reads out, runs BIST or sees a request. The feeder and the gather share a gate at the root of the top datapath. The enables and the wake requests are formed on the free-running clock, and a port's ready stays low while the logic behind it is gated, so no transfer is taken by a stopped register. The AHB domain is never gated. Idle power, with the lanes waiting and the AHB port alive, must stay under 15% of full-load standard-cell power.

Test
~~~~

Scan uses mux-D flip-flops, swapped after the floorplan and stitched by location after the first global placement. The spare flip-flops join the chains of their clock when they are inserted (see ECO). Each lane has four chains, and the top has four ``clk_core`` chains and one ``clk_ahb`` chain, 21 at the array's ports. The chains of one clock at one level differ in length by at most one flip-flop. A chain never mixes clocks and never ends on the first stage of a synchronizer. Memory BIST runs in the ``bist`` mode.

Floorplan
---------

The die is a 3:2 landscape rectangle of 3,458.9 by 2,305.8 um. The four lanes are stacked north to south as strips of 3,073.9 by 548.1 um with plain channels of 19.7 um between them, all placed R0 at one x. Each lane was sized from the synthesis of the frozen RTL for 53% starting utilization of its cells and SRAMs over its core (see RTL freeze). Release 3.0 keeps its 143 rows and takes the width that brings the die to its outline limit, which the synthesis of release 3.0's RTL fills to 53.8%. The four lanes, their channels and the core margins set the die's height, and the 3:2 ratio its width, so the cells and SRAMs of both levels fill 53.4% of the array's core after placement. Within the core of 3,409.0 um, an east column of 109.9 um (its 100 um minimum and the lanes' 10 um halo) holds the gather beside the coefficient pins, so the four 80-bit buses leave the lanes' east edges straight into it. The west column of 225.1 um between the core edge and the lanes takes the rest and holds the feeder, the registers and the BIST sequencer beside the codestream and AHB pins. The top has about 3,100 cells of its own, so both columns are lightly filled.

Inside a lane the four SRAMs stand in a row along the north edge, pins facing south towards the logic, in data-flow order from west to east: ``u_cw0``, ``u_cw1``, ``u_state``, ``u_mag``. Their widths add up to about 1,850 um. The MQ decoder, the window, the update logic and the row maps sit below ``u_state``, ingest and byte fetch at the west end, and the readout at the east end. The lane's block input, BIST, control, clock, reset and test pins are on its west edge and its coefficient output on the east edge.

Clock tree
----------

The ``clk_core`` pin is at the middle of the west edge. Every clock port drives one ``sg13g2_buf_16`` placed in the row beside its pin, so that the trunk starts at a cell. Without it the router ran the AHB trunk along the west edge past the AHB pins to the first buffers, at minimum width. The trunks of both levels, from the port to the last buffer level above the leaves, are routed at twice minimum width with the layers' own spacing. A doubled spacing left no room for a full-width step beside the Metal5 pads of the lane's supply vias, so the router drew those steps at minimum width. The SRAM clock pins hang on an early branch at least 0.8 ns ahead of the flip-flops at the slow corner, and ``u_state``'s pins lead by 1.0 ns, behind delay cells of their own. The read path is up to 5.6 ns, the address hold time 0.85 ns and the ``u_mag`` data and mask hold time 1.08 ns. With a clock-to-output of 0.35 ns and 0.05 ns of hold uncertainty, the ``u_mag`` data and mask pins break even at a lead of 0.78 ns (0.80 ns with 5% OCV on the clock-to-output), and an early branch of 0.5 ns leaves them -0.28 ns of hold slack. Hold buffers on the SRAM inputs, which have ample setup slack, make up any shortfall. The lane's gated tree is built of inverters of size 8 and 16 at most 150 um apart, and its leaf clusters span at most 40 um behind inverters of size 4. Routing makes each stage on a widened trunk slower than the tree builder's estimate, and a size-4 stage up to 0.04 ns slower, so that along the chains of 20 to 40 stages of the lane's long tree the flip-flops at its west end lost up to 0.1 ns more than those at its east end.

The SRAM read path then has 7.407 - 0.22 - 5.6 x 1.05 = 1.31 ns for wire and setup, plus the early branch. The scan's logic drives ``u_state``'s address pins within the cycle. Their setup time at the slow corner is -0.20 ns at most, so with a lead of 1.0 ns a path from a flip-flop through that logic has 7.407 - 1.0 - 0.22 + 0.20 = 6.39 ns, from which the flip-flop's clock-to-output of about 0.4 ns and 5% OCV on the path and on the two clock branches past their common point come off. A larger lead takes that time away. At 1.0 ns the address hold time of 0.85 ns and the write data and mask hold time of 0.83 ns leave about 0.45 ns of hold slack.

Power grid and IR drop
----------------------

There is one supply, VDD and VSS at 1.2 V nominal, 1.08 V at the slow corner and 1.32 V at the fast corner. In the kit's LEF, Metal4 and TopMetal1 are vertical, Metal5 and TopMetal2 horizontal.

The lane has horizontal Metal1 rails, horizontal Metal5 straps across the SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps that form its supply pins. Over the lanes the top owns only TopMetal2. Its straps run north to south, against that layer's preferred direction, each exactly over a lane TopMetal1 strap of the same net and joined to it by vias along the whole overlap. Because all lanes are placed R0 at one x, each top strap serves all four. Supply bars in the north and south core margins join the straps to the taps.

Each top strap stops short of the bars and reaches its own bar on TopMetal1. This jumper is as wide as the lane strap below it (2.2 um) from the strap's end to the bar, and widens to 6 um under the bar, where two columns of four TopVia2 cuts at 2 um pitch, eight cuts in all, join it to the bar. The VSS straps pass under the inner VDD bar to reach theirs. A strap that merges into a bar on TopMetal2 is not used, because the drop solver models a strap drawn against its layer's direction as joined to such a bar at one end only. When the VDD straps were drawn that way, the solver joined every one of them to the north bar alone and put 86% of the VDD current on the north taps.

The top's west and east columns have Metal1 rails and TopMetal1 straps 4 um wide at a pitch of 25.2 um, VDD and VSS alternating, which run out over the bars. Each column's straps start at its outer edge, where the clock ports' ``sg13g2_buf_16`` buffers stand beside their ports. With the straps centred in the column, the west column's first VSS strap lay 30 um from the edge, and at the fast corner both ``clk_ahb`` port buffers sent their current along one VSS rail and through a flip-flop's pin shape to it, 1.025 of the EM bound at 1.25 times peak in release 2.0's first build. With the straps from the edge the first VSS strap lies 12 um from it, and the busiest Metal1 wire of the array's grid carries 0.565 of its bound at the fast corner (record "Both levels: supply at the slow and fast corners").

The requirements allow 2% of static drop per rail at 1.25 times peak power, shared as 1.25% within the lane and 0.75% at the top, because the two levels' drops add. Every power wire and via is held to 0.42 of the technology LEF's DC figure (70% of a limit at 60%) at that current. Every lane TopMetal1 supply strap has a top strap over it, so the lane's own analysis, fed over its pins, matches the way the lane's cells are fed in the array. It does not give the current in those straps, which is bounded below.

Sign-off computes power and drop at the sustained workload at the fast corner (1.32 V, -40 C), which draws the most current, and again at the slow corner (1.08 V, 125 C), whose leakage is the highest. Each lane is counted at the array at a typed power above its own figure at that corner. The grid was drawn for the typical corner, and at both of the other corners every figure below stays within its bound: the fast corner draws 11% more current at the taps than typical, and the worst EM at 1.25 times peak rises from 0.881 to 0.891 of the bound (record "Both levels: supply at the slow and fast corners"). Drop and current are linear in the loads, so a level's figures at 1.25 times peak are its figures at the workload times one factor: 1.25 times the largest ratio, over the parts of the level, of a part's busiest quarter of the workload run to the power that the level's run counts for it (record "Both levels: supply drop and EM at 1.25 times peak"). The same factors are used throughout this plan:

.. list-table::
   :header-rows: 1

   * - level
     - part that sets the factor
     - factor
     - drop at the workload
     - EM at the workload, of the DC figure
   * - lane
     - the lane, 46.36 mW against 45.54 mW
     - 1.25 x 1.018 = 1.273
     - 0.98%
     - 0.330
   * - array
     - the top's own cells, 5.88 mW against 5.54 mW (the lanes, counted at 48.95 mW, peak at 46.36 mW, 0.947)
     - 1.25 x 1.062 = 1.328
     - 0.56%
     - 0.316

The drop and EM columns are the requirement's shares divided by the factor. Sign-off's own drop limits at the workload (1.0% for the lane and 0.6% for the array, 1.6% together) and ``make supply-em`` (0.336) divide by 1.25 alone, and would still admit 2.07% of drop and 0.446 of the DC figure at these factors. They are screens. ``make supply-peak`` holds the requirement itself: it multiplies each level's sign-off drop and currents by the level's factor and holds them to 1.25%, 0.75% and 2% of drop and to 0.42 of the DC figure. A layout that passes sign-off and ``make supply-peak`` meets the requirement, once the part of the VDD leads that sign-off does not solve is added (below).

Neither level's drop analysis solves the lane's TopMetal1 straps along the lane. The lane's holds them at the supply, and the array's draws each lane's current at the ends of the lane's pins, where it joins them. Inside a lane a strap pair only gives current to the cells, so it carries the most where current enters it, over a channel or from a jumper, and a lane strap carries the share of that current given by the two straps' conductance per length. By the LEF's sheet resistances, which give it more than the kit's process file, that share is 0.202 under a VDD strap and 0.409 under a VSS strap. Where a jumper lands, the lane strap first carries all of the jumper's current, and the cuts share it with the strap above over some 20 um. ``make supply-peak`` holds each lane strap to 0.42 of the DC figure, 13.86 mA, with the whole of the larger of two currents, the array run's where current enters the pair and the strap's load in the lane's run over the four lanes. In release 1.2's record run the busiest lane strap is the VSS strap at x 1,761.36 um, where its south jumper lands. It carries 7.61 mA at the workload and 10.11 mA at 1.25 times peak, 0.729 of its bound, as the jumper does, and where the cuts have shared the current no lane strap carries more than 0.298 of its bound (record "Both levels: release 1.2"). Release 1.1 gave 0.728 and 0.297 (record "Both levels: current in the lane's TopMetal1 straps").

Supply bars and taps
~~~~~~~~~~~~~~~~~~~~

The bars are 8 um wide on TopMetal2, VSS 1 um and VDD 14 um from the north and south edges. TopMetal2 wider than 5 um must keep 5 um apart, which sets the gap between them. Each rail has six taps on TopMetal2, three at the north edge and three at the south edge, and the chip feeds all twelve. Every tap runs from the die's edge across its own bar, so the chip joins it on TopMetal2 from outside the outline without crossing the other rail:

- The VDD taps lie on the lane VDD straps nearest one sixth, one half and five sixths of the die's width. Each leads out through a 22 um gap in the VSS bar that leaves 5 um on either side. A TopMetal1 bridge under the lead joins the VSS bar across the gap, from the jumper of the VSS strap west of the lead to the one east of it. The bridge is 8 um wide, as the bar, and 56.4 um long, and meets the bar through six columns of four TopVia2 cuts at 2 um pitch on each side of the gap (24 cuts a side), besides the jumpers' own.
- The VSS taps lie over the next lane VDD strap east of each VDD tap, 50.4 um away. There a tap lies midway between two VSS straps, whose jumpers share its current. A VSS tap centred on a VSS strap sent 12.2 mA of its current down that strap's jumper at 1.25 times peak, 0.878 of the jumper's bound, where the busiest jumper now carries 10.1 mA (0.727).

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres, x (um)
     - south taps, y (um)
     - north taps, y (um)
   * - VDD
     - 576.96, 1,736.16, 2,895.36
     - 0 to 22
     - 2,283.8 to 2,305.8
   * - VSS
     - 627.36, 1,786.56, 2,945.76
     - 0 to 9
     - 2,296.8 to 2,305.8

The taps and the jumpers are sized with both edges fed. Fed from the south taps alone, the jumpers beside the taps carry twice their current, up to 1.44 of their bound at 1.25 times peak, and the top's drop at the workload reaches 0.60% on VDD and 0.72% on VSS, over sign-off's 0.6% (record "Array: supply taps", section "Design review of the taps"). A chip that feeds one edge only is therefore not supported.

At the sustained workload the array draws 201 mW, 167.6 mA a rail. Each tap carries 33.2 to 33.4% of its edge's current, whether one edge or both are fed, so the middle tap carries no more than the outer ones. The busiest tap carries 28.2 mA at the workload and 37.5 mA at 1.25 times peak. The technology LEF gives TopMetal2 a DC current density of 16 mA/um, and a supply wire may carry 0.42 of it at 1.25 times peak, 6.72 mA/um. A tap therefore needs 5.6 um, and each is 12 um wide, which carries 80.6 mA. No other corner's power was run. At the fast corner's 1.32 V the current of the same activity would rise by about the ratio of the voltages, 10%, which would bring the busiest tap to 0.51 of its bound and the busiest jumper to 0.80.

Sign-off feeds each rail at the taps' ends on the die's edge. The solver holds a square as wide as the tap at the supply there, so the first 12 um of a VDD tap's 14 um lead stay outside the analysis. That piece has 0.0145 ohm and drops 0.41 mV at the busiest VDD tap's 28.1 mA, 0.034% of the supply at the workload and 0.045% at 1.25 times peak, which is added to the top's drop by hand. The abstract gives each tap as a pin of its net and keeps TopMetal2 clear from the tap to the edge and for 5 um on either side of it, so that a chip wire as wide as the tap can land on it.

ECO
---

Once the chip's base layers are made, a change to this block has to be made in metal alone, with every cell of the base in its place. In a lane that is Metal1 to TopMetal1 and Via1 to TopVia1, and at the top Metal1 to TopMetal2 and Via1 to TopVia2. The contacts (Cont) and every layer below them belong to the base. Each level therefore carries groups of spare cells, placed in the layout and tied off, and the ``ID`` register carries a revision that such a change can set.

Expected changes
~~~~~~~~~~~~~~~~

The sizing case is a change of up to 8 registers and 40 gates, either in the top's core or AHB logic or in one lane's control. A change to the lane reaches all four copies, because the lane is one macro, and it is made once in the lane's layout. The chip places two arrays, which are the same macro, so a change reaches both.

A change can use only the signals that each level already has at its ports. A change that needs a new signal between the top and a lane cannot be made in metal alone on this base, because the lane has no spare ports. The RTL is frozen, and the lane's ports are its RTL's.

Spare groups
~~~~~~~~~~~~

The gates of a group follow the logic of the design's own final netlists, counted at each level with ``flow/gate_mix.py`` on the final layouts of release 1.1. It counts every cell of the final netlist, so its totals include the inverters and logic that placement, the clock tree and repair added (41,678 gates in the lane, against 41,600 cells from synthesis). Buffers, tie cells, delay cells, clock gates, antenna diodes and fill are left out of the gate count.

.. list-table::
   :header-rows: 1

   * - family
     - lane, of 41,678 gates
     - lane group
     - array, of 2,629 gates
     - array group
   * - inverter
     - 29.0%
     - 6 ``sg13g2_inv_1``
     - 37.3%
     - 7 ``sg13g2_inv_1``
   * - NAND
     - 20.9%
     - 2 ``sg13g2_nand2_1``, 1 ``sg13g2_nand3_1``
     - 7.8%
     - 2 ``sg13g2_nand2_1``
   * - NOR
     - 11.4%
     - 2 ``sg13g2_nor2_1``
     - 5.6%
     - 1 ``sg13g2_nor2_1``
   * - AND-OR-invert and OR-AND-invert
     - 31.4%
     - 2 ``sg13g2_a21oi_1``, 2 ``sg13g2_a22oi_1``, 2 ``sg13g2_o21ai_1``
     - 37.6%
     - 2 ``sg13g2_a21oi_1``, 3 ``sg13g2_a22oi_1``, 2 ``sg13g2_o21ai_1``
   * - AND and OR
     - 4.5%
     - 1 ``sg13g2_and2_1``
     - 2.5%
     -
   * - AND-OR
     - 1.4%
     -
     - 0.9%
     -
   * - XOR and XNOR
     - 1.4%
     - 1 ``sg13g2_xor2_1``
     - 8.3%
     - 2 ``sg13g2_xor2_1``
   * - 2-to-1 mux
     - 0.0%
     - 1 ``sg13g2_mux2_1``
     - 0.1%
     - 1 ``sg13g2_mux2_1``
   * - flip-flop
     - 4,942 (8.4 gates each)
     - 5 ``sg13g2_sdfrbpq_1``
     - 681 (3.9 gates each)
     - 6 ``sg13g2_sdfrbpq_1``

The 20 gates of a group follow its level's shares to within about one cell. A mux is rare in the synthesized logic, but a change often needs one, so each group holds one. Each group also holds one ``sg13g2_buf_8`` for a long or heavy net, one ``sg13g2_dlygate4sd3_1`` to pad a new path for hold, and two ``sg13g2_antennanp`` diodes for a rerouted net that breaks the antenna rule. The flip-flops are the design's own scan flip-flop with its active-low reset. Two groups hold 40 gates, so the sizing case's gates come from the two groups nearest to the changed logic.

Groups and pitch
~~~~~~~~~~~~~~~~

Every logic cell has a whole group within 300 um, measured as the Manhattan distance from the cell's centre to the centre of each cell of the group. In the flow's wire model a net of 300 um carries about 52 fF and 0.62 kohm, a sixth of the 0.3 pF that a spare gate of drive 1 may drive at the slow corner. By the slow corner's Liberty tables a spare ``sg13g2_inv_1`` drives that load in about 0.34 ns, and the design cell that feeds the new wire slows by about 0.2 ns, so each spare gate put on a path costs it about 0.55 ns. A path with less setup slack than that cannot take a spare gate at that distance. The group's ``sg13g2_buf_8`` may drive 2.4 pF for a longer net.

In the lane twenty groups stand in two rows along its length, near y = 100 um and y = 300 um, in ten columns about 306 um apart, which leaves every cell of the logic rows below the SRAMs within about 270 um of each cell of a group. A group is added wherever a logic cell is still farther than 280 um at insertion, which in release 1.2 added ten, beside and between the SRAMs and at the lane's two ends, 30 groups in all. In the array eight groups stand in a line down each of the west and east columns, 281.6 um apart, which leaves every cell of the west column within about 290 um of each cell of a group and every cell of the east column within about 230 um. One group was added in the west column, 17 in all. ``make spare-cells`` measures the distance on the final layout, and reports how many spare flip-flops of each clock lie within 600 um of every logic cell.

Placement
~~~~~~~~~

The groups are created after the timing-driven global placement, once scan is stitched, and each is placed as a compact block over abutting logic rows and fixed: three rows in a lane and four at the array, where a group of eight flip-flops on three rows would not fit the east column. The legalization that follows moves the design's cells around them. No group lies under an SRAM or within its halo, in a channel between lanes, or within 30 um of the core's edges, where the clock port buffers are fixed later.

The lane's decode loop (context, two MQ decisions and window update in one cycle) sets the lane's setup slack, +0.099 ns in release 1.1. A group among its cells would spread them, so no group lies within 20 um of a cell on the 200 worst ``clk_core`` setup paths into ``u_ctx`` or ``u_mq`` at insertion. Cells of the loop still have a group within 300 um. With that slack, a change inside the decode loop or on the SRAM read path cannot take a spare gate, and such a change is outside what this base supports in metal alone.

Tie-offs
~~~~~~~~

Every input of a spare gate is held low, and so is the flip-flops' D, so every gate output is static. The flip-flops' ``RESET_B`` is held high, so the reset is inactive. Their SCD, SCE and Q belong to the scan chain (below). Each level is held by ``sg13g2_tielo`` and ``sg13g2_tiehi`` cells of the group, none driving more than eight inputs, which is the library's fanout limit. Outputs are left open, and so are the diodes' pins, which are not logic inputs.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops' clock pins are on the clock, so the tree builder balances them as sinks, and a change that uses one needs no change to the clock tree, which could not be rebalanced in metal. A group holds up to 5 (lane) or 8 (array) flip-flops, shared among the clocks whose design flip-flops lie near it, so that no clock tree is stretched into a region that holds none of its logic:

- In a lane the gated clock behind ``u_clock_gate`` is in every group. The free-running ``clk_core`` clocks only the gate's enable logic, seven flip-flops at the lane's west end, and it takes one flip-flop in each of the four groups nearest to them, beside four on the gated clock.
- At the array a group holds 8, and a clock takes part in every group within 400 um of its design flip-flops. ``clk_ahb`` takes half of such a group and the other clocks share the rest equally, so a group beside the AHB registers holds four on ``clk_ahb``, two on ``clk_core`` and two on the datapath's gated clock. The top's flip-flops of all three clocks lie between y = 1,000 and 1,430 um, in the middle of both columns, so the groups near the north and south edges, which serve only port buffers and their hold cells, hold no flip-flop.

A spare flip-flop's clock pin joins the net of the nearest design flip-flop of its clock at insertion. At least 8 spare flip-flops of each clock lie within 600 um of every design flip-flop of that clock, so the sizing case's registers are near the logic that they extend. The lane's free-running clock, which clocks seven flip-flops, has four. The cost of clocked spares is their clock pin load, the tree that reaches them and their internal clock power, which every sign-off run counts: in release 1.2 the lane's clock and flip-flop power rose by 2.7 mW, 6% of its power (record "Both levels: release 1.2"). The alternative, a clock pin held low, saves that power, but a change would then have to hang the flip-flop on a leaf of the tree by hand.

The AHB registers need more. Release 1.3 took six ``clk_ahb`` spare flip-flops for ``BLOCK_DONE`` (``ERR[4]``, ``IRQ_EN[4]`` and the AHB side's two pairs of count bits), and of the five left on release 1.2's base, two at the fewest lay within 600 um of an AHB register. The base of a release must take two changes of that size in turn, so at least 12 ``clk_ahb`` spare flip-flops lie within 600 um of every flip-flop of the AHB domain. The groups 01, 05 and 06 lie among and beside the AHB registers, their centres 13 to 65 um from the nearest one, and give 12 between them. In release 2.0's build 21 spare flip-flops are on ``clk_ahb``, and at least 17 of them lie within 600 um of every AHB register, where release 1.2's base, read by the same check, has 11 and 8. ``make spare-cells`` fails below 12.

The spare flip-flops are in the scan chains from the start, at both levels. A change in metal alone then leaves every chain's length as it is, and the test program keeps its chain definitions. A spare that a change puts to use keeps its SCD, its SCE and its Q's link to the next flip-flop of its chain, and its clock pin is on its domain's tree already, so the change moves its D and adds the new loads to its Q. The scan flush tests the spares themselves too, so a spare whose fault would break a change is found on the tester before the change is made. Each spare flip-flop is stitched in as it is inserted, after the timing-driven placement, since the chains were stitched after the first one. The chains of its clock are first given even shares of all their flip-flops, the longer chains the larger shares, and each spare takes the chain with room whose nearest flip-flop lies nearest. It then goes after that flip-flop, or before it if it is the chain's last, so the spares of a group follow one another in their chain.

A change that puts a spare flip-flop to use also moves its ``RESET_B`` from the tie cell to the domain's reset net after the test-mode bypass, so that scan controls it, and that net's recovery timing is checked again. The flip-flop resets to 0, so a register that resets to 1 takes a spare inverter on D and another on Q.

What the flow may touch
~~~~~~~~~~~~~~~~~~~~~~~

Spare gates, delay cells, diodes, their tie cells and the tie nets carry ``dont_touch``, so no repair sizes, buffers, splits or removes them. The spare flip-flops carry none, because the tree builder stops on a ``dont_touch`` flip-flop, but they are fixed, and with D held low the only paths through them are their scan links, which repair treats as every other scan path. ``make spare-cells`` checks on the final layout that the spares keep their count, cells, places and orientation from insertion, that every tied spare input is tied and no spare gate output drives a net, that each spare flip-flop's clock pin traces back to the clock that its group gives it, and that each spare flip-flop takes its SCD from the flip-flop before it in its chain and SCE from ``scan_en`` and drives the next one's SCD and nothing else, through buffers alone.

Metal revision
~~~~~~~~~~~~~~

``ID[7:0]`` is the metal revision, numbered as the interface specifies: 0x00 in release 1.2, 0x01 in release 1.3, 0x10 in release 2.0, 0x20 in release 3.0 and 0x30 in release 4.0. Each bit is driven by a tie cell of its own, of the bit's value, behind the ``tie_low`` or ``tie_high`` wrapper (``u_regs/u_revision_<bit>/u_cell``), and the read multiplexer takes its output as a signal. The placement stage fixes each of these cells in the free sites nearest its first load, with a cell of the other value abutting it and its output open: ``revision_high_<bit>`` beside a low bit and ``revision_low_<bit>`` beside a high one. Both cells and the bit's net are ``dont_touch``. Changing a bit moves its net to the other cell's output, on Metal1, Via1 and Metal2 alone. Wires of other nets over the two cells are rerouted by the same change if they are in the way. A change in a lane sets the revision in the top's metal as well, so that it can be read.

The revision is set once, as ``REVISION`` in the flow's settings, which the placement stage and ``make revision-ties`` both read, and the RTL's wrappers must match it. The placement stage stops before it places anything when a bit's cell is not of that bit's value. ``make revision-ties`` traces each bit in the final netlist from the cell of the bit's value to the D pin of its own ``ahb_hrdata`` register, and requires the cell of the other value to be fixed, unloaded and within 5 um. Either cell of a pair may drive the bit, so the check holds after a change in metal as well.

Making a change
~~~~~~~~~~~~~~~

The base of a change in metal alone is the released array as ``make`` rebuilds it from the release's RTL, with ``make eco-array`` at eight threads. No routed database is committed. The router gives another layout at another thread count, so the metal stage stops unless ``THREADS`` is 8. Before anything reads the base, the stage compares the SHA-256 of ``build/t1d_array/6_final.def`` with the figure that the release record gives for that file (``BASE_RECORD``, the record of release 3.0 by default) and fails on a mismatch. The base's build is only read, never written.

The release's RTL and scripts stay as they are, so that ``make gds`` always rebuilds the base. Each change is a folder of its own in ``eco/``, named after the revision that it sets (``eco/revision_11``), which holds the change as patches: one for the RTL and, where the testbench must expect the change, one for the testbench. ``make metal-array ECO=revision_11`` copies ``rtl/`` and ``tb/`` into ``build/t1d_array_eco/source``, applies the patches there without fuzz, stopping on any hunk that does not apply, and writes a design description that reads the copy. The copy is synthesized as the array is, and the stage patches the base's spares and routes the change in metal as described below. Every result of the change, the final DEF, its extraction, the GDS (``make gds-metal``) and the stage's records, is written under ``build/t1d_array_eco``, so ``make gds`` never builds a change.

A change is signed off with its own configuration, ``signoff/t1d_array_eco.toml``. ``make signoff-metal`` signs off the lane first, because the change's ``lvs`` and ``levels`` checks read the lane's verdict, and without it ``lvs`` cannot judge the lane inside the array. It includes the array's limits, names the change's synthesis, DEF and GDS and the patched copy as its design, and holds the base's final DEF as the start of its ``[frozen]`` check, which keeps the base layers, the pins, the outline and the supply's top layers (TopVia1 to TopMetal2). Its faults check plants a 2 mm detour in the change's slow extraction, which the stage's timing step must fail on.

The spare flip-flops are in the scan chains, and a change keeps every chain as it is. The stage gives a new register only a spare flip-flop that the base's chain record lists, and leaves its SCD, SCE and the net on its Q in place, so that the new logic reads the flip-flop through its scan net. A change that needs a spare flip-flop outside the chains stops the stage.

Release 1.3: BLOCK_DONE in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``ERR.BLOCK_DONE`` and ``IRQ_EN[4]`` (see Crossings) and sets the metal revision to 0x01, on release 1.2's base layers. Release 1.3 was made before the procedure above. Its base was release 1.2's final DEF of each level, held at ``324dbfd`` as a committed, compressed copy that the metal stage and ``make base-lane`` checked against the release record, and its RTL was changed in place. The lane was rebuilt from its unchanged sources and equalled release 1.2's DEF byte for byte. Both the copy and ``make base-lane`` were removed after the release.

The patch is computed by the metal stage (``make metal-array``) from the synthesis of the new RTL. Each register of the new netlist is matched by name with the base's, and the solver compares their next-state functions over the base's registers, ports and macro outputs. Two registers change (``ahb_hrdata[4]`` and ``ahb_irq``) and six are new. Their fan-in is cut wherever a net of the base computes the same function, which the solver proves, taking of several equal nets the one whose driver lies nearest to the changed registers, and the rest is mapped by synthesis onto the kinds that the spare groups hold. Each gate takes the free spare of its kind nearest to the cells that it connects, or to the changed registers while none of those is placed yet. Every list that the stage walks is sorted, so that it makes the same patch from run to run. The mapping needs 22 gates and the six registers, and a port that only the patch reads takes a spare buffer, within the sizing case of 8 registers and 40 gates. A spare of a larger kind does the work of a NAND or an inverter with its other inputs left on their tie cells, so the gates come from the three groups beside the AHB registers (01, 05 and 06). Revision bit 0 moves from its low tie cell to its high one.

The spare flip-flops are those of ``clk_ahb`` in the same three groups. Each takes the AHB reset net after its test-mode bypass on RESET_B (a leaf of the reset tree nearest to it), on SCE the scan enable net of the chain that lies nearest to it and drives fewer than the library's fanout limit of 8, and joins the chain of ``scan_in[20]``: the link from ``u_ahb_reset/stage2`` to ``u_regs/ahb_irq`` is cut and the six are stitched in, which lengthens that chain from 125 to 131 flip-flops. The stitching record, ``scan-flush`` and the floorplan check take the new length.

The change may alter Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as they are, with the supply's wiring on every layer and every cell of the base. The patched nets are routed on Metal2 to Metal5 in a layout of their own, in which every other wire of the base stands as a blockage, and their wiring is put back into the full DEF. A net of the base whose wire covers a spare's pin is routed again with them. The spares, pins and nets of the change, generated from the record of the metal stage:

.. include:: metal_patch.inc

The routed patch is timed before anything else reads it. The metal stage's last step loads the final database and its extraction one corner a session, reads the constraints of each sign-off mode (func, shift, bist and capture) with the port budgets resolved at that corner, and fails on a negative setup or hold slack in any of the eight. It fails as well where it cannot decide: a missing file, a mode without a constrained path, a pin of the patch that the layout lacks or whose net the extraction leaves bare, or a session's line that it cannot read. The array has no generated clock, so the sessions of one corner differ from a session of both only in the register that the port budgets count from, which is the one that sign-off takes.

Release 2.0: all layers
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 rebuilds every layer of both levels from the RTL, through the lane's stages to its GDS and abstract and the array's to its repair after routing. ``BLOCK_DONE`` is then made of the array's own cells, and every spare of both levels is free again. The revision is 0x10, with bit 4 on a ``tie_high`` cell and the other bits on ``tie_low`` cells. The spare flip-flops are in the scan chains from the start, which lengthens the chains as follows (release 2.0 from the stitching records of its build):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - release 1.2
     - release 1.3
     - release 2.0
     - spares in release 2.0
   * - lane 0 to 3
     - ``clk_core``
     - 1,235, 1,235, 1,235, 1,236
     - as release 1.2
     - 1,273, 1,273, 1,272, 1,273
     - 38, 38, 37, 37
   * - top 16 to 19
     - ``clk_core``
     - 126, 126, 126, 127
     - as release 1.2
     - 139 each
     - 13, 13, 13, 12
   * - top 20
     - ``clk_ahb``
     - 125
     - 131
     - 152
     - 21

The top's ``clk_core`` chains carry the spares of the datapath's gated clock too, whose flip-flops trace to the same port. Chain 20 has 131 flip-flops of the design, release 1.3's six among them.

Layers
------

Lanes route on Metal1 to TopMetal1. The top routes on Metal1 to TopMetal2.

RTL freeze
----------

The RTL is frozen at the commit that registers the BIST busy level ahead of its synchronizer (``e28242b``). A later change needs a reason from a report, a review or a failing test, and is recorded with it.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``390672b``
     - the lane's clock gate is open while the lane is in reset
     - gate-level simulation of the array from random starts: ``unexpected coefficient beat, tag 8afd`` at cycle 14, because gated flops saw no edge of a reset held low from power-up
   * - ``91252e2``
     - ``ID[7:0]`` reads a metal revision from eight tie-low cells of their own
     - no part of the block can show a change made in metal alone
   * - ``0e409c0``
     - ``ERR[4]`` ``BLOCK_DONE`` and ``IRQ_EN[4]``, and metal revision 0x01 from a ``tie_high`` wrapper on bit 0
     - release 1.3's functional change, made in metal alone on release 1.2's base layers
   * - ``101cd24``
     - metal revision 0x10, from a ``tie_high`` wrapper on bit 4 and ``tie_low`` wrappers on the rest
     - release 2.0 rebuilds all layers and must read apart from releases 1.2 (0x00) and 1.3 (0x01)
   * - ``531ad9c``
     - the AHB port keeps an address phase through an AHB reset and holds ``ahb_hreadyout`` until the status synchronizers hold the core's values
     - release 2.0 dropped a transfer that an AHB reset interrupted and could read 0 from ``STATUS`` and ``BLOCK_COUNT`` after one
   * - ``3e3ead0``
     - the lane's scan reads a column only for what each pass needs of it, and the refinement pass takes neighbours outside the window from two row-map bits a column
     - release 2.0 decoded a block of isolated significant samples in 108.5% of its budget
   * - ``94aae3e``
     - the registers of ``lane_ctx``'s pass kind and subband take no reset
     - placement put them 1.5 ns of buffers past their leaf of the reset tree
   * - ``5f0a0e8``
     - metal revision 0x20, from a ``tie_high`` wrapper on bit 5 and ``tie_low`` wrappers on the rest
     - release 3.0 rebuilds all layers
   * - ``17b5af0``
     - the lane's significance pass and the cleanup pass's pairing take the rows of the stripes above and below next to the stripe, not the whole stripes
     - release 3.0 decoded a block whose significant samples lie in some stripes only in 113.8% of its budget
   * - ``e0d18ab``
     - metal revision 0x30, from ``tie_high`` wrappers on bits 4 and 5 and ``tie_low`` wrappers on the rest
     - release 4.0 rebuilds all layers
   * - ``0946805``
     - the lane's scan counts the last row of the column in decode until the significance pass has coded it, sends its addresses to ``u_state`` within the cycle and reads a second column through port B
     - release 4.0 missed candidates below a last-row significance and decoded blocks of case ``searched`` in up to 104.1% of their budget
   * - ``102a2eb``
     - the readout reads ``u_state`` through port B between write-backs
     - with the readout on port A a block got no state read while the previous block's readout ran
   * - ``b08c00c``
     - metal revision 0x40, from a ``tie_high`` wrapper on bit 6 and ``tie_low`` wrappers on the rest
     - release 5.0 rebuilds all layers

The outlines are derived from the synthesis of the frozen RTL, as the floorplan script sizes them. Synthesis names the bits of unpacked arrays as the sign-off RTL reader does, which leaves the lane at 42,950 cells in release 5.0. The figures are those of the build that the sign-off runs recorded in ``runs/signoff.csv`` were made on:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization
   * - lane
     - 3,073.9 x 548.1
     - 3,066.2 x 540.5
     - 53.8% of cells and SRAMs over the core at the floorplan, 60.5% after placement
   * - array
     - 3,458.9 x 2,305.8 (1.50:1)
     - 3,409.0 x 2,252.9
     - 53.4% of all levels' cells and SRAMs over the core after placement

The lane has 143 rows, chosen so that four lanes with their channels and the west and east columns make a 3:2 die. Its length followed from the frozen RTL's cells and is now held at the outline limit. These outlines are the limits on die area at both levels.
