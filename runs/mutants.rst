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

Each run is named by its folder under ``build/signoff/``. Coverage of ``a7ddded`` is from ``mut_array_cov`` and ``mut_lane_cov``, and that of ``c147e7f`` from the mutant runs themselves. The bench of ``c147e7f`` passes on the RTL in ``resets_bench`` (16 of 16 items), with its twelve runs taking 20.8 s together, 7.0 s of them in ``budget``.

The sign-off runs each mutant from a start of all ones (``+verilator+rand+reset+1`` in the ``.cmd`` file beside each log). The bench of ``c147e7f`` was also run on the RTL from zeros, from all ones and from a random start (``+verilator+rand+reset+2``, seed 9) in Verilator, all twelve runs, and from random two-state starts of the array (seeds 3, 5 and 7) in the simulator, the runs ``reset_core``, ``reset_ahb``, ``regs``, ``backpressure`` and ``budget``. Every run passed.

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
   * - 4, control 97
     - lane 3's BIST compare never runs (``check_pin`` stuck at 0), the BIST read enable inverted
     - the compare matters only when a memory fails, and the memory models never fail
   * - 11
     - the shift of ``MR16`` after an MPS update into Qe 0x0800 to 0x0FFF (states 3, 30, 31 and 32) is 6 instead of 4, in lane 0's paired look-ahead
     - the second decision must be an LPS, paired with a renormalizing MPS in the same context. 240 generated 32x32 blocks with refinement bits of 2% to 15% LPS, about 5 such pairs in one column a block by the model's trace, did not fail it, and why they are not paired in one cycle is not yet understood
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
     - the 240 refinement blocks above and every committed case leave it unchanged

Survivors at the lane
---------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port test sees it
   * - 0
     - the readout guard's compare for the column in ``win_r`` stuck at 0
     - the same column is compared again through ``win_c`` in the next cycle, before any write-back
   * - 6
     - readout position bit 8 stuck at 0
     - position 256 is reached only at the last column of a 32x32 block, when the guard falls
   * - 2
     - ``second_word`` set again by the header's second word
     - it is cleared by the block's last word, and the feeder always sends that word before the next header, so no header word ever sees it
   * - control 100
     - the settle wait's match for ``S_START`` inverted
     - the flag is then set in every state outside the ``S_SETTLE`` and ``S_RUN`` arms and kept in ``S_START``. ``S_IDLE`` precedes ``S_START`` by at least a cycle, so the flag is set when every block starts, and the lane is equivalent from reset. The empty-segment times that catch mutant 3 come out unchanged, and the tool's proof did not decide it
   * - 4
     - BIST memory enable stuck at 0
     - no BIST operation reaches the memories and nothing is compared, which memories that never fail cannot show
   * - 12
     - ``u_mag``'s read register clears bit 1 when it holds
     - the readout and the BIST compare take the register only in the cycle right after each read
   * - 10
     - the shift of ``MR16`` after an LPS update into state 39 (Qe 0x0085)
     - that state follows an LPS at state 41, whose own shift of 10 leaves no room for a pair (10 + 8 > 15), and an exchange on the MPS path cannot happen at state 41 because A is at least 0x8000. No input reaches it
   * - 17
     - a constant-zero bit
     - equivalent
   * - control 97
     - ``sig_event`` on the zero-coding decision instead of the sign
     - the refetch is asked a cycle early. 600 generated blocks dense in new significances, each through every lane, did not fail it
   * - control 101
     - the carry mark ignored on the MPS-by-one path with a decision of 1
     - 600 generated blocks with 0xFF and 0x80 to 0x8F every 3 to 11 bytes, each through every lane, did not fail it
   * - control 108
     - ``band`` loaded in every cycle
     - it reloads from the header of the buffer being decoded, which does not change until the block is released

Survivors not reached
---------------------

The BIST survivors need a memory that fails. The memories are inside the design, and the sign-off's design check fails a bench that reaches there (``fail bench/inside: 1 places where the bench reaches inside the design``, seen on a trial copy with one such reference). A memory model that can fail on request would take a ``[[macro]]`` model in the sign-off configuration, which has not been tried.

The generated blocks above were searched with the mutated builds of ``mut_array_base`` and ``mut_lane_base`` and were not added to the cases, since none failed a mutant.

Coverage needs no exclusion. The lines not reached are the reset synchronizer's ``test_mode`` arm, a refetch while the right column must stay and a window fill with no head ready (``lane_ctx``), the state table's default arm (indices 47 to 63 never occur), two feeder lines for a full lane word register during a segment, the default arms of the feeder's and the BIST sequencer's state machines, and probability state 45, which needs about 13,400 MPS decisions in one context, more than a 32x32 block can hold.

The bars on all modules stay unmet at both levels (array 24 of 30, lane 23 of 30, at least 26) and are listed in ``signoff/pending``, whose rows still give the counts of ``a7ddded``. The control bars are met (array 18 of 20, lane 16 of 20, at least 14).
