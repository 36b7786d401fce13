Both levels: release 1.1
========================

Release 1.1 is ``06ddcca``. Three fresh clones were built on empty build folders beside the locked limits, so that sign-off's ``lock`` check compared them, each with eight threads for the layout:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``b78d010``, which wrote ``runs/signoff.csv``. It ended with exit 0 after 3,283 s.
- ``make signoff`` in a clone of ``06ddcca``, which differs from ``b78d010`` only by that file. It ended with exit 0 after 3,830 s.
- ``make signoff SIGNOFF_FLAGS=--release`` in another clone of ``06ddcca``, run alongside. It ended with exit 0 after 3,839 s.

``make signoff`` rebuilds both levels through the ECO stage, writes the hand-off views, runs the sign-off command on each level and then the project's own checks. The three runs gave the same layouts, whose final DEFs equal byte for byte at both levels. In both runs of ``06ddcca`` the record check passed at each level (22 of 22 figures at the lane and 19 of 19 at the array, against ``runs/signoff.csv``), and the lock check compared the locked limits and passed (2 of 2).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record`` (``b78d010``)
     - ``make signoff`` (``06ddcca``)
     - ``--release`` (``06ddcca``)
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
    make signoff exit 0 after 3839 s

These are the last lines of the run with ``--release``. The run without it ended with the same two verdicts, and the record run with 29 and 30 checks passed, its record check not applicable while it wrote the figures.

Nothing is pending: ``signoff/pending`` was removed once the lane's own testbench met its mutant bar. The lane's ``levels`` check has nothing below it, and the array's passed on the lane's report of the same run. DRC and LVS are clean at both levels, with the kit's extra rules left out at the lane (over 10,000 cells) and run at the array.

Figures
-------

Release 1.0's figures are those of its record (Both levels: release 1.0). Release 1.1's come from the record run, and the two runs of ``06ddcca`` gave the same.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 1.0
     - lane, 1.1
     - array, 1.0
     - array, 1.1
   * - setup slack, every mode, slow (ns)
     - +0.180
     - +0.099
     - +0.477
     - +0.354
   * - hold slack, every mode and corner (ns)
     - +0.107
     - +0.104
     - +0.179
     - +0.180
   * - die area (um2)
     - 1.680e6
     - 1.680e6
     - 7.975e6
     - 7.975e6
   * - power at the workload (mW)
     - 45.54
     - 45.78
     - 201.06
     - 201.42
   * - clock latency, slow (ns)
     - 2.527
     - 2.811
     - 3.251
     - 3.405
   * - clock skew (ns)
     - 0.164
     - 0.199
     - 0.183
     - 0.209
   * - mutants, all modules and control
     - 25 and 16 of 30 and 20
     - 26 and 16
     - 26 and 19
     - 26 and 19
   * - lines and branches covered
     - 99.8% and 99.3%
     - 99.8% and 99.3%
     - 99.6% and 98.9%
     - 99.6% and 98.9%
   * - bench simulation (s)
     - 23.7 (the array's bench)
     - 8.8 (the lane's own)
     - 23.7
     - 23.2

The lane's setup slack fell from +0.180 to +0.099 ns on the same single-cycle decode loop (``u_ctx/own_sig[3]`` from ``u_mq/fresh_index[1]``), after the buffer beside the clock port, the port budgets at one corner and the trunk rule changed the lane's tree and repair. The array's worst setup path is still ``coef_ready`` into the gather (``runs/worst_paths.rst``, generated from this run). The lane's power comes from its own testbench's ``workload`` run, which streams the 64 workload blocks through one lane at 180% of its share of the array's rate, and stays under the 48.95 mW that the array counts for each lane.

The project's own checks
------------------------

Every own check in ``make signoff`` passed in all three runs. The figures are the record run's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - setup +0.099 ns at slow, hold +0.104 ns at fast, every mode
   * - ``scan-flush``, ``bist-netlist``, ``xcheck``
     - 21 chains, 3,770 shift edges; BIST on the final netlist; no unknown control output after reset, RTL and routed netlist
   * - ``supply-em``, ``ir-total``, ``tap-currents`` at the workload
     - worst EM 0.685 of the bound, drop 0.394% on VDD and 0.435% on VSS with lane and top added, taps 27.7 to 28.3 mA (0.438 of their bound at worst)
   * - ``supply-peak`` at 1.25 times peak
     - worst EM 0.728 (array TopMetal1, VSS jumper at x 1,761.36 um), drop 0.520% on VDD and 0.574% on VSS against 2%, taps 36.8 to 37.5 mA (0.465)
   * - ``idle-power``
     - 1.47% of full load (2.66 mW)
   * - ``clock-trunks``, ``clock-report``
     - no tapered trunk wire outside a pin's access at either level; ``clk_core`` insertion 3.138 to 3.435 ns at slow, SRAM lead 1.092 ns
   * - ``port-references``
     - in every mode of both levels the layout's register at each corner is sign-off's
   * - ``views-check``
     - every written SDC times as its sources; the timing model within 12.9 ps of flat timing; 12 of 12 array and 363 of 363 lane supply pin shapes reach the outline in the clear
   * - floorplan checks
     - lane 58.2% and array 51.0% of the core, pin sides, macros, chains and layers as planned

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``b78d010`` (an empty ``HOME``, ``CI=true``), with the record run beside it, ended with exit 0 after 1,156 s (19 min 16 s), and in a fresh clone of ``60dbb7d``, which holds these records, with exit 0 after 1,063 s (17 min 43 s). Both levels' bench, mutants and coverage passed in it, and the two proofs of the placed lane answered. The commits after ``60dbb7d`` change only documents.

The stricter antenna deck
-------------------------

The stricter copy of the kit's antenna deck in the sign-off guide's closing notes, which counts no diode that only a higher metal joins, ran on the final array GDS of the record run in a run of its own (KLayout, one core, 8,588 s, exit 0). It found no marker in any rule (Ant.a to Ant.i), on 51,041,131 polygons.

Not checked
-----------

- Density, and no fill was added.
- The lane's DRC without the kit's extra rules.
- Power, drop and EM at the fast corner, and the drop of the first 12 um of each VDD tap's lead, which sign-off holds at the supply (added by hand in the plan, 0.045% at 1.25 times peak).
- No chip grid was routed to the taps. Their reach was checked on the abstract alone.
