Both levels: release 1.2
========================

Release 1.2 is the base for changes in metal alone. Both levels carry groups of spare cells, inserted after global placement and fixed (record "Both levels: spare cell groups"), and ``ID[7:0]`` reads a metal revision from eight tie cells of its own, the only change to the RTL. The clock gates are held in place while the tree is built, because with spare flip-flops on its tree the array's datapath gate had moved across the die.

Three fresh clones were built on empty build folders beside the locked limits, so that sign-off's ``lock`` check compared them, each with eight threads for the layout:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``e774b64``, which wrote ``runs/signoff.csv``. It ended with exit 0 after 3,180 s.
- ``make signoff`` in a clone of ``8ef26cb``, which differs from ``e774b64`` only by documents and that file. It ended with exit 0 after 3,883 s.
- ``make signoff SIGNOFF_FLAGS=--release`` in another clone of ``8ef26cb``, run alongside. It ended with exit 0 after 3,889 s.

``make signoff`` rebuilds both levels through the ECO stage, writes the hand-off views, runs the sign-off command on each level and then the project's own checks, the new ``spare-cells``, ``revision-ties`` and ``lane-straps`` among them. The three runs gave the same layouts, whose final DEFs equal byte for byte at both levels. In both runs of ``8ef26cb`` the record check passed at each level (22 of 22 figures at the lane and 19 of 19 at the array, against ``runs/signoff.csv``), and the lock check compared the locked limits and passed (2 of 2).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record`` (``e774b64``)
     - ``make signoff`` (``8ef26cb``)
     - ``--release`` (``8ef26cb``)
   * - ``t1d_lane``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``t1d_array``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

::

    SIGNOFF PASS t1d_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS t1d_array: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff exit 0 after 3889 s

These are the last lines of the run with ``--release``. The run without it ended with the same two verdicts, and the record run with 29 and 30 checks passed, its record check not applicable while it wrote the figures.

DRC and LVS are clean at both levels, with the kit's extra rules left out at the lane and run at the array. LVS compared the spare cells with their open outputs and the diodes with their open pins without a difference.

The base for the next change
----------------------------

The final DEFs of the release commit are the start of the next release's change in metal alone:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/t1d_lane/6_final.def``
     - ``74e3d438ec43a381b1f58dfbb3dbf766319eb6d388cb6cf697ce6f47a95b315e``
   * - ``build/t1d_array/6_final.def``
     - ``2f7cba100ab432cec6d052e04f1bb82e129c293bf954d0288d4f478e13886f3b``

``make gds`` rebuilds them byte for byte from a checkout of the release commit on an empty build folder. Every stage runs from committed files and the installed tools, and the layout runs on eight threads (``THREADS`` in ``tools/tools.mk``). A different thread count gives a different layout. The record run, both runs of the release commit and a build in the working copy gave these two files.

Timing before and after the spares
----------------------------------

Release 1.1's figures are those of its record (Both levels: release 1.1), and release 1.2's those of the record run here. Slack in ns, setup at the slow corner and hold at the fast corner, in every mode.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - worst path in release 1.2
   * - lane setup
     - +0.099 (``u_ctx/own_sig[3]`` from ``u_mq/fresh_index[1]``)
     - +0.085
     - ``u_ctx/own_sig[5]`` from ``u_ctx/c_sig[2]``, the decode loop's context and window update, 52 cells
   * - lane hold
     - +0.104
     - +0.092
     - ``u_seq/visited[255]`` from ``u_seq/visited[223]``, into its scan input
   * - array setup
     - +0.354
     - +0.221
     - ``u_gather/coef_data[20]`` from ``coef_ready``
   * - array hold
     - +0.180
     - +0.164
     - ``u_feeder/beat_data[48]`` from ``scan_in[17]``
   * - flat setup, every mode
     - +0.099
     - +0.083
     - the lane's decode loop
   * - flat hold, every mode
     - +0.104
     - +0.045
     - a port path at the fast corner; inside the levels +0.091

The lane's worst setup path stays in the decode loop. Its 52 cells lie between x = 421 and 1,238 um and y = 68 and 348 um, and the nearest spare cell is 26.6 um from any of them, outside the 20 um kept clear at insertion. The loop lost 14 ps against release 1.1. The rebuilt lane places and repairs differently throughout, so this is not traced to a single cell. The array lost 0.133 ns of setup on ``coef_ready``, whose port budget counts from a feeder register, after the spare flip-flops and the revision's tie cells changed the top's clock tree and repair (record "Both levels: spare cell groups", section Timing). Every figure is above zero with the constraints of release 1.1.

Clock skew and power
--------------------

