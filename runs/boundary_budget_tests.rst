Release 5.0: tests of stripe boundaries and of the decode budget
================================================================

Release 4.0 had two faults in the lane's scan. A sample that became significant in the last row of a stripe during a significance propagation pass left its neighbours in the first row of the stripe below uncoded when the scan, in the cycle of that decision, stood at the start of the stripe below and found nothing there to fetch: it sent the stripe's pad and ended the pass, and every later decision came from the wrong place in the codeword. The block with tag 0xE0CB (LH, 32x26, Mb 12, 34 passes, 44 bytes, 4,931 decisions) decoded its second beat as [-23, 0, -55, -15] where [0, 0, 0, 0] is right. The scan took the row above from the window and the leaving column only from the cycle after the decision, and its guard counted a scan two columns behind as safe although the scan could pass several columns in that very cycle.

Separately, blocks with one sample of full magnitude in nearly every stripe column took up to 104.1% of the decode budget. Their cleanup passes read about 200 columns a bit-plane for about 80 decisions, one read a cycle, with three cycles from the scan's choice of a column to its word, so the queue of five columns could not fetch far enough ahead.

The mends (``0946805``, ``102a2eb``): in the significance pass the last row of the column in decode counts as significant for the scan until the pass has coded it, from registers alone. The scan sends its addresses to ``u_state`` in the cycle that picks the columns, port A reads the first column and port B the second beside it, with its own row-map bits, and the readout reads port B between write-backs. The state memory's clock leads the flip-flops by 1.0 ns for the new path (``68c44e6``).

Testbench
---------

The model writes a new case, ``boundary`` (model README, Test cases): the block above first, whose 34 passes the model codes to the same 44 bytes and 4,931 decisions, which its self-test checks, and 39 blocks from a seeded generator. Each places two samples that become significant in significance passes in the last rows of two stripes, each below or beside a sample of full magnitude, the lower one two columns left of the upper one and one or two planes later, with the stripe below the last of the block or empty. Both testbenches' budget runs take ``boundary`` and ``searched`` after ``stripes``, and ``make budget-searched`` and the lane bench's test ``budget_searched`` are gone (``fb2b16a``, ``61da0ae``).

Results
-------

The lane and array testbenches' budget runs on the RTL, in the simulator:

.. list-table::
   :header-rows: 1

   * - RTL
     - lane budget run
     - array budget run
     - blocks of ``boundary`` decoded wrong
     - worst block of the budget run, lane and array
   * - release 4.0 (``9317d30``)
     - fails on the four blocks of ``searched``, up to 104.1%
     - fails on ``searched`` and on ``boundary``, 114.75% at worst
     - 27 of 40 (the first: beat 1 of ``e0cb``)
     - 104.06% (lane, ``abb5`` of ``searched``)
   * - release 5.0 (``c40667f``)
     - passes
     - passes
     - 0 of 40
     - 97.54% and 97.58%, both block ``abb5`` of ``searched``

On release 4.0's RTL the lane bench ends the run at the first case with an error, so ``boundary`` fails there only in a copy of the bench without ``searched`` (block ``e0cb``, 114.67%). Of 1,477 further blocks from the same generator with other seeds, 1,096 decoded wrong on release 4.0's RTL and none on the new RTL, the slowest at 78.9% of its budget. Of 2,400 random sparse blocks with samples in the rows beside the stripe boundaries, three decoded wrong on release 4.0's RTL and none on the new RTL.

Block ``abb5`` by bit-plane, counted by a monitor of the lane's passes (a cycle of each pass counts while the lane decodes):

.. list-table::
   :header-rows: 1

   * - pass
     - decisions
     - share of the budget
     - release 4.0: reads, cycles
     - release 5.0: cycles
   * - significance propagation
     - 698
     - 529.3
     - 246, 456
     - 453
   * - refinement
     - 247
     - 228.7
     - 246, 256
     - 253
   * - cleanup
     - 79
     - 116.7
     - 203, 211
     - 148

The refinement pass stays at about one column a cycle, since each of its columns takes a decode cycle and a write of the single-port ``u_mag``, and the significance pass pays for it. The block takes 9,425 cycles in the lane bench (was 10,055) and 9,429 at the array's ports.

Variants on the way
-------------------

Each was run in the lane testbench with the monitor, outside the repository:

- A second read a cycle on port B with the addresses registered, as before, brought ``abb5`` to 101.4%: the cleanup pass fell to 185 cycles, held by the five queue slots against three cycles from choice to word.
- The same with the addresses sent within the cycle: 97.5%, and the cleanup pass 148 cycles.
- A third slot taken in one shift when the window's right column and the queue's head both have no work halved the cleanup pass's idle shifts but left its cycles at 149, since the pass then waited for reads instead. It was not kept.
- With every SRAM's clock leading the flip-flops by 1.2 to 1.8 ns, the path from the scan's logic to ``u_state``'s pins missed setup by 0.58 ns at slow in a trial layout. With ``u_state`` at 1.0 ns behind its own delay cells, and every enable and address select from registers, it meets (see the release record).
- The last row first counted for the scan while its zero coding decision was pending, a term that reads the window's neighbour sums. That cost the decode loop about 0.2 ns in a trial layout (+0.201 ns at the clock stage without the term, +0.088 ns with it from registers alone, and -0.102 ns with it from the neighbour sums), so the term reads registers alone: the row is neither significant nor visited, or waits for its sign.
- With the readout ahead of the scan on port A and port B reading only beside port A, a block that starts during the previous block's readout got no read until the readout ended (design review, row S1). With the readout on port B the lane's budget run is unchanged and the array's sustained workload runs at 448.6 Mbit/s.

Search
------

A search run by hand outside the repository kept 16 32x32 blocks, mutated them (a stripe column's sample moved to another row or taken out, a second sample added, a crossing of two blocks, the subband drawn again) and scored 48 new blocks a round by the lane testbench's budget run on the RTL of ``c40667f``, starting from the four blocks of ``searched`` and random blocks of one sample of full magnitude in nearly every stripe column. One of its three runs drew half of the magnitudes at random. The three runs scored about 57,500 blocks in 400 rounds each, every block's coefficients were right, and the slowest block found took 97.7% of its budget (97.6% in the run with random magnitudes), against 97.54% for ``abb5``. The slowest blocks again hold one sample of full magnitude in 247 or 248 of the 256 stripe columns.
