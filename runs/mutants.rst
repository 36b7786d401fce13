Testbench: mutants and coverage
===============================

``signoff run --only mutants`` and ``--only coverage`` at both levels, on the frozen RTL. The lane's bench is the array's bench, which reaches the lane through the array. The draw was not changed.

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

Each run is named by its folder under ``build/signoff/``, and the last two are the sign-off runs of ``make signoff`` in a fresh clone of the release commit (record "Both levels: release 1.0"), with all three routes in place. Coverage of ``a7ddded`` is from ``mut_array_cov`` and ``mut_lane_cov``, and that of ``d5d1c40`` and ``c147e7f`` from the mutant runs' own folders. ``80660ac`` was run at the array level only, for mutants alone. ``lane_mut0`` holds the mutated bench of ``mut_lane`` rebuilt on ``4513324`` with the sign-off's compile command, and its ``directed`` run with and without lane mutant 0. The bench of ``c147e7f`` passes on the RTL in ``resets_bench`` (16 of 16 items), with its twelve runs taking 20.8 s together, 7.0 s of them in ``budget``.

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

Notes
-----

The generated blocks above were searched with the mutated builds of ``mut_array_base`` and ``mut_lane_base`` and were not added to the cases, since none failed a mutant.

Coverage needs no exclusion. The lines not reached are the reset synchronizer's ``test_mode`` arm, a refetch while the right column must stay and a window fill with no head ready (``lane_ctx``), the state table's default arm (indices 47 to 63 never occur), two feeder lines for a full lane word register during a segment, the default arms of the feeder's and the BIST sequencer's state machines, and probability state 45, which needs about 13,400 MPS decisions in one context, more than a 32x32 block can hold.

Of the lane's survivors over all modules, 2, 6, 10, 12 and 17 change no output that a port test can see, by the reasons above, so this draw allows 25 of 30 at most, one below the bar. The sign-off replaces only mutants that its proof shows equivalent, and its proofs of all five gave no answer (empty logs in ``lane_mut``).

With all three routes in place, ``make signoff`` of the release commit caught 26 of 30 at the array, meeting its bar, and 25 of 30 at the lane. The lane's row stays in ``signoff/pending``, and the array's ``levels`` check stays open with it.