The lane's clock skew, the spread of clock arrival over its registers at the slow corner, is 0.648 ns, against 0.199 ns in release 1.1. The spread lies between the registers ahead of the lane's clock gate and those behind it. The seven design flip-flops on the free-running ``clk_core`` (the gate's enable logic and the reset synchronizer) and the four spare flip-flops on that clock arrive from 2.459 ns, while the 4,935 flip-flops behind the gate arrive at 2.946 ns on average and at 3.107 ns at the latest. In release 1.1 the free-running flip-flops sat on one net, and the clock tree stage's delay chain brought them within 0.2 ns of the others. With the spares the tree builder split them into seven nets across the lane's west end, each got its own chain of six delay cells, and the chains stop once a net's estimated arrival is within 0.2 ns of the others at placement. After routing they arrive up to 0.49 ns early. No limit bounds the skew, and every path between the two groups meets setup and hold. Among the 5,081 flip-flops behind the gate, spares included, the spread is 0.239 ns.

At the workload the lane draws 48.56 mW, against 45.78 mW in release 1.1. Sign-off's power check, run again on release 1.1's lane layout alone (``--only power``), splits the 2.78 mW: the clock tree's power rose from 10.60 to 12.29 mW and the flip-flops' own from 26.16 to 27.16 mW, with the spare flip-flops' clock pins in both, while the combinational logic's rose by 0.09 mW. Leakage is 0.01 mW at the typical corner in both. The clocked spares thus cost the lane about 2.7 mW, 6% of its power, the price of a spare flip-flop that a change can use without touching the tree. The array counts each lane at the typed 48.95 mW, which the lane's run still stays under, and draws 201.88 mW. The supply checks count the spares' leakage and clock power, because sign-off's power analysis reads every cell of the final netlist.

The project's own checks
------------------------

Every own check in ``make signoff`` passed in all three runs. The figures are the record run's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``spare-cells``
     - lane 30 groups and 1,140 spares, array 17 groups and 591 spares, each at its place from insertion, with every input tied, every output open and every flip-flop on its clock; the farthest logic cell from a whole group 276.8 um in the lane and 274.9 um in the array, against 300 um; at least 8 spare flip-flops of each clock within 600 um of each of its design flip-flops (4 for the lane's free-running clock, which has 7)
   * - ``revision-ties``
     - 8 of 8 revision bits driven by their own tie cell and reaching their own ``ahb_hrdata`` register, each high cell 1.92 um away
   * - ``flat-timing``
     - setup +0.083 ns at slow, hold +0.045 ns at fast, every mode
   * - ``scan-flush``, ``bist-netlist``, ``xcheck``
     - 21 chains, 3,770 shift edges; BIST on the final netlist; no unknown control output after reset, RTL and routed netlist
   * - ``supply-em``, ``ir-total``, ``tap-currents`` at the workload
     - worst EM 0.830 of the bound (array Metal1 VSS rail at x 235.6 um, y 1,191 um), drop 0.375% on VDD and 0.454% on VSS with lane and top added, taps 0.439 of their bound at worst
   * - ``supply-peak`` at 1.25 times peak
     - worst EM 0.881 (the same rail), drop 0.495% on VDD and 0.599% on VSS against 2%, taps 0.467, lane TopMetal1 straps 0.729 where the VSS jumper at x 1,761.36 um lands
   * - ``idle-power``
     - 1.67% of full load (3.22 mW)
   * - ``clock-trunks``, ``clock-report``
     - no tapered trunk wire outside a pin's access at either level; ``clk_core`` insertion 2.822 to 3.673 ns at slow across both levels, SRAM lead 1.04 ns
   * - ``port-references``
     - in every mode of both levels the layout's register at each corner is sign-off's
   * - ``views-check``
     - every written SDC times as its sources; the timing model within 14.8 ps of flat timing; 12 of 12 array and 363 of 363 lane supply pin shapes reach the outline in the clear
   * - floorplan checks
     - lane 59.3% and array 52.0% of the core, pin sides, macros, chains and layers as planned

The worst EM moved from the array's TopMetal1 jumper (0.729 at 1.25 times peak, as before) to a Metal1 rail of the west column beside the lanes, at 0.881, where the top's cells near the AHB registers draw on one rail. The ``spare-cells`` and ``revision-ties`` checks were seen to fail on their bad inputs (``make spare-cells-selftest``: a group removed, an input floating, an output connected and a flip-flop on another clock, at each level; ``make revision-ties-selftest``: the constant folded by synthesis, two bits crossed and a high cell moved away).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``cc2c9dc``, which holds the flow of the release commit and these records, with an empty ``HOME`` and ``CI=true``, ended with exit 0 after 1,760 s (29 min 20 s), run beside the two release runs. Both levels' bench, mutants and coverage passed in it, ``spare-cells`` passed on the placed lane, and both proofs of the placed lane answered EQUIVALENT, the spare cells of the placed netlist let off as cells that only load a net. A second run in a fresh clone of ``c4aef0e``, on an idle machine, ended with exit 0 after 848 s (14 min 8 s). The commits after ``c4aef0e`` change only this record.

The stricter antenna deck
-------------------------

The stricter copy of the kit's antenna deck in the sign-off guide's closing notes, which counts no diode that only a higher metal joins, ran on the final array GDS of the record run in a run of its own (KLayout, one core, 7,680 s, exit 0). It found no marker in any rule (Ant.a to Ant.i), on 51,624,732 polygons. The GDS of both runs of the release commit is built from the same DEFs.

Not checked
-----------

- No change was made in metal alone on this base, so the procedure in the integration notes is untried, and no spare was put to use.
- Density, and no fill was added.
- The lane's DRC without the kit's extra rules.
- Power, drop and EM at the fast corner, and the drop of the first 12 um of each VDD tap's lead, which sign-off holds at the supply.
- The lane's clock skew between the free-running and the gated flip-flops was not brought back to release 1.1's.
