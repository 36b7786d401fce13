Both levels: sign-off of the rebuilt layouts
============================================

Both levels were built again from an empty build folder (``make gds views``, about six minutes for both) and signed off with every mode at the slow, typical and fast corners. The whole runs named below left four kinds of miss, each fixed in the flow or in a check, and ``make signoff`` was then run from a fresh clone on an empty build folder.

RTL check of the lane
---------------------

The lane's rtl check failed on names, not on logic. Synthesis named the bits of an unpacked array by element and bit, while the check's RTL reader counts them over the whole array:

::

    fail registers: 552 of 4412 registers' next states differ from the RTL: u_ctx.leave[31], ...
    note: 673 registers of the RTL have no partner: u_mq.g_refine[0].u_state.index[1], u_mq.index[28], ...
    note: 673 registers of the final netlist have no partner: u_ctx.queue[0][13], ...

Synthesis now names such bits as the reader does. On a placed trial lane the check passed all six items in 122 s, and it passed in every whole run since. The lane has 41,627 cells with these names (42,866 before), and its outline shrank from 144 to 143 rows.

The equivalence checker's proof from the RTL to the synthesized netlist still gave no answer within 1,200 s with the new names, and within 900 s with the registers paired, because synthesis merges bit 47 of each ``u_ctx.queue`` entry and drops unread bits of ``u_ctx.win_l``. CI keeps its two-step proof, and ``ci_equiv`` stays in ``signoff/pending``.

Flat hold at the fast corner
----------------------------

Flat timing missed hold by 0.015 ns from ``u_gather/block_count[24]`` to ``scan_out[17]``. Flat timing clocks the array's ports by the mean arrival of every register, the lanes' included, and the top's registers lead that mean by up to 0.15 ns at the fast corner. The array's layout now repairs the hold of its ``clk_core`` outputs against a requirement 0.15 ns later than the port budget. Sign-off's modes keep the budget.

Floorplan check and supply sources
----------------------------------

The array's floorplan check, which no target ran, still asked for TopMetal2 straps as narrow as the lane's 2.2 um straps after they had been widened to 6 um. It now asks for a strap centred over each lane strap and at least as wide. It also found that the array's supply sources had not followed the smaller die, so they were moved onto the taps. ``make signoff`` now runs the floorplan checks of both levels.

Supply EM at the VSS bars
-------------------------

With the lane's power at 48.95 mW and the new outline, the supply EM check failed on the single TopVia2 cuts that join the VSS straps beside the taps to the outer VSS bars (1.032 of the bound at worst). Under each bar the TopMetal1 jumper is now 6 um wide with two columns of cuts at a 2 um pitch. The check first read 1.097 on the new layout, because it gave each of the IR solver's via edges the cuts of the one nearest via instance, while the solver joins the instances around a node of the lower layer and ties that node to several nodes above:

::

    TopMetal1,2870.1600,9.0000,TopMetal2,2866.0000,5.0000,2.029e-03
    TopMetal1,2870.1600,9.0000,TopMetal2,2876.0000,5.0000,2.336e-03

Each instance now counts with its nearest lower node, and the node's whole current is judged over the node's cuts. The worst TopVia2 then reads 0.433 of the bound (4.365 mA over three cuts).

Test enable slew
----------------

After the reroute for the new vias, the array's clock gate test enable (``u_gate/u_gate/u_cell/SCE``) read 2.642 ns of slew at the slow corner, against 2.507 ns. The placement repair skipped the ``test_mode`` net, which the layout holds by case analysis. The case analysis is now lifted around that repair, and the electrical check passes at both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - array
   * - verdict
     - SIGNOFF OPEN, 26 passed, mutants open
     - SIGNOFF OPEN, 27 passed, mutants and levels open
   * - setup slack, every mode and corner (ns)
     - +0.180
     - +0.455
   * - hold slack, every mode and corner (ns)
     - +0.007
     - +0.131
   * - power at the workload (mW)
     - 45.5
     - 201.3
   * - cells after synthesis
     - 41,627
     - 3,074
   * - mutants caught, all modules and control
     - 22 of 30, 14 of 20
     - 22 of 30, 18 of 20
   * - flat timing, worst setup and hold over every mode
     - setup +0.180 ns (slow), hold +0.061 ns (fast)
     -
   * - IR drop, lane and top added
     - 0.056% + 0.453% = 0.508% (limit 1.6%)
     -
   * - supply EM, worst share of the bound
     - 0.834 (array TopMetal1, VDD, beside the north tap at x 577 um)
     -
   * - idle power, share of full-load cell power
     - 1.36% (2.46 mW)
     -

``make signoff`` ran in a fresh clone of ``171c290`` on an empty build folder in 47 minutes, with ``SIGNOFF_FLAGS=--record``, and ended with exit 0. Its last lines for each level and for the project's own checks:

::

    SIGNOFF OPEN t1d_lane (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN t1d_array (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults, record
    SCAN FLUSH PASS: 21 chains, 3770 shift edges
    BIST NETLIST PASS
    XCHECK PASS
    flat-timing: PASS
    supply-em: PASS
    ir-total: PASS
    idle-power: PASS
    clock-trunks: PASS
    clock-report: PASS
    check_floorplan: t1d_lane meets its floorplan and scan targets
    check_floorplan: t1d_array meets its floorplan and scan targets

``runs/signoff.csv`` holds the figures of this run. The lane's record check was not applicable in it, since the run wrote the file, and the array's likewise.

Not checked
-----------

- The kit's extra DRC rules were left out at the lane (over 10,000 cells, as at a release). At the array, where the lanes are black boxes, they ran and passed.
- Density was not checked at either level, and no fill was added.
- The array's IR drop and EM use 48.95 mW for each lane, from the lane's run before the test_mode repair; the lane's final run reports 45.5 mW.
- Mutants stay below the bar at both levels (``runs/mutants.rst``).
- A stricter copy of the kit's antenna deck, made at run time outside the project, in which only a diode on the net itself protects a gate, ran on the array's merged GDS of an earlier build (before the test_mode repair and the VSS cuts) for 122 minutes and found no marker. It was not run on the final GDS, and is not one of the project's checks.

