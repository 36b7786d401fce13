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

Each run is named by its folder under ``build/signoff/``. Coverage of ``a7ddded`` is from ``mut_array_cov`` and ``mut_lane_cov``, and that of ``d5d1c40`` from the mutant runs' own folders.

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

Wake check in the regs run
--------------------------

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

The clock-gate survivor at the array (mutant 20) needs a look at a lane's gated clock. That clock is inside the design, and the sign-off's design check fails a bench that reaches there (``fail bench/inside: 1 places where the bench reaches inside the design``, seen on a trial copy with one such reference).

The generated blocks above were searched with the mutated builds of ``mut_array_base`` and ``mut_lane_base`` and were not added to the cases, since none failed a mutant.

Coverage needs no exclusion. The lines not reached are the reset synchronizer's ``test_mode`` arm, a refetch while the right column must stay and a window fill with no head ready (``lane_ctx``), the state table's default arm (indices 47 to 63 never occur), two feeder lines for a full lane word register during a segment, the default arms of the feeder's and the BIST sequencer's state machines, and probability state 45, which needs about 13,400 MPS decisions in one context, more than a 32x32 block can hold.

The mutant bars stay unmet at both levels and are listed in ``signoff/pending``.
