CI: the flow through placement and its proof
============================================

``make ci-flow`` synthesizes the lane, runs its floorplan, grid, scan and placement, holds the placed lane to the floorplan check (and sees that check fail on a copy with ``out_valid`` moved to the west edge), proves the placed netlist equal to the RTL, and runs ``signoff run --early`` on both levels. A stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply, and the target fails on a constraint that matches nothing.

From an empty build folder, on the RTL with eight window columns (42,510 cells), synthesis, the layout stages and the floorplan check took about two minutes. The proof did not keep to the 15 minutes that CI aims at:

::

    eqcheck: the search is at work, 660 s of 1800
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
             name the reset, which may be rst_core_n=0

The lane's decode loop had been rebuilt since the last proof (at 29,900 cells it took under four minutes), and from an arbitrary power-up state no relation between its registers was found. The job now names ``rst_core_n`` and holds it for three cycles. That run used its whole 30-minute budget, with another proof of the same design running beside it on the machine, and ended without an answer:

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget;
             no-proof no relation between the registers was found; the reset leaves registers
             unset, so it may hold with unset_registers: chosen_after_reset The early sign-off runs and the array's synthesis were not reached in this CI run, but pass on their own (see the sign-off records).

The miss stays listed: the proof of the placed lane does not finish within CI's time. Not yet tried: ``unset_registers: chosen_after_reset``, which the verdict names for the registers that the reset leaves unset (the SRAM wrappers' read registers among them), a proof of the netlist straight after global placement, before repair rebuilds logic, and the layout tool's setting that keeps repaired cones to their own leaves.
