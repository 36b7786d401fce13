Release 2.0: tests of sparse blocks and of the AHB port across its reset
========================================================================

Three faults of release 2.0 had no test that failed on them. A lane pass costs about one cycle for each stripe column that its scan reads, whatever the decisions in it, so a 32x32 block with one sample of full magnitude in every third column of each stripe decodes in 108.5% of its budget of D/1.5 + 64 cycles a pass. The AHB port registers an address phase only while its domain is out of reset and clears the address-phase registers and ``ahb_hrdata`` in the reset, so a transfer that the bus takes during an AHB reset, or whose data phase the reset cuts, ends with OKAY but is not carried out, and a read returns 0. The first ``STATUS`` or ``BLOCK_COUNT`` read after an AHB reset returns 0, because ``ahb_hreadyout`` rises while the second stage of each synchronizer still holds its reset value.

The tests were written from the interface and run on release 2.0's RTL (``e611654``) with the testbench of ``7d8a6bd``, and on the RTL of the lane's mend (``68f33f9``) and the AHB port's mend (``8c68f15``) merged, with the testbench's edge count set to the mended interface's.

Testbench
---------

The model writes a new case, ``isolated`` (model README, Test cases). Its first block is the 32x32 LH block with 2047 at row 2 of every stripe in every third column, whose 30 passes the model codes to 70 bytes and 10,856 decisions. The other 39 blocks load a pass with about one decision a stripe column in other ways. Both budget runs take the case after their earlier ones, and a block over its budget fails them as before. The array bench runs each block through each lane alone.

In the array bench the bus's ready now follows the slave whose data phase is open, this one or another, so the bus can take an address phase of this slave while its domain is in reset. The count of ``clk_ahb`` edges from the rise of ``rst_ahb_n`` to an access is the one constant ``AHB_RELEASE_TO_ACCESS``, on which every check of the port's release depends, the reset monitor's included. Three tests join the ``reset_ahb`` run, which becomes ``+test=reset_ahb,ahb_reset_bus,ahb_reset_cut,ahb_reset_first_read``.

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``ahb_reset_bus``
     - a transfer to another slave is taken on an edge, ``rst_ahb_n`` falls 2 or 7.5 ns later, and that slave's ready takes this slave's transfer on the next edge, in reset, with a read behind it. ``rst_ahb_n`` rises 5 or 2.5 ns after the third edge from there. A write of 0x15 to ``IRQ_EN`` (0x0A before) or of 0x5 to ``CTRL`` (0xE before) must read back, and a read of ``ID`` or ``CTRL`` must return the ``ID`` value or 0xF. The data phase must end on the edge of the constant
   * - ``ahb_reset_cut``
     - this slave takes a read of ``CTRL`` or ``ID`` or a write of ``IRQ_EN`` or ``CTRL``, and ``rst_ahb_n`` falls before the next edge. A read must return a value that its register held before or after the reset, and a write must leave the reset value or the written one
   * - ``ahb_reset_first_read``
     - reads offered through an AHB reset of three cycles: ``BLOCK_COUNT`` at 2 and ``STATUS`` while lanes 0 to 2 decode long blocks of ``isolated`` and a packet is held after its header, and while a BIST run holds the stream. Then a change of ``BLOCK_COUNT`` and one of ``STATUS.FEEDER_BUSY`` on each ``clk_ahb`` edge from two before the rise to the first read, each with the edge on the changing ``clk_core`` edge (late) or a picosecond after it (early). Every read must give the old or the new value, the new one from the fourth edge after the change, and some late run must show it one edge after its early run
   * - all three
     - ``ahb_hreadyout`` 0 from the fall of ``rst_ahb_n`` until the edge before the constant's and 1 after it, ``ahb_hresp`` 0 in every data phase of this slave

Results on release 2.0
----------------------

``signoff run signoff/t1d_array.toml --only bench`` failed 2 of 16 items, the budget run and the ``reset_ahb`` run, and the lane's failed 1 of 15, its budget run. Every other run passed, and ``reset_ahb`` itself raised no error before the new tests. From the runs, and from each new test run alone:

