Both levels: supply at the slow and fast corners
================================================

Until release 1.3 sign-off computed power, static drop and the supply currents at the typical corner (1.2 V, 25 C), where neither configuration set ``power.corner``. The specification's targets hold at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C). Each level's own configuration now takes power at fast, and a second configuration of each level, ``signoff/t1d_lane_slow.toml`` and ``signoff/t1d_array_slow.toml``, takes it at slow. Both include the level's shared part (``signoff/*_common.toml``) and differ in ``power.corner`` and, at the array, in the power that it counts for each lane. The SRAMs' fast view is their -55 C one, as in timing. ``make signoff-slow`` runs the slow configurations with ``--only power,ir``, each into its own folder.

The own supply checks read the runs of one corner at a time, fail where a run took its power at another corner, and print every figure with the corner's name. Each was seen to fail on bad inputs at the new corners: a tenth of the bound at fast and at slow for ``supply-em``, ``tap-currents`` and ``lane-straps``; a lane that drops 3% at slow and a lane run that draws 65 mW against the 60 mW that the array counts at fast for ``ir-total`` and ``supply-em``; a limit under the idle figure at both corners and a dump with bare names at slow for ``idle-power``.

Release 1.3's layouts
---------------------

The layouts are those of release 1.3, rebuilt by ``make gds views`` from ``5ea99b8`` (final DEFs ``74e3d438…`` and ``15460435…``, as recorded). The sign-off runs were ``signoff run signoff/LEVEL.toml --only power,ir`` and ``signoff run signoff/LEVEL_slow.toml --only power,ir``, each with its own ``--out``, with the configurations of ``54a322d``. The own checks are those of ``54a322d`` on those runs. The typical column is release 1.3's record (record "Both levels: release 1.3" in the release 1.3 record).

.. list-table::
   :header-rows: 1

   * - figure
     - typical
     - fast
     - slow
   * - lane power at the workload
     - 48.56 mW
     - 59.31 mW
     - 39.18 mW
   * - lane counted at the array
     - 48.95 mW
     - 60.0 mW
     - 40.0 mW
   * - array power at the workload, lanes included
     - 201.9 mW
     - 247.4 mW
     - 164.9 mW
   * - supply current into each rail
     - 168 mA
     - 187 mA
     - 153 mA
   * - drop at the workload, lane and top added (1.6%)
     - 0.454%
     - 0.456%
     - 0.458%
   * - drop at 1.25 times peak, worse rail (2%)
     - 0.598%
     - 0.602%
     - 0.604%
   * - EM at the workload, of the bound (0.336 of the DC figure)
     - 0.830
     - 0.838
     - 0.811
   * - EM at 1.25 times peak, of the bound (0.42 of the DC figure)
     - 0.881
     - 0.891
     - 0.861
   * - busiest tap at 1.25 times peak
     - 0.467
     - 0.520
     - 0.423
   * - busiest lane TopMetal1 strap at 1.25 times peak
     - 0.729
     - 0.813
     - 0.662
   * - idle power, of full load (15%)
     - 1.67%
     - 1.70% (4.00 mW)
     - 1.76% (2.74 mW)

Every target is met at both corners, so release 2.0 keeps the supply grid. The fast corner draws the most current, 11% more than typical at the taps, and sets every EM figure; the worst wire is still the array's Metal1 VSS rail in the west column. The drop stays near 0.6% at every corner because the current falls with the supply. Leakage is small at every corner in the kit's Liberty (0.047 mW for the lane at slow), so the slow corner draws the least current and idle power at slow is 1.76% of full load.

The factors for 1.25 times peak are those measured at the typical corner. At fast the power is almost all switching, as at typical; at slow the leakage adds a constant that can only lower a level's peak over its mean, so the typical factor is the larger. The first 12 um of each VDD tap's lead, which sign-off holds at the supply, is still added by hand as in the release 1.2 record (0.045% at 1.25 times peak at typical, in proportion to the current at the other corners).
