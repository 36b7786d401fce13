Both levels: release 1.0
========================

Release 1.0 is ``c55af2e``. Two fresh clones of it were built side by side on empty build folders, with eight threads for the layout:

- ``make signoff``, which rebuilds both levels through the ECO stage, writes the hand-off views, runs the sign-off command on each level and then the project's own checks. It ended with exit 0 after 59 minutes.
- ``make signoff SIGNOFF_FLAGS=--release``, the same with the sign-off command's release bars. It ended with exit 2 after 63 minutes, on the two levels' verdicts alone.

Both clones gave the same layouts, whose DEFs equal line for line, and the record check of each level passed in both, 19 of 19 figures within 2% of ``runs/signoff.csv``, which the clone of ``357e5ef`` wrote. ``signoff lock`` in the work tree gave ``LOCK PASS``, while in the clones, which have no lock beside them, the lock check had nothing to compare.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - with ``--release``
   * - ``t1d_lane``
     - SIGNOFF OPEN, 28 passed, open: mutants
     - SIGNOFF FAIL, 28 passed, failed: mutants
   * - ``t1d_array``
     - SIGNOFF OPEN, 29 passed, open: levels
     - SIGNOFF FAIL, 29 passed, failed: levels

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN t1d_lane (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN t1d_array (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF FAIL t1d_array (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The release is not signed off. With the release bars an open item fails, so each level fails on the one row of ``signoff/pending`` that covers it: the lane's mutants at 25 of 30 against 26, and the array's ``levels`` check, which needs a lane that passes. Every other check passed at both levels with and without the release bars, DRC and LVS among them. The kit's extra DRC rules were left out at the lane, as over 10,000 cells, and ran at the array. Density was not checked at either level.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - array
   * - setup slack, every mode, slow (ns)
     - +0.180
     - +0.477
   * - hold slack, every mode and corner (ns)
     - +0.107
     - +0.179
   * - die area (um2)
     - 1.680e6
     - 7.975e6
   * - power at the workload (mW)
     - 45.54
     - 201.06
   * - clock latency, slow (ns)
     - 2.527
     - 3.251
   * - clock skew (ns)
     - 0.164
     - 0.183
   * - mutants, all modules and control
     - 25, 16
     - 26, 19
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.6%, 98.9%
   * - block budget, stream rate
     - 89.3%, 415.8 Mbit/s
     - 89.3%, 415.8 Mbit/s

The project's own checks
------------------------

Every own check in ``make signoff`` passed in both clones. The selftests were run once more on the build of the first clone, and each check failed on its bad input.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-flush``, ``bist-netlist``, ``xcheck``
     - pass, see "Both levels: scan, BIST and reset on the final netlists"
   * - ``flat-timing``
     - setup +0.180 ns at slow, hold +0.107 ns at fast, every mode
   * - ``supply-em``, ``ir-total``
     - 0.833 of the EM bound, 0.508% of drop, at the workload
   * - ``supply-peak``
     - 0.885 of the EM bound, VDD 0.672% and VSS 0.501% of drop, at 1.25 times peak (``runs/supply_peak.rst``)
   * - ``idle-power``
     - 1.29% of full load, below
   * - ``clock-trunks``, ``clock-report``
     - pass
   * - ``views-sdc``, ``views-model``
     - every written SDC times as the mode's own files, and the timing model is within 10.6 ps of flat timing (``doc/integration.rst``)
   * - ``check-floorplan-lane``, ``check-floorplan-array``
     - pass, utilization 57.9% and 50.8%, and the lane's check found the moved pin of its bad input

Idle power
----------

``idle-power`` simulates the final netlists of both levels at the typical corner, with their parasitics. No codestream arrives (``cs_tvalid`` 0), ``coef_ready`` is 1, and all four lanes wait with their clocks stopped. The AHB port stays alive, with a register access every four ``clk_ahb`` cycles (reads of ``STATUS`` and ``ERR``, writes of ``CTRL`` and ``IRQ_EN``). The window is the 2,000 ``clk_ahb`` cycles after 200 ``clk_core`` cycles of settling from reset.

::

    FIGURE idle_cell_power_mw 2.327
    FIGURE idle_macro_power_mw 0.0051
    FIGURE full_load_lane_cell_power_mw 43.84
    FIGURE full_load_top_cell_power_mw 5.262
    FIGURE full_load_cell_power_mw 180.6
    FIGURE idle_share_pct 1.288
    idle-power: PASS

Full load is the standard-cell power of sign-off's workload run, each lane's counted four times, and the idle cells draw 1.29% of it, against 15%. 58,505 of 617,340 signals were unknown when the idle window began (registers without reset, which do not toggle).

The stricter antenna deck
-------------------------

The stricter copy of the kit's antenna deck in the sign-off guide's closing notes, which counts no diode that only a higher metal joins, ran on the final array GDS in a run of its own (KLayout, one core, 6,360 s, exit 0). The GDS was that of the work tree's build of ``357e5ef``, whose DEFs equal those of the release clones. It found no marker in any rule (Ant.a to Ant.i), on 50,953,414 polygons.

Not checked
-----------

- The lane's mutant bar, as above.
- Density, and no fill was added.
- The lane's DRC without the kit's extra rules.