::

    ERROR [1] cycle 995214: lane 0: block 00f1 decoded in 9938 cycles, over its budget of 9157.3
    [budget] cycle 1996561: worst of 488 blocks: block 8e17 of case isolated in lane 0, 9820 cycles against 9034.7, 108.69%
    ERROR [1] cycle 41: write of 010 taken by the bus in the AHB reset, rst_ahb_n falling 2.0 ns and rising 5.0 ns after an edge: the read of 010 behind it gave 00000000, expected 00000015
    ERROR [3] cycle 93:  read of 000 taken by the bus in the AHB reset, rst_ahb_n falling 2.0 ns and rising 5.0 ns after an edge: read 00000000, expected 54314410
    ERROR [1] cycle 41:  read of 004 cut by the AHB reset, rst_ahb_n falling 2.0 ns and rising 5.0 ns after an edge: read 00000000, which the register never held (0000000e before the reset, 0000000f after)
    ERROR [1] cycle 261: BLOCK_COUNT with lanes decoding, rst_ahb_n falling 2.7 ns after an edge: read 1 of 014, on clk_ahb edge 4 from the rise of rst_ahb_n, gave 00000000, expected 00000002
    ERROR [2] cycle 276: STATUS with lanes decoding, rst_ahb_n falling 2.7 ns after an edge: read 1 of 008, on clk_ahb edge 4 from the rise of rst_ahb_n, gave 00000000, expected 0000001f
    ERROR [23] cycle 12237: STATUS in a BIST run, rst_ahb_n falling 2.7 ns after an edge: read 1 of 008, on clk_ahb edge 4 from the rise of rst_ahb_n, gave 00000000, expected 00000020

``ahb_reset_bus`` failed in all 8 trials, with each write dropped and each read returning 0. ``ahb_reset_cut`` failed in the 4 read trials, and its 4 write trials passed, since a dropped write leaves the reset value, one of the two that they allow. ``ahb_reset_first_read`` failed with 25 errors, each a first read after the reset that returned 0. The simulator gave the same errors from four states.

With the two mends merged and ``AHB_RELEASE_TO_ACCESS`` at 7, both benches passed, 16 of 16 and 15 of 15 items. In the sweeps the new value was first read on the fourth edge after a change on the fourth edge from the rise, and on the third (early) or fourth (late) after a change on the fifth to seventh edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - array bench
     - lane bench
     - worst block, array and lane
     - block ``00f1`` at the array
     - simulation, array and lane
   * - release 2.0 without the new tests
     - 16 of 16
     - 15 of 15
     - 89.32%, 89.11%
     - not run
     - 11.6 s, 4.2 s
   * - release 2.0
     - 14 of 16
     - 14 of 15
     - 108.69%, 108.65% (``8e17``)
     - 9,938 cycles, 108.5%
     - 16.6 s, 5.3 s
   * - both mends merged
     - 16 of 16
     - 15 of 15
     - 94.86%, 94.81% (``d73e``)
     - 8,398 cycles, 91.7%
     - 16.3 s, 6.7 s

The twelve random blocks of the first block's kind decode in 104.6% to 108.6% of their budgets on release 2.0. A search of about 500 random sparse blocks on the mended lane, outside the repository, came nearest the budget, at 95% to 97.1%, with one sample of full magnitude in every stripe column at a random row, so four such blocks, one in each subband, were added to the case after the runs above (``gen_cases.py``). The lane's mend then changed: its first form kept a map of columns awaiting a first refinement, whose 256 flip-flops made the lane outgrow its outline, and release 3.0's refinement pass fetches only its own columns instead. On release 3.0's RTL (``a7a9bf4``) block ``00f1`` decodes in 8,268 cycles at the array (90.3%), the worst block of the budget runs is 96.31% at the array and 96.27% in the lane bench, and the worst of the 471 blocks of the wider search is 97.1%. The bench's ``ID`` value follows the interface's, 0x54314420 in release 3.0. The array's budget run now takes 9.9 s of the 40 s that the bench's runs may take together.

Not checked
-----------

A failing run reports ``block_budget_pct`` to sign-off from a passing run alone, so on release 2.0 the figure read 78.27%, the ``sparse`` run's. The testbench stops printing after 40 errors, so in the joined ``reset_ahb`` run the errors of ``ahb_reset_first_read`` were seen only in its own run. No read of ``STATUS`` or ``BLOCK_COUNT`` is taken by the bus during the reset, and ``BIST_BUSY`` and ``LANE_BUSY`` are read only while they hold still. A write cut by the reset passes whether it was dropped or carried out. The late case is an exact coincidence of edges, and no reset rises on a clock edge. None of the new tests ran on a netlist, and mutants and coverage were not run.
