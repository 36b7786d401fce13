Testbench: mutants and coverage
===============================

``signoff run --only mutants`` and ``--only coverage`` at both levels, on the RTL with eight window columns (``46e6aad``) and the testbench of ``b795322``. The lane's bench is the array's bench with the lane as ``dut.u_lane0``.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (at least 26 of 30)
     - control (at least 14 of 20)
     - lines (at least 90%)
     - branches (at least 90%)
   * - array, first run
     - 18
     - 14
     -
     -
   * - array
     - 21 (1 proved equivalent)
     - 18 (2 proved equivalent)
     - 99.6% (1,772 of 1,779)
     - 98.9% (728 of 736)
   * - lane
     - 22
     - 14 (1 proved equivalent)
     - 99.8% (1,394 of 1,397)
     - 99.3% (564 of 568)

The first run's survivors led to new tests. The ``paths`` case picks blocks greedily for the context states and decision outcomes they reach, puts 0xFF followed by each value from 0x80 to 0x8F in every byte lane of a beat, and ends segments in every position of a beat. The ``propagation`` case fills significance passes with new significances. The budget and sparse blocks now pass through each lane alone, with a per-block failure over D/1.5 + 64 cycles a pass, so a lane that slows down fails the run. The testbench also pins which lane took a block (``LANE_BUSY`` with one lane enabled), the gather's round robin, the ERR latencies, the BIST length and the cycle at which ``cs_tready`` first rises after a core reset. These caught the lane slow-downs of mutants 90 and 102, the march timing and the feeder's lane pick.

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
     - lane 3's BIST compare never runs, BIST read enable inverted
     - the compare matters only when a memory fails, and the memory models never fail
   * - 9, 15, 20
     - lane 2's clock enable, the datapath gate's enable, or lane 1's gate test input stuck on
     - power only; each stays undecided in the tool's proof
   * - 11
     - a wrong shift for Qe 0x08A1 to 0x0AC1 in the paired refinement look-ahead of lane 0
     - needs that exact pair in one cycle; about 240 such pairs in the cases did not take it
   * - 16
     - lane 3's codeword read register holds
     - the byte fetch always uses the data of the cycle right after each read
   * - 19
     - lane 0's reset synchronizer first stage never reset
     - lane 0 leaves reset an edge early while all its inputs come from top logic still in reset
   * - 23
     - lane 0's carry compare
     - only rare two-cycle stalls (0.3% slower on dense carry blocks), no data change

Survivors at the lane
---------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port test sees it
   * - 0, 110, control 110
     - readout guard holds
     - the hold is evaluated again the next cycle
   * - 6
     - readout position bit 8
     - position 256 is never compared while the guard is up
   * - 2
     - second header word hold
     - the two header words always arrive on consecutive cycles
   * - 3, control 100
     - pass settle wait
     - a pass starts a cycle earlier, which the write-back idle check covers
   * - 4, 12
     - BIST memory enable stuck off, magnitude read register hold
     - not visible at the ports with memories that never fail
   * - 10
     - two refinement LPS decisions at states 41 and 39 in one cycle
     - too rare to reach in the cases
   * - 17
     - a constant-zero bit
     - equivalent
   * - control 97, 98, 101, 108
     - refetch on the significance decision, pad pairing, a carry mark on one path, the band latch
     - each leaves the decoded data and its timing unchanged in every case run

Coverage needs no exclusion. The lines not reached are the reset synchronizer's ``test_mode`` arm, a refetch while the right column must stay and a window fill with no head ready (``lane_ctx``), the state table's default arm (indices 47 to 63 never occur), two feeder lines for a full lane word register during a segment, the default arms of the feeder's and the BIST sequencer's state machines, and probability state 45, which needs about 13,400 MPS decisions in one context, more than a 32x32 block can hold.

The mutant bars stay unmet and are listed in ``signoff/pending``. The draw was not changed.
