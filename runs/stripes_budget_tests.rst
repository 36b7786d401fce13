Release 4.0: tests of blocks with samples in some stripes only
==============================================================

Release 3.0 decoded a 32x32 LH block with 2047 in every column of row 1 of stripes 1, 4 and 7 (header 0x0000B7EC20820B2E, 31 passes, 11 bytes, 6,083 decisions) in 6,871 cycles at the array's ports, 113.8% of its budget of D/1.5 + 64 cycles a pass. The block's significance passes fetched the 160 columns of stripes 0, 2, 3, 5 and 6, which hold no decision of that pass, because the scan took the stripes above and below from ``any_sig``, one bit a stripe column; its cleanup passes took the same 160 columns one a cycle, for one run-length decision each, because a second column went with the first only where neither stripe beside it held a significant sample in that column.

The mend (``17b5af0``) gives the scan the last row of the stripe above and the first row of the stripe below from the context stage's row maps, the only rows of those stripes that border the stripe, with a significance just decided in the last row above forwarded from the window and the leaving column until the map holds it. The significance pass's neighbourhood and the cleanup pass's pairing both read them. The plan's scan section states the rule.

Testbench
---------

The model writes a new case, ``stripes`` (model README, Test cases). Its first block is the block above, whose 31 passes the model codes to the same 11 bytes and 6,083 decisions: 643 in the first cleanup pass, and 192, 96 and 256 in the significance, refinement and cleanup passes of each later bit-plane, which the model's self-test checks. The other 33 blocks put one sample of full magnitude in every column of one row of some stripes: each of the four rows in six sets of stripes with none, one or two stripes between them (0, 3 and 6; 1, 4 and 7; 0, 2, 4 and 6; 1, 3, 5 and 7; 2 and 5; 0, 2, 5 and 7), 2047 at row 2 of stripes 0, 2, 4 and 6 in subband HH, and eight with a random row in each stripe of a random set, in every column or every second or third, two of them with lower magnitudes. Both testbenches' budget runs take the case after ``isolated`` (``6aa7726``), and a block over its budget fails them as before.

Results
-------

``signoff run signoff/t1d_lane.toml --only bench`` and the same for the array, on release 3.0's RTL with the testbench and cases of ``6aa7726``:

.. list-table::
   :header-rows: 1

   * - RTL
     - lane bench
     - array bench
     - blocks of ``stripes`` over their budget
     - worst of ``stripes``, lane and array
     - first block, lane and array
     - worst block of the budget run, lane and array
   * - release 3.0 (``6aa7726``)
     - 14 of 15, budget run failed
     - 15 of 16, budget run failed
     - 17 of 34
     - 113.75% and 113.84% (block ``aea9``, row 1 of stripes 1, 4 and 7, subband HH)
     - 6,867 and 6,871 cycles, 113.7% and 113.8%
     - 113.75% and 113.84%, both in ``stripes``
   * - with the mend (``cb48f51``, a working copy's ``make signoff``)
     - 15 of 15
     - 16 of 16
     - 0 of 34
     - 91.3% and 91.3%
     - 4,583 and 4,587 cycles, 75.9% and 76.0%
     - 96.27% and 96.31%, both block ``e9f2`` of ``isolated``

On release 3.0 the budget runs failed only on blocks of ``stripes``: the lane bench's first error is ``stripes: block 0b2e decoded in 6867 cycles, over its budget of 6039.3``, and the array bench's ``lane 0: block 0b2e decoded in 6871 cycles, over its budget of 6039.3``. Every other run of both benches passed.

Blocks over the budget after the mend
-------------------------------------

The budget is not met for every block. A search run by hand outside the repository kept a population of 16 32x32 blocks, mutated them (a sample moved within its stripe column, a stripe copied onto another or cleared, a row filled, the subband or the signs drawn again), and scored 48 new blocks a round by the lane testbench's budget run on the RTL. It started from blocks of one sample a column in some or all stripes at random rows, from blocks of one sample in every third column, from random masks and checkerboards, and from the best blocks of earlier rounds. On this RTL (``17b5af0`` to ``e0d18ab``, whose lanes are alike) four runs scored about 23,000 blocks. Every block's coefficients were right.

Every block that the search found over its budget has one sample of full magnitude in nearly every stripe column, in every stripe. The four worst found are case ``searched``, and ``make budget-searched`` runs them in the lane testbench:

.. list-table::
   :header-rows: 1

   * - block
     - subband
     - cycles
     - budget
     - share of the budget
   * - ``abb5``
     - HH
     - 10,055
     - 9,662.7
     - 104.1%
   * - ``4371``
     - LL
     - 10,048
     - 9,662.7
     - 104.0%
   * - ``ae51``
     - LL
     - 9,941
     - 9,665.3
     - 102.9%
   * - ``4edf``
     - HH
     - 9,701
     - 9,661.3
     - 100.4%

In the worst block each sample is significant from the first cleanup pass. Each later bit-plane then holds one refinement decision in nearly every column, which the refinement pass decodes at one column a cycle, and a cleanup pass in which a column with one or two decisions lies beside columns that have none but must be read for its context. Counted over block ``abb5`` by a monitor of the lane's passes, the cleanup passes took 2,895 cycles for 2,068 decisions and 2,030 state reads: 1,525 cycles decided, 630 waited for a column to reach the window, and 580 held a neighbour-only column in the window's middle. The refinement passes took 2,570 cycles for 2,470 decisions and the significance passes 4,575 for 6,980.

Three changes to the lane were tried on the searched blocks and not kept:

- A second state read a cycle on ``u_state``'s write port, where no column is written back in that cycle, brought the worst block found by a search on that RTL to 100.5%, and a lane of 53.9% starting utilization against the floorplan check's 54%.
- Two neighbour-only columns passed to the window's left position in one shift gave no cycle back, since the queue had not yet received the column after them.
- A prefetch queue of six columns, with the second read, brought a block that a search had found at 99.0% on the second read's RTL to 96.7%, but it makes the window nine columns, outside the four to eight that the requirements accept.

The figures of this section come from the lane testbench run by hand with a monitor of the lane's passes, outside the repository, except those of case ``searched``, which ``make budget-searched`` gives.
