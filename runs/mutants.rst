Testbench: mutants and coverage
===============================

``signoff run --only mutants`` and ``--only coverage`` at both levels, on the frozen RTL. Up to ``c55af2e`` the lane's bench was the array's bench, which reaches the lane through the array. Since ``a8c9c3b`` the lane has a testbench of its own (The lane's own testbench, below). The draw was not changed.

.. list-table::
   :header-rows: 1

   * - level and run
     - testbench
     - all modules (at least 26 of 30)
     - control (at least 14 of 20)
     - lines (at least 90%)
     - branches (at least 90%)
   * - array, ``mut_array_base``
     - ``bbcdd05``
     - 21 (1 proved equivalent)
     - 18 (2 proved equivalent)
     -
     -
   * - array, ``mut_array``
     - ``a7ddded``
     - 22 (1 proved equivalent)
     - 18 (2 proved equivalent)
     - 99.6% (1,774 of 1,781)
     - 98.9% (728 of 736)
   * - array, ``mq_mut``
     - ``80660ac``
     - 23 (1 proved equivalent)
     - 18 (2 proved equivalent)
     -
     -
   * - lane, ``mut_lane_base``
     - ``bbcdd05``
     - 22
     - 14 (1 proved equivalent)
     -
     -
   * - lane, ``mut_lane``
     - ``a7ddded``
     - 22
     - 14 (1 proved equivalent)
     - 99.8% (1,394 of 1,397)
     - 99.3% (564 of 568)
   * - lane, ``lane_mut``
     - ``4513324``
     - 23
     - 14 (1 proved equivalent)
     -
     -
   * - array, ``faults_mut_array``
     - ``d5d1c40``
     - 23 (1 proved equivalent)
     - 19 (2 proved equivalent)
     - 99.6% (1,774 of 1,781)
     - 98.9% (728 of 736)
   * - lane, ``faults_mut_lane``
     - ``d5d1c40``
     - 23
     - 14 (1 proved equivalent)
     - 99.8% (1,394 of 1,397)
     - 99.3% (564 of 568)
   * - array, ``resets_mut_array``
     - ``c147e7f``
     - 24 (1 proved equivalent)
     - 18 (2 proved equivalent)
     - 99.6% (1,774 of 1,781)
     - 98.9% (728 of 736)
   * - lane, ``resets_mut_lane``
     - ``c147e7f``
     - 23
     - 16 (1 proved equivalent)
     - 99.8% (1,394 of 1,397)
     - 99.3% (564 of 568)
   * - array, ``make signoff``
     - ``c55af2e``
     - 26 (1 proved equivalent)
     - 19 (2 proved equivalent)
     - 99.6%
     - 98.9%
   * - lane, ``make signoff``
     - ``c55af2e``
     - 25
     - 16 (1 proved equivalent)
     - 99.8%
     - 99.3%
   * - lane, ``lanetb_mut``
     - ``e23781a``
     - 26
     - 16 (1 proved equivalent)
     - 99.8% (1,387 of 1,390)
     - 99.3% (562 of 566)
   * - array, ``make signoff --record``
     - ``b78d010``
     - 26
     - 19
     - 99.6%
     - 98.9%
   * - lane, ``make signoff --record``
     - ``b78d010``
     - 26
     - 16
     - 99.8%
     - 99.3%
   * - array, ``so_mut`` and ``so_cov``
     - ``796d57b``
     - 26 (1 proved equivalent)
     - 19 (2 proved equivalent)
     - 99.6% (1,774 of 1,781)
     - 98.9% (728 of 736)

Each run is named by its folder under ``build/signoff/``. The rows of ``c55af2e`` are the sign-off runs of ``make signoff`` in a fresh clone of release 1.0 (record "Both levels: release 1.0"), with all three routes in place, and those of ``b78d010`` are the record run of release 1.1 (record "Both levels: release 1.1"), with the lane's own testbench as its sign-off bench. Coverage of ``a7ddded`` is from ``mut_array_cov`` and ``mut_lane_cov``, and that of ``d5d1c40`` and ``c147e7f`` from the mutant runs' own folders. ``80660ac`` was run at the array level only, for mutants alone. The rows of ``796d57b`` are release 1.3's RTL with the ``block_done`` test (record "Release 1.3: tests of ERR.BLOCK_DONE"), in folders directly under ``build/``, with coverage from a bench that differs only in how a case load stops the run (``dd4466b``). ``lane_mut0`` holds the mutated bench of ``mut_lane`` rebuilt on ``4513324`` with the sign-off's compile command, and its ``directed`` run with and without lane mutant 0. The bench of ``c147e7f`` passes on the RTL in ``resets_bench`` (16 of 16 items), with its twelve runs taking 20.8 s together, 7.0 s of them in ``budget``.

The sign-off runs each mutant from a start of all ones (``+verilator+rand+reset+1`` in the ``.cmd`` file beside each log). The bench of ``c147e7f`` was also run on the RTL from zeros, from all ones and from a random start (``+verilator+rand+reset+2``, seed 9) in Verilator, all twelve runs, and from random two-state starts of the array (seeds 3, 5 and 7) in the simulator, the runs ``reset_core``, ``reset_ahb``, ``regs``, ``backpressure`` and ``budget``. Every run passed.

Memory faults in the BIST run
-----------------------------

The three SRAM macros are simulated at both levels by a model of their pins that can fail on request (``tb/models/sram_model.sv``), given as each macro's ``[[macro]] model`` in both sign-off configurations. It follows the kit's model: read data changes after the clock edge, a write takes its bit mask, a write with ``REN`` also set returns the new word, and ``BIST_EN`` selects the BIST port. Each instance finds its lane and memory from its own instance path. The testbench plants a fault through a package of its own (``tb/models/sram_faults.sv``), which holds, for each memory, the address, the data bit, the stuck value and the read ports that see it. The testbench never names anything inside the design.

The ``bist`` run keeps its clean runs and then starts BIST five more times on an idle array. Run r of the first four fails memory (n + r) mod 4 of every lane n, so that each of the sixteen memories fails once. Each kind of memory gets two stuck-at-0 and two stuck-at-1 bits, at addresses 0x00, 0x5A, 0xA5 and 0xFF, and the stuck bit of ``u_state`` lies in the cell in lanes 0 and 3, in port A's read in lane 1 and in port B's read in lane 2. The fifth run has no fault. Every run must set ``ERR.BIST_DONE`` within the bound of the Memory BIST section, read ``BIST_RESULT`` as 0 while it goes on, and then give exactly the planted memories, which are 0x8421, 0x1842, 0x2184, 0x4218 and 0. The model counts the reads of each planted address, and the march must read it five times through each port that sees the fault, once in each read element of March C-.

On the RTL the ``BIST_DONE`` interrupt of each of these runs comes 2,602 core cycles after its START, and the twelve runs of the bench take 16.6 s together (``faults_bench``). The bench passes at both levels (``faults_bench`` and ``faults_lane_bench``). With the kit's models in place of the new one, the run fails on a first check that every memory has a model that can fail (``no memory model that can fail at BIST_RESULT bits 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15``, in a build by hand with the kit's SRAM models).

