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

Release 2.0's layouts
---------------------

The record run of release 2.0 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``a1866d1``) ran the fast corner in each level's own sign-off run, the slow corner in ``make signoff-slow``, and every own supply check at both. The lanes are counted at the array at 59.6 mW at fast and 39.3 mW at slow, over the lane's own 59.50 and 39.21 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - fast
     - slow
   * - lane power at the workload
     - 59.50 mW
     - 39.21 mW
   * - array power at the workload, lanes included
     - 245.8 mW
     - 162.1 mW
   * - drop at the workload, lane and top added (1.6%)
     - 0.445%
     - 0.441%
   * - drop at 1.25 times peak, worse rail (2%)
     - 0.559%
     - 0.557%
   * - EM at the workload, of the bound
     - 0.760
     - 0.613
   * - EM at 1.25 times peak, of the bound
     - 0.807
     - 0.651
   * - busiest tap at 1.25 times peak
     - 0.516
     - 0.416
   * - busiest lane TopMetal1 strap at 1.25 times peak
     - 0.807
     - 0.651
   * - idle power, of full load (15%)
     - 1.22% (2.87 mW)
     - 1.28% (1.99 mW)

The worst EM figure of both corners is the TopMetal1 jumper of the lane VSS strap at x 1,761.36 um where it meets its south bar. In the build of ``24bfedd``, with the columns' straps centred, the worst at fast was 1.025, a Metal1 piece of ``u_regs/ahb_hrdata[4]``'s VSS pin, 0.25 um wide, that carried the current of both ``clk_ahb`` port buffers to the first VSS strap of the west column, 30 um from the edge; the solver's segments on that rail carried 0.081 mA at the workload, the two buffers' own current. With the straps from each column's outer edge, the first VSS strap lies 12 um from the edge and the busiest Metal1 wire of the array is 0.565 of its bound at fast (design review row R11).
