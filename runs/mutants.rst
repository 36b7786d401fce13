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

Each run is named by its folder under ``build/signoff/``. Coverage of ``a7ddded`` is from ``mut_array_cov`` and ``mut_lane_cov``.

New test
--------

An idle lane must have its clock stopped (Clock gating and idle power, in the plan), and the lane's ``in_ready`` stays low until its clock runs (Lane ports, in the interface). At the array's ports this shows in one place: the header of a packet for an idle lane holds the packet's second beat a cycle longer than the header of a packet for a lane that is decoding. The ``regs`` run now sends two packets to each lane alone, the first after the lane has been idle and the second while the first decodes, and fails when the first does not wait longer. The correct RTL gives 5 and 4 cycles in every lane.

This catches array mutant 9, in which lane 2's ``active`` is stuck at 1, so that its clock never stops. In that lane both packets then wait 4 cycles.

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
     - from a start of zeros the ``regs`` run fails it (``STATUS reset`` reads ``FEEDER_BUSY``), but the sign-off runs the bench from a random start, where it passes
   * - 16
     - lane 3's ``u_cw0`` read register sets bit 16 when it holds
     - the byte fetch takes the register only in the cycle right after each read
   * - 19
     - lane 0's reset synchronizer first stage is never reset
     - lane 0 leaves reset an edge early, while every input it has comes from top logic still in reset
   * - 20
     - lane 1's gate test enable stuck at 1
     - the clock runs always, but ``in_ready`` is formed on the free-running clock, so the wake check above still sees the wake cycle
   * - 23
     - lane 0's carry compare
     - rare two-cycle stalls and no data change. The worst block of the ``budget`` run takes 89.3% of its budget, so a 0.3% slow-down stays inside the throughput bound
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
   * - control 110
     - the guard's compare for the queue head stuck at 1
     - more write-back stalls while the previous block reads out, and the throughput bound leaves out such cycles
   * - 6
     - readout position bit 8 stuck at 0
     - position 256 is reached only at the last column of a 32x32 block, when the guard falls
   * - 2
     - ``second_word`` set again by the header's second word
     - it is cleared by the block's last word, and the feeder always sends that word before the next header, so no header word ever sees it
   * - 3, control 100
     - the settle wait skipped after a pass or at block start
     - a pass starts a cycle earlier and the write-back idle check keeps the data right. Faster only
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
   * - control 98
     - a second column pushed with a pad column
     - two pads end the stripe, a cycle slower at most
   * - control 101
     - the carry mark ignored on the MPS-by-one path with a decision of 1
     - 600 generated blocks with 0xFF and 0x80 to 0x8F every 3 to 11 bytes, each through every lane, did not fail it
   * - control 108
     - ``band`` loaded in every cycle
     - it reloads from the header of the buffer being decoded, which does not change until the block is released

Survivors not reached
---------------------

The BIST and clock-gate survivors need a memory that fails, or a look at a lane's gated clock. Both are inside the design, and the sign-off's design check fails a bench that reaches there (``fail bench/inside: 1 places where the bench reaches inside the design``, seen on a trial copy with one such reference). A memory model that can fail on request would take a ``[[macro]]`` model in the sign-off configuration, which has not been tried.

The generated blocks above were searched with the mutated builds of ``mut_array_base`` and ``mut_lane_base`` and were not added to the cases, since none failed a mutant.

Coverage needs no exclusion. The lines not reached are the reset synchronizer's ``test_mode`` arm, a refetch while the right column must stay and a window fill with no head ready (``lane_ctx``), the state table's default arm (indices 47 to 63 never occur), two feeder lines for a full lane word register during a segment, the default arms of the feeder's and the BIST sequencer's state machines, and probability state 45, which needs about 13,400 MPS decisions in one context, more than a 32x32 block can hold.

The mutant bars stay unmet at both levels and are listed in ``signoff/pending``.