The bench also passes gatesim at both levels with the new model, on the synthesized and final netlists of the current layouts, from three random starts and from all ones (``faults_gatesim_lane`` and ``faults_gatesim_array``). Every one of the 16 ``bist`` runs among them gives the same five results as the RTL.

The new runs catch three survivors:

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - first failure
   * - array 4
     - lane 3's BIST compare never runs (``check_pin`` stuck at 0)
     - ``faults 0: BIST_RESULT 00000421, expected 00008421``
   * - array, control 97
     - the BIST read enable inverted in ``top_mbist``
     - ``faults 0: BIST_RESULT 00000000, expected 00008421``, and port B of ``u_state`` never reads
   * - lane 4
     - the BIST memory enable stuck at 0
     - ``faults 0: BIST_RESULT 00000000, expected 00008421``, and no planted address is read

Only a stuck bit at one address is planted, and it shows on reads alone. Coupling and address-decoder faults, which March C- is also meant to find, are not modelled. The model knows its memory by the names ``u_lane0`` to ``u_lane3`` and ``u_cw0``, ``u_cw1``, ``u_state`` and ``u_mag`` in its instance path, so a netlist that loses these names fails the run's first check rather than passing it.


New tests
---------

Idle lane wake
~~~~~~~~~~~~~~

An idle lane must have its clock stopped (Clock gating and idle power, in the plan), and the lane's ``in_ready`` stays low until its clock runs (Lane ports, in the interface). At the array's ports this shows in one place: the header of a packet for an idle lane holds the packet's second beat a cycle longer than the header of a packet for a lane that is decoding. The ``regs`` run sends two packets to each lane alone, the first after the lane has been idle and the second while the first decodes. Since ``c147e7f`` it fails unless they wait exactly 5 and 4 cycles, the counts that the interface now states. The correct RTL gives 5 and 4 cycles in every lane.

This catches array mutant 9, in which lane 2's ``active`` is stuck at 1, so that its clock never stops. In that lane both packets then wait 4 cycles. In ``resets_mut_array`` the ``sparse`` run reaches it first, through the lane comparison below.

Resets
~~~~~~

Each reset is asserted alone in mid-traffic and checked against the counts that Resets of one domain and the AHB-Lite slave section of the interface now state.

.. list-table::
   :header-rows: 1

   * - run
     - checked
   * - ``reset_core``
     - ``cs_tready`` and ``coef_valid`` are low 0.5 ns after the assertion and after each of the 12 edges in reset. After the release ``cs_tready`` is low after edges 1 to 3 and high after edge 4, ``coef_valid`` stays low, and the header offered through the reset is taken on edge 5. ``STATUS`` and ``BLOCK_COUNT`` read 0 on every ``clk_ahb`` edge from the third after the assertion until that header (11 back-to-back reads), and ``CTRL``, ``IRQ_EN`` and ``ERR`` keep their values.
   * - ``reset_ahb``
     - ``ahb_hreadyout`` and ``ahb_irq`` are low 0.5 ns after the assertion, in the data phase of a write, and after each of the 5 edges in reset. After the release ``ahb_hreadyout`` is low after edges 1 and 2 and high after edge 3, the access offered at once is taken on edge 4, and every register reads its reset value. Two more AHB resets follow with the core holding still, with finished blocks behind a stopped port and a packet held after its header. ``STATUS`` and ``BLOCK_COUNT`` may then read 0 only in the first cycle of ``ahb_hreadyout``, and read their held values (0x1F and 40) from the next access on.
   * - ``regs``
     - the wake counts above

