Lane: first synthesis
=====================

The first synthesis of the lane (RTL at ``064981c``, ``WINDOW_COLS`` = 6) gave 29,890 cells, 1.87 times the planned 16,000, and 429,700 um2 of cells beside the four SRAMs. Every module was kept with optimization across its borders, so the counts below are each unit's own cells, with the glue that the optimizer grouped at the lane's top level counted apart.

.. list-table::
   :header-rows: 1

   * - instance
     - cells
     - area (um2)
   * - ``u_seq``
     - 7,384
     - 116,972
   * - ``u_ctx``
     - 6,878
     - 106,868
   * - ``u_readout``
     - 3,381
     - 59,436
   * - ``u_mq``
     - 2,194
     - 26,112
   * - ``u_bytes``
     - 1,480
     - 20,197
   * - ``u_ingest``
     - 576
     - 11,820
   * - ``u_update``
     - 566
     - 10,170
   * - ``u_bist``
     - 199
     - 2,841
   * - SRAM wrappers (four)
     - 641
     - 11,438
   * - lane top level
     - 6,588
     - 63,692
   * - total
     - 29,890
     - 429,675

Synthesis estimated the clock missed by 1.38 ns. The latest path ran from ``u_ctx/win_r[31]`` to ``u_mq/chigh[15]`` through 63 cells: the window register, context selection, both MQ decisions and the code register update in one cycle. The second path ran from the input ``out_ready`` through eight cells into ``u_readout/fifo``, so that port was not registered inside the lane. Both are RTL matters. The later commits ``6cf34ea`` (both MQ decisions compared against sums of A, C and the two Qe) and ``fea7324`` (a shorter decode loop and a registered coefficient port) address them.

The lane's outline follows from this count (see the placement record), so the strip is longer than the plan's 2,380 um. ``WINDOW_COLS`` stays at 6 as the package sets it.

Not run: a synthesis at ``WINDOW_COLS`` = 4, which would show how much of the excess the window holds.
