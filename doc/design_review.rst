Design review
=============

The plan was reviewed before design work by reading it against the requirements, with concrete cases worked through step by step. A second reading later added cases 13 to 16, and a reading of the RTL against the surviving mutants added case 17. Each row gives the failing case, its severity, the fix now in the plan and the interface, the test or run that covers it, and its result in the release runs of ``c55af2e`` (Both levels: release 1.0, in the run records). Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result at ``c55af2e``
   * - 1
     - Contexts formed a stage before the MQ decoder miss the outcome of the pair just resolved, so the significance and cleanup passes fall to one decision a cycle. A 10-pass block with D = 4,000 then takes 117% of its budget.
     - serious
     - Context selection sits in the single-cycle loop from the window registers back to them, with the previous pair's outcomes. The stage before forms only sums that the pair in flight cannot change.
     - ``budget`` (``block_budget_pct``), ``directed`` (columns that become significant row after row)
     - pass, ``block_budget_pct`` 89.3
   * - 2
     - A skipped all-significant column was never read, so its neighbour's context is wrong. A sample that becomes significant after the scan jumped ahead leaves its neighbour unvisited.
     - serious
     - Skipping saves cycles, never a read. The window always holds both horizontal neighbours, and new significance makes the neighbours ahead of the scan busy at once, in this stripe and the next.
     - ``random``, ``directed`` (propagation chain along a stripe and across a stripe boundary)
     - pass
   * - 3
     - The single-port ``u_mag`` is read by the readout of block N and written by block N+1 at once, and a large coefficient of block N leaks into a zero of block N+1.
     - serious
     - ``u_mag`` is written only on new significance (all planes) and refinement. Pass writes take the port, the readout waits. Insignificant and unwritten samples read as zero, and planes below the last decoded one are cleared.
     - ``directed`` (large coefficient then zero on one lane), ``limits`` (truncated blocks)
     - pass
   * - 4
     - A readout that waits for the next block misses the budget of a short block and never ends for the last block of a stream.
     - serious
     - The readout starts behind the block's own last pass and needs no successor. At most one block per lane waits for readout.
     - ``sparse`` (32x32 then 32x2, one-pass blocks), every run's last block
     - pass
   * - 5
     - The header and a 1,024-byte segment need 258 words of a 256-word buffer.
     - serious
     - Headers are held in lane flip-flops, and the buffer holds 1,024 segment bytes.
     - ``limits`` (1,016, 1,017 and 1,024 bytes), ``errors`` (1,025 bytes)
     - pass
   * - 6
     - BIST started during traffic changes ``BIST_EN`` while an SRAM is read and corrupts the blocks in flight.
     - serious
     - A BIST request waits for the packet in progress, then for every lane to finish and the gather to empty. ``MEN`` is low for a cycle on each side of a ``BIST_EN`` change.
     - ``bist``
     - pass
   * - 7
     - An idle lane behind a closed clock gate shows ``in_ready`` high and loses the header sent before its clock runs.
     - serious
     - Wake request and enable are on the free-running clock, and ready stays low while the logic behind it is gated.
     - every run starting from idle, ``backpressure`` (idle gaps)
     - pass
   * - 8
     - Removing a whole byte after 0xFF slips the code register by one bit.
     - moderate
     - Only the stuffed bit's position is removed (see also 13).
     - ``limits``, ``random`` (segments with 0xFF inside and at the end)
     - pass
   * - 9
     - TopMetal2 straps run parallel to the lanes' TopMetal1 pins and join them only where they overlap.
     - moderate
     - Top TopMetal2 straps run north to south exactly over each lane strap of the same net, joined by vias along the overlap. All lanes are R0 at one x.
     - floorplan check, IR and EM figures at both levels
     - pass, drop 0.508% and EM 0.833 of the bound
   * - 10
     - The SRAMs have no Liberty at -40 C.
     - moderate
     - The fast corner pairs the cells' ``fast_1p32V_m40C`` with the SRAMs' ``fast_1p32V_m55C``.
     - hold at the fast corner in sign-off at both levels
     - pass, hold +0.107 ns (lane) and +0.179 ns (array)
   * - 11
     - The top's cells fill a 190 um west column to 66% while the east column is 8% full.
     - moderate
     - The west column is 234 um wide and the die 3,458.9 by 2,305.8 um, set from the synthesis of the frozen RTL.
     - utilization of each region after placement
     - pass, both floorplan checks
   * - 12
     - An SRAM clock 0.5 ns early leaves -0.18 ns of address hold slack at the slow corner.
     - moderate
     - The SRAM branch is at least 0.8 ns early, with hold buffers for any shortfall.
     - hold at both corners in sign-off and in flat timing
     - pass, hold +0.107 ns in sign-off and in flat timing
   * - 13
     - For segment bytes FF 85 the byte's top bit is a carry into the last bit of the 0xFF. Passing only its seven low bits leaves the code register one unit short, and later decisions go wrong.
     - serious
     - The byte after 0xFF is added with its top bit at the weight of the 0xFF's last bit (C += B << 9 in T.800 C.3.4). The interface states the rule.
     - ``limits`` (segments with 0xFF followed by 0x80 to 0x8F)
     - pass
   * - 14
     - BIST requested after 10 of a packet's 100 beats drops ``cs_tready`` first and waits for the lanes, but the lane holding the partial block can't finish, so the array hangs.
     - serious
     - The feeder accepts the packet in progress up to ``cs_tlast`` and only then holds ``cs_tready`` low and waits for the lanes.
     - ``bist`` (request in mid-packet)
     - pass
   * - 15
     - A 32x32 one-pass block with only its last sample significant has D = 259 and a budget of 236.7 cycles, but a window that takes one column a cycle needs 256 cycles before fill and drain.
     - serious
     - Unwritten columns enter the window two a cycle as zeros without a state read, and the cleanup pass pairs the run-length decisions of two columns.
     - ``sparse`` and ``budget`` (``block_budget_pct``)
     - pass, ``block_budget_pct`` 89.3
   * - 16
     - A column made all significant in the significance pass is skipped by the following cleanup and significance passes, so its visit bits stay set and the next refinement pass omits its samples.
     - serious
     - A per-column summary bit ``visited in this bit-plane`` is cleared for all columns when a plane starts. While it is clear, the column's stored visit bits read as zero.
     - ``directed`` (columns all significant from an early plane, with several later planes)
     - pass
   * - 17
     - In the second decision of a pair, the MPS-path exchange term ``~a_diff[w][15] & a_twice[w][19]`` of ``decided2`` holds a factor ``~a_diff[w][15]`` that never acts. For the way that is taken the first decision leaves A between 0x8000 and 0xFFFF, so ``a_diff`` is that A less the second Qe and lies below 0x10000. With its bit 15 set it is at least 0x8000, and because no Qe reaches 0x8000 (the largest is 0x5601) ``a_twice`` is then positive and its bit 19 is clear. The ways not taken are masked by the one-hot ``way``. No input can show the factor, so a mutant that holds it at 1 survives.
     - minor
     - None. The RTL is frozen and the factor is redundant but harmless.
     - no test can cover it. Array control mutant 93 is listed as equivalent (Testbench: mutants and coverage, Survivors at the array)
     - the mutant survives, as the row says