The RTL reads 0 from both registers in that first cycle, because the AHB side's synchronizers are reset with the domain and have one stage filled when the access is taken. The interface allowed this for ``BLOCK_COUNT`` only, and now states it for both.

None of the survivors is caught by the reset checks, for the reasons given with mutants 15 and 19 below. Each check was seen to fail once on a scratch copy of the RTL outside the repository: a third synchronizer stage in the core domain (``cs_tready 0 after release edge 4, expected 1`` and the header on edge 6), a single stage in the AHB domain (``hreadyout 1 after AHB release edge 2`` and the access on edge 3), ``hreadyout``'s flop reset synchronously (``hreadyout 1 irq 0 before the next edge``), and a third stage in ``sync_2ff`` (``STATUS read 0000001f on clk_ahb edge 3 after the core reset``).

Decode times
~~~~~~~~~~~~

The interface states three rules that fix decode times exactly, each measured on the RTL before it was written down.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - caught
   * - ``budget``, ``sparse``
     - Every block takes as many cycles from its last codestream beat to its first coefficient beat in each lane as in lane 0, with each lane alone and one block at a time. ``budget`` now also runs the ``paths`` case this way.
     - array 23 (``paths``: six blocks take 2 or 4 cycles more in lane 0) and array 20 (``sparse``: every block a cycle faster in lane 1, whose clock never stops)
   * - ``budget``
     - 55 header-only blocks with an empty segment and ``N`` from 0 to 4 are timed, in one column of 1 to 8 stripes and in three shapes of one stripe. The first beat leaves 21 cycles after the header for ``N`` = 0, each significance propagation or refinement pass of one stripe adds 7 cycles, and each cleanup pass of one column adds ``7 + S``.
     - lane 3 (each significance propagation and refinement pass a cycle shorter, 35 cycles instead of 36 for 1 by 4 and ``N`` = 2), lane control 98 (one column of 5 stripes with one cleanup pass, 34 cycles instead of 33)
   * - ``backpressure``
     - An empty-segment block of 32 by 4 with 34 passes is sent 40 cycles after the first beat of a 32 by 32 block in the same lane. It must give its first beat exactly a cycle sooner than alone (453 against 454 cycles), since the readout has passed its stripe and its lane needs no wake.
     - lane control 110 (512 cycles)

An empty segment reads as 0xFF bytes, which decode to 0 in every pass, so the bench builds these blocks from a header alone. The reference model gives all-zero coefficients for every size from 1 by 1 to 32 by 32 with 0 to 13 passes and with 34, and the monitor checks every beat.

Refinement pairs at state 42
----------------------------

Array mutant 11 is in lane 0's look-ahead of MR16 after an MPS update (``g_refine[1].g_update[1].u_moved``). In the mutated netlist the inverted bit is in the shift for Qe 0x0008 to 0x000F, which becomes 14 instead of 12. State 43 (Qe 0x0009) is the only such state, and only an MPS update at state 42 leads to it. The survivor list before named the shift for Qe 0x0800 to 0x0FFF, so the 240 refinement blocks with 2% to 15% LPS, whose MR16 stays near states 30 to 33, could not reach it.

The mutant acts only in a cycle of lane 0 in which all of these hold:

* the first decision is in MR16 at state 42 and is an MPS that renormalizes, which at that Qe means A is below 0x8015 and the shift is one,
* the second decision is the next pending row of the same column in a refinement pass, again in MR16, and the pair is taken (a shift of 1 + 12 leaves room, and so does 1 + 14),
* the second decision falls in the LPS interval of Qe 0x0009.

A then becomes 0x4000 instead of 0x9000, C is shifted two bits further and two more code bits are taken, so the rest of the block decodes wrongly. MR16 reaches state 42 only after thousands of refinement bits that nearly all agree. Of the committed cases before this change only ``paths`` reached it (3,408 decisions at state 42, two of them renormalizing MPS), and neither of those was followed by an LPS.

