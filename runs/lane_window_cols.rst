Lane: window size and throughput
================================

``WINDOW_COLS`` was meant to bring the lane nearest 16,000 cells. The first synthesis (``lane_first_synthesis``) gave 29,890 cells at six columns, and the window itself is a small part of that: the row maps and the five column summaries in flip-flops, with their 256-way selects, are most of ``u_seq`` and ``u_ctx``. The setting was therefore chosen for throughput, within the allowed 4 to 8.

The lane testbench (``tb/lane_tb.sv``, ``+serial``) measures each block from its last input word to its first output beat, against the sum over its passes of D/1.5 + 64 cycles. Synthesis estimates are the flow's synthesis step at the slow corner with the lane's ``func`` constraints.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``WINDOW_COLS``
     - cells
     - estimate (ns)
     - worst block ratio
   * - ``a1263f8``, one decision a cycle in most cases
     - 4
     - 29,347
     - +0.04
     - 2.0 to 2.6 (the one-slot queue starves)
   * - ``a1263f8``
     - 6
     - 31,050
     - +0.09
     - 1.375 (``directed`` block 21)
   * - ``a1263f8``
     - 8
     - 31,674
     - +0.06
     - 1.375
   * - ``46e6aad``, second decision after every outcome of the first
     - 8
     - 42,510
     - -0.04
     - 0.949 (``limits`` block 40)

The dense one-pass block 21 of ``directed`` showed the cause. Its 1,682 decisions took 1,630 cycles, and only 84 of them resolved two decisions, because a pair was formed only when the first decision was an MPS without renormalization. Resolving the second decision for each of the eight ways the first can end brought it to 943 cycles, 764 of them with two decisions. With two decisions in most cycles the window then waited for columns, and eight columns removed that wait.

.. list-table::
   :header-rows: 1

   * - case (``+serial``)
     - before (``a1263f8``, 6 columns)
     - after (``46e6aad``, 8 columns)
   * - directed
     - 1.369
     - 0.898
   * - random
     - 1.133
     - 0.883
   * - limits
     - 1.241
     - 0.949
   * - sparse
     - 1.121
     - 0.782
   * - errors
     - 1.192
     - 0.944
   * - workload
     - 1.199
     - 0.883
   * - budget
     - 1.136
     - 0.833

The array testbench then reported ``block_budget_pct`` 83.47 (was 113.85) and ``stream_mbit_s`` 415.8, both within their limits. The ``limits`` case keeps only 0.1% of margin on the lane bench, and pairs are still not formed across a column boundary. The lane grew by 40%, so the floorplan was sized again from the new synthesis.