The ``directed`` case now ends with two 32x32 blocks of 12 planes in which every sample is significant from the top plane and every refinement bit is 0, so that every column is refined in all four rows and the lane pairs rows 0 and 1 and rows 2 and 3. The generator (``state_42_packet`` in the model's case generator) decodes the block with the model's trace, finds the first renormalizing MPS of MR16 at state 42 in an even row whose row below is refined next, sets that row's bit to 1 and repeats until none is left. The first block has five such pairs in rows 0 and 1, and the second, with one earlier LPS at column 14 row 1, has four in rows 2 and 3. Each block is 17 or 18 bytes and 13,314 decisions. The ``directed`` run grew from 541,069 to 601,372 cycles, and the bench's RTL simulation took 17.2 s in all (``mq_bench``).

In ``mq_mut`` the ``directed`` run fails mutant 11 in lane 0's round: 10 beats of the first block and 225 of the second differ (``ERROR [1] cycle 50666: block 553d (packet 31) beat 2 (stripe 0 column 2): expected 4097 4097 4097 4097 seen 4097 4113 4097 4097``).

Most other branches of the four look-ahead shift lookups (``g_refine[g].g_update[u].u_moved``) still have no such test. By the model's trace of every committed case, with the pending rows of a column paired in order, a paired second decision falls in the LPS interval of the moved state only for these Qe ranges:

.. list-table::
   :header-rows: 1

   * - context
     - after an MPS update
     - after an LPS update
   * - MR15
     - 0x0800 to 0x7FFF
     - 0x1000 to 0x7FFF
   * - MR16
     - 0x0008 to 0x000F, 0x0400 to 0x7FFF
     - 0x0020 to 0x007F, 0x0100 to 0x7FFF

A mutant in a branch outside these ranges that a state can reach would survive the bench as it stands. The trace leaves out the lane's other pairing conditions (the 0xFF marks), so the ranges are an upper bound. A generator of the same kind, aimed at other states, could close them. The two blocks here cost about 6,000 cycles each in every lane round.

Write-back ahead of the readout
-------------------------------

Lane mutant 0 sets the readout guard's compare for the column in ``win_r`` (``hold_r``) to 0. That compare loads ``wb_block`` when a column moves from ``win_r`` into ``win_c`` by a shift that passes no column over, by a fill, or by a refetch that keeps ``win_r``. In the mutated lane such a column may decode for one cycle even where the readout of the block before has not read its address yet. The compare through ``win_c`` stops it again in the next cycle, so the earlier reason holds for a column that needs two cycles or more. It does not hold for a column that is finished in that one cycle, because that column leaves the window and is written back three cycles later.

The guard only acts in a block's first pass. A later pass starts only after the first pass has decoded the block's last column, which the readout had passed by then, and the position only grows while the guard is up. Refetches, which occur in significance passes only, never meet the guard for the same reason. The first pass is a cleanup pass with no sample significant yet, so every row of a column is decided. A column finished in one cycle then writes nothing (a run-length decision of 0, or two zero decisions), unless it has a single row, in the last stripe of a block whose height is 4k + 1, and its zero coding decision of 1 is taken with its sign. In the mutated lane the decoder goes on past the readout at one column a cycle through such a stripe, and each new significance writes ``u_mag`` through the port that the readout reads, which holds the readout back further.

The decoder of the next block must first meet the readout, which moves one column a cycle with ``coef_ready`` high. It gains on it only where it takes two columns a cycle, in the paired run-length decisions of an empty four-row stripe. With ``coef_ready`` low the readout stops instead, and the decoder meets it wherever it stopped. The mutant survived every run in ``mut_lane``.

The ``directed`` case now ends with a dense 32x8 block of 6 planes and all 16 passes, followed by a 32x5 block with one pass, whose first stripe is empty and whose fifth row holds 32 samples significant in that pass. In each single-lane round the second block follows the first in the same lane. The ``directed`` run grew from 601,372 to 606,146 cycles. The twelve runs without a mutant took 21.9 s in all in ``lane_mut`` (``directed`` 9.0 s), on the sign-off's build with -O1 and a loaded machine.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``lane_mut0``, ``directed`` without a mutant
     - passes, 606,146 cycles
   * - ``lane_mut0``, ``directed`` with mutant 0
     - fails in each of the four single-lane rounds (28 beats of the dense block differ, from stripe 1 column 4), and in the round with all lanes, where packet 30 goes ahead of the 32x5 block in the same lane (24 beats)
   * - ``lane_mut``
     - mutant 0 caught by ``directed``, 23 of 30 over all modules

The first error shows the dense block's column holding the next block's sample (65 is a sample significant at plane 5, read with the dense block's last plane 0) and zeros in the rows that the next block does not have::

   ERROR [1] cycle 59048: block a096 (packet 33) beat 36 (stripe 1 column 4): expected 5 -9 9 7 seen 65 0 0 0

Survivors at the array
----------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port test sees it
   * - 1
     - bit 7 of ``mr_hot`` in lane 3
     - refinement contexts are 14 to 16 only, so the bit is always 0 (equivalent, not proved by the tool)
   * - 15
     - the top datapath gate's enable takes the synchronized core reset inverted, so the feeder and gather have no clock in reset and a clock at all other times
     - their flops reset asynchronously, so they miss a reset only when the synchronized reset starts low and never falls. A start of zeros gives that, and the ``regs`` run then fails (``STATUS reset`` reads ``FEEDER_BUSY``). From the sign-off's start of all ones the reset falls at the first assertion, and the reset checks above see every port at the stated edge. Out of reset the clock runs in every cycle, which only lets the feeder's skip count of a lane that just took a last word run out early. A stopped count runs out all the same on the three edges between the wake and the routing of the next header
   * - 16
     - lane 3's ``u_cw0`` read register sets bit 16 when it holds
     - the byte fetch takes the register only in the cycle right after each read
   * - 19
     - lane 0's reset synchronizer first stage is never reset
     - lane 0 leaves reset an edge early, while every input it has comes from top logic still in reset, including ``ctl_enable`` from the lane-enable synchronizer. In that edge only ``ctl_idle`` moves, a cycle early, and the BIST sequencer does not use it, since no run starts within 15 cycles of the core reset. The exact release counts of ``reset_core`` are set by the top's synchronizer and come out the same
   * - control 93
     - lane 3's second decision with ``~a_diff[15]`` stuck at 1
     - equivalent. For the way that is taken ``a_diff`` lies below 0x10000, and with its bit 15 set it exceeds every Qe, so ``a_twice[19]`` is then clear and the factor never acts (Design review, case 17). The sign-off's proof gave no answer, and its log in ``mq_mut`` is empty

Survivors at the lane
---------------------

These are the survivors of the array's bench. Mutant 2 acts at the lane's own ports and is caught by the lane's own testbench, and the others are given again at the lane's ports in that section.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port test sees it
   * - 6
     - readout position bit 8 stuck at 0
     - bit 8 is set only when the request for address 255 (stripe 7, column 31) advances. That address is always a block's last item, so ``issuing`` is already low and ``req_valid`` falls in the same cycle, and the guard stays low while the bit is set. The next start clears the position as it raises the guard. Every use of the position is a compare gated by the guard, so the mutant is equivalent. The sign-off's proof gave no answer
   * - 2
     - ``second_word`` loaded with 0 in every cycle without a take, in place of its own value (the hold input of the ``take`` multiplexer in ``mutated.v``)
     - it shows only where a cycle of the lane's clock without a take falls between the two header words, so that the second word is written over the first. The feeder loads the second header word in the cycle in which the lane takes the first. After a header word the lane keeps ``in_ready`` high, because its buffer has turned from free to filling and ``can_take_after`` stays 1, and the clock runs because ``in_valid`` is high. The two header words are therefore always taken in consecutive cycles. The earlier reason described a different change
   * - control 100
     - the settle wait's match for ``S_START`` inverted
     - the flag is then set in every state outside the ``S_SETTLE`` and ``S_RUN`` arms and kept in ``S_START``. ``S_IDLE`` precedes ``S_START`` by at least a cycle, so the flag is set when every block starts, and the lane is equivalent from reset. The empty-segment times that catch mutant 3 come out unchanged, and the tool's proof did not decide it
   * - 12
     - ``u_mag``'s read register clears bit 1 in every cycle without a sampled read
     - the readout uses ``mag_rdata`` only in its pin stage, two cycles after a read request advanced, and a read request advances only with the grant that makes the read, so the register was loaded in the cycle before. The BIST compare uses it only with ``check_pin``, whose ``check_sampled`` comes from the same operation as ``read_sampled``. BIST starts only once every lane is idle, so no readout read meets ``bist_en``. No output sees the cleared bit
   * - 10
     - the shift of ``MR16`` after an LPS update into state 39 (Qe 0x0085) is 13 instead of 8, since state 39 is the only one whose highest Qe bit is bit 7
     - the lookup is used only for a second MR16 decision paired with a first MR16 decision that is an LPS at state 41 (Qe 0x0025). A is at least 0x8000 before every decision, so the MPS path cannot exchange at that Qe, and the LPS comes from the LPS path with a shift of 10. Neither 10 + 8 nor 10 + 13 fits 15, so the pair is never taken and the value is never used
   * - 17
     - bit 10 of the second decision's context (``normal1``)
     - zero coding labels are 0 to 8 and refinement contexts 14 to 16, so the bit is always 0 and the mutant is equivalent. The sign-off's proof gave no answer
   * - control 97
     - ``sig_event`` on the zero-coding decision instead of the sign
     - the refetch is asked a cycle early. 600 generated blocks dense in new significances, each through every lane, did not fail it
   * - control 101
     - the carry mark ignored on the MPS-by-one path with a decision of 1
     - 600 generated blocks with 0xFF and 0x80 to 0x8F every 3 to 11 bytes, each through every lane, did not fail it
   * - control 108
     - ``band`` loaded in every cycle
     - it reloads from the header of the buffer being decoded, which does not change until the block is released

The lane's own testbench
------------------------

The lane's sign-off bench was the array's, which drives the lane only as the feeder does. The feeder never lets a cycle without a take fall between the two header words, so lane mutant 2 could not act, although nothing in the interface forbade such a gap. The Lane ports section of the interface now states what a driver of the lane may do and the lane's cycle counts, each measured on the RTL first. The lane's sign-off bench is now a testbench written from that section (``tb/t1d_lane_tb.sv``, top ``t1d_lane_tb``), and the array's bench stays the array's.

The testbench reads the committed cases and makes the lane's words from their beats as the feeder does, with ``in_len`` set to ``min(R, L)`` on the last word. Where gaps are on, ``in_len`` carries random values on every other word, the bytes of the last word past ``in_len`` are random, and the inputs change freely while ``in_valid`` is low. Every run checks every beat against the reference model, that a beat once offered is held until taken, ``ctl_free`` against ``ctl_enable``, ``ctl_idle`` and ``ctl_busy`` against the blocks in the lane, and every output in reset and on the release edges. The memory model finds its memory in a lane simulated alone as lane 0's.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
   * - ``workload``
     - the 64 blocks of ``workload`` back to back, port always ready, as one lane's share of the array's workload or harder; the rate must reach the lane's share of 62.5 Mbit/s
   * - ``budget``
     - ``budget``, ``propagation``, ``paths`` and ``sparse`` one block at a time, each within ``D/1.5 + 64`` cycles a pass from its last word to its first beat
   * - ``random``, seeds 1 and 2
     - ``random`` three times, with gaps before 30%, 60% and 5% of the words, a gap forced between the header words of 50%, 100% and 20% of the blocks and the port ready in 70%, 30% and 95% of the cycles, then ``errors`` behind stretches of the port; ``ctl_enable`` toggled at random
   * - ``limits``, ``errors``
     - each case with gaps before 10% and 20% of the words and a random port
   * - ``directed``
     - ``directed`` as the array sends it to one lane, the first block held behind a stopped port for 200 cycles, then ``paths`` with gaps
   * - ``gaps``
     - ``directed`` and ``sparse`` with gaps before 60% of the words and between every two header words, port ready in half the cycles
   * - ``backpressure``
     - ``random`` behind stretches of the port, with pauses that stop the lane's clock, ``budget`` with the port ready in 4% of the cycles, and a block beside a readout, which must give its first beat as many cycles after its last word as alone (447)
   * - ``ports``
     - the wake counts (2 and 1), both buffers held (``in_ready`` and ``ctl_free`` 0, ``in_ready`` rising 6 edges before the first beat), a header on the edge after a last word, ``ctl_enable`` falling and rising while a block arrives and a block taken, decoded and sent with it low, 55 empty-segment blocks of which 35 are timed against the stated counts, and the block beside a readout
   * - ``reset``
     - the core reset twice in mid-traffic, each time with a block half received and a block half sent, all outputs 0 before the next edge and on 6 edges in reset, a word offered in the reset and then one in the first cycle after it, each taken on the 4th edge after the release with ``in_ready`` 1 only after the 3rd, and every lost block sent again
   * - ``bist``
     - March C- through the lane's BIST port as the array's sequencer drives it, clean and then six times with one memory failing (``u_cw0`` stuck at 1 at 0x00, ``u_cw1`` at 0 at 0xFF, ``u_state`` at 1 at 0x5A in the cell, ``u_mag`` at 0 at 0xA5, ``u_state`` in port A's read alone and in port B's read alone). ``bist_fail`` is checked on every edge against the bench's own account, 3 edges after each failing read. The planted address must be read five times through each port that sees it, a clear of one cycle reaches ``bist_fail`` on the edge of a failing compare and must win, ``bist_fail`` holds on a stopped lane and a clear of two cycles takes it, blocks decode after the march, and a core reset in a march clears ``bist_fail``

The sign-off's bench check passes with the twelve runs (``lanetb_bench``, 15 of 15 items, 32 s), with 8.0 s of simulation (``rtl_simulation_s``) against 23.7 s for the array's bench at the release. The mutant, coverage and gatesim runs below were made on ``e23781a``, whose bench differs from the final one only by a variable that nothing read. The workload run prints:

.. code-block:: text

   FIGURE stream_mbit_s 112.5
   FIGURE lane_share_pct 180.0
   FIGURE stream_budget_pct 89.06
   FIGURE stream_start_ns 118.5
   FIGURE stream_end_ns 931941.3
   FIGURE cycles 125870

``stream_budget_pct`` sets each block's time from the later of its last word and the previous block's first beat to its own first beat against its budget. In a steady stream a block's decode starts when the one before ends, a few cycles before that block's first beat, so the figure is the sustained time a block and not a bound. The ``budget`` run gives the bound, ``block_budget_pct`` 89.11.

.. list-table::
   :header-rows: 1

   * - lane, 30 drawn over all modules and 20 in control
     - array's bench, ``make signoff`` of ``c55af2e``
     - lane's own bench, ``lanetb_mut`` of ``e23781a``
   * - all modules (at least 26)
     - 25
     - 26
   * - control (at least 14)
     - 16 (1 proved equivalent)
     - 16 (1 proved equivalent)
   * - lines, branches (at least 90%)
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - simulation of the twelve runs
     - 23.7 s
     - 8.0 s

Mutant 2 is caught in ``reset``, whose gaps fall between header words in half the blocks::

   ERROR [1] cycle 916: block 1cf4 beat 0: tag 73f1

In the gap the mutated lane loads ``second_word`` with 0, so the second header word is written over the first, and the block leaves with bits 47:32 of its header as its tag. A scratch copy of the RTL outside the repository with the same change fails ``random`` and ``gaps`` with the same line, and passes ``workload`` and ``budget``, whose words have no gaps.

Every mutant that the array's bench caught is caught by the lane's own bench. The run given is the first to fail in the sign-off's order, and "hung" is caught.

.. list-table::
   :header-rows: 1

   * - mutant
     - array's bench
     - lane's own bench
   * - 0
     - ``directed``
     - ``errors``
   * - 1
     - ``reset_core``
     - ``reset``
   * - 3
     - ``budget``
     - ``ports``
   * - 4
     - ``bist``
     - ``bist``
   * - 5
     - ``regs``
     - ``ports``
   * - 7, 8, 9
     - ``reset_core``
     - ``reset``
   * - 11
     - ``bist``
     - ``bist``
   * - 13
     - ``reset_core``, hung
     - ``reset``, hung
   * - 14, 15, 16, 18, 19, 20
     - ``reset_core``
     - ``reset``
   * - 21
     - ``regs``
     - ``errors``
   * - 22
     - ``reset_core``
     - ``reset``
   * - 23
     - ``limits``
     - ``errors``
   * - 24
     - ``reset_core``
     - ``reset``
   * - 25, 26
     - ``reset_core``, hung
     - ``reset``, hung
   * - 27, 28, 29
     - ``reset_core``
     - ``reset``
   * - control 90
     - ``bist``, hung
     - ``reset`` (``ctl_free 1 ctl_idle 0 after release edge 3``)
   * - control 91, 92
     - ``reset_core``
     - ``reset``
   * - control 93
     - ``budget``
     - ``directed``
   * - control 95, 96, 99
     - ``reset_core``
     - ``reset``
   * - control 98
     - ``budget``
     - ``ports`` (``1 by 20, N = 1: first beat 27 cycles after the last word, expected 26``)
   * - control 102
     - ``reset_core``, hung
     - ``reset``, hung
   * - control 103 to 107, 109
     - ``reset_core``
     - ``reset``
   * - control 110
     - ``backpressure``
     - ``ports`` (``beside the readout of a 32x32 block gave its first beat 506 cycles after its last word, 447 alone``)

Survivors at the lane's own ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two facts of the lane bound what a driver can reach. A block is decoded only once its last word is in its buffer, so the timing of the words changes when a decode starts and never what the decoder sees. The port acts on a decode only through the readout guard, which holds a pass before a column that the readout has not read.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the lane's ports sees it
   * - 6
     - readout position bit 8 stuck at 0
     - equivalent, as at the array. Bit 8 is set only by the request for address 255, a block's last item, and every use of the position is a compare gated by the guard, whatever the port does
   * - 10
     - the shift of ``MR16`` after an LPS update into state 39 is 13 instead of 8
     - never used, as at the array. The pair that would use it never fits, and the decoder sees only the segment's bytes
   * - 12
     - ``u_mag``'s read register clears bit 1 in every cycle without a sampled read
     - the register is used only on the edge after the sampled read that loaded it. For the readout that follows from the grant, and for the BIST compare from ``read_sampled`` being 1 for every read that ``check_sampled`` marks, for any order of operations at the lane's BIST port
   * - 17
     - bit 10 of the second decision's context
     - equivalent, always 0
   * - control 97
     - ``sig_event`` on the zero-coding decision instead of the sign
     - the refetch is asked a cycle early inside a pass, which words cannot reach. The port's pauses in ``random``, ``gaps`` and ``backpressure`` move the guard against the decoder in many places and did not fail it
   * - control 100
     - the settle wait's match for ``S_START`` inverted
     - equivalent from reset, as at the array
   * - control 101
     - the carry mark ignored on the MPS-by-one path with a decision of 1
     - it needs a segment byte pattern that no committed case holds, and the words' timing cannot make one
   * - control 108
     - ``band`` loaded in every cycle
     - a driver can write a header into the slot of the buffer being decoded only after that buffer is freed at the end of the block's last pass. ``band`` is loaded again when the next block starts and is used only in passes, so the mutant is equivalent at the lane's ports

The lane stays at 26 of 30, with no mutant to spare. Control 97 and 101 would need generated segments aimed at them, which earlier searches of 600 blocks each did not find.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check of the new bench was run once on a bad input: a scratch copy of the RTL, the memory model or the bench outside the repository with one deliberate change, built as the sign-off builds the bench, or a copy of the case files with one change.

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - first failure
   * - a cycle without a take clears ``second_word``
     - ``random``
     - ``block 1cf4 beat 0: tag 73f1``
   * - a third stage in the reset synchronizer
     - ``reset``
     - ``in_ready 0 after release edge 3, expected 1``, and the word taken on edge 5
   * - ``in_ready`` from ``can_take_after`` alone
     - ``ports``
     - ``stopped lane: first word taken on edge 1 after in_valid rose, expected 2``
   * - ``in_ready`` from the wake alone
     - ``ports``
     - ``running lane: first word taken on edge 2 after in_valid rose, expected 1``
   * - ``in_ready`` low after every last word
     - ``ports``
     - ``next header taken 2 edges after a last word``
   * - a cycle more before each pass
     - ``ports``
     - ``empty segment, 1 by 4, N = 1: first beat 23 cycles after the last word, expected 22``
   * - a block loaded a cycle later
     - ``ports``
     - ``empty segment, 1 by 4, N = 0: first beat 15 cycles after the last word, expected 14``
   * - the readout started a cycle later
     - ``ports``
     - ``both buffers held: in_ready rose 7 edges before the first beat, expected 6``
   * - ``ctl_free`` without ``ctl_enable``
     - ``random``
     - ``ctl_free 1 an edge after ctl_enable was 0``
   * - ``ctl_free`` equal to ``ctl_enable``
     - ``ports``
     - ``ctl_free 1 with both buffers held``
   * - ``ctl_free`` a cycle late
     - ``ports``
     - ``ctl_free 1 after the edge that saw ctl_enable fall``, later ``ctl_free 0 on the edge that saw ctl_enable rise on an idle lane``
   * - ``ctl_idle`` without the readout
     - ``random``
     - ``ctl_idle 1 on two edges while block e43b is in the lane``, ``ctl_idle 1 on two edges with out_valid 1``
   * - ``ctl_busy`` without the readout
     - ``random``
     - ``ctl_busy 0 on two edges while a block is in the lane``
   * - ``ctl_busy`` always 1
     - ``random``
     - ``ctl_busy and ctl_idle both 1``
   * - the status flops reset on the clock
     - ``reset``
     - ``in_ready 1 out_valid 0 ctl_free 1 ctl_busy 1 ctl_idle 0 bist_fail 0 before the next edge``
   * - ``ctl_idle`` without reset
     - ``reset``
     - ``core reset: ... ctl_idle 1``, ``core reset release edge 1: ... ctl_idle 1``
   * - the BIST compare a stage later
     - ``bist``
     - ``bist_fail 0000, expected 0001``
   * - the compare winning over the clear
     - ``bist``
     - ``bist_fail 0001, expected 0000``
   * - ``bist_fail`` reset on the clock
     - ``bist``
     - ``bist_fail 0001 in reset``
   * - the clear acting only with ``bist_en``
     - ``bist``
     - ``bist_fail 0001 after a clear of two cycles on a stopped lane``
   * - port B's BIST read enable held low
     - ``bist``
     - ``memory 2 read its planted address 5 times, expected 10``, ``bist_fail 1100 after the march, expected 1000``
   * - a memory model that registers no memory
     - ``bist``
     - ``no memory model that can fail at bist_fail bits 0 1 2 3``
   * - bytes past ``in_len`` read from the buffer
     - ``random``
     - ``watchdog: 600000 cycles``
   * - the readout loading its port in every cycle
     - ``random``
     - a wrong beat, then ``beat changed or withdrawn before it was taken``
   * - ``out_last`` always 0, always 1
     - ``random``
     - ``block 1cf4 beat 19 of 20: out_last 0``, ``block 1cf4 ended after 1 of 20 beats``
   * - a block one column wide never ends its readout
     - ``ports``
     - ``out_last 0``, then ``unexpected beat``
   * - 200 cycles more before each pass
     - ``workload``, ``budget``
     - ``workload: 57.0 Mbit/s, below the lane's share of 62.5``, ``block a5cd decoded in 3341 cycles, over its budget of 2186.0``
   * - the bench changing a word while it waits
     - ``ports``
     - ``bench changed a word before it was taken``
   * - a tag, a block's beat count, the output file, and every pass count of the budget cases, each changed in a copy of the cases
     - ``random``, ``budget``
     - ``packet 0 header tag 1cf4, blocks file 1cf5``, ``packet 0 has 19 beats in the blocks file``, ``blocks file and output file disagree on the output beats``, ``no block with a coding pass for the budget figure``

Not seen to fail: the checks for unknown outputs, which cannot fire in Verilator's two-state simulation, used by both the bench and gatesim; the guards that a reset met a block half received and a block half sent and that a march cut by a reset had seen its fault; the check of ``ctl_free`` on an idle lane with ``ctl_enable`` low, whose message the ``ctl_free`` faults' earlier ones crowded out; and the case-file checks for a missing count line, counts out of range, a packet without ``tlast`` and beats left over. A missing output file fails through the check of output beats instead, since a two-state memory has no unknown count line.

Gate-level simulation and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only gatesim`` passes all twelve runs on the synthesized and final netlists of the seeded build, each from three random starts and from all ones (``lanetb_gatesim``, 24 of 24 items, 242 s). In every ``bist`` run the memory names survive in the netlists and the six faulted marches give the planted memory. The mutant run took 295 s and coverage 60 s (``lanetb_mut``), with no exclusion. The array's bench, unchanged but for the memory model's fallback, passes on the array (``lanetb_array_bench``).

Not run: a whole sign-off of the lane with the new bench, so the array's ``levels`` row stays in ``signoff/pending``, and with it the lane's power from the new workload run, which the ``power`` check computes. The layouts were not rebuilt, as the RTL is frozen, and ``make ci`` and the project's own checks were not run.

Notes
-----

The generated blocks above were searched with the mutated builds of ``mut_array_base`` and ``mut_lane_base`` and were not added to the cases, since none failed a mutant.

Coverage needs no exclusion. The lines not reached are the reset synchronizer's ``test_mode`` arm, a refetch while the right column must stay and a window fill with no head ready (``lane_ctx``), the state table's default arm (indices 47 to 63 never occur), two feeder lines for a full lane word register during a segment, the default arms of the feeder's and the BIST sequencer's state machines, and probability state 45, which needs about 13,400 MPS decisions in one context, more than a 32x32 block can hold.

Of the lane's survivors over all modules, 2, 6, 10, 12 and 17 change no output that a port test of the array can see, by the reasons above, so this draw allowed the array's bench 25 of 30 at most, one below the bar. Mutant 2's reason rests on the feeder alone. The sign-off replaces only mutants that its proof shows equivalent, and its proofs of all five gave no answer (empty logs in ``lane_mut``).

With all three routes in place, ``make signoff`` of the release commit caught 26 of 30 at the array, meeting its bar, and 25 of 30 at the lane. The lane's own testbench then caught 26 of 30 at the lane, and its row left ``signoff/pending``.
