Both levels: supply drop and EM at 1.25 times peak
===================================================

The requirements allow 2% of static drop on each rail, and hold every supply wire and via to 70% of a limit at 60% of the technology LEF's DC figure, both at 1.25 times the peak power. Sign-off and the supply checks of ``make physical`` judge at the workload's power instead, against bounds divided by 1.25. This record judges at 1.25 times a measured peak. The peak was measured on the layouts of ``make signoff`` in the fresh clone of ``171c290`` (record "Both levels: sign-off of the rebuilt layouts"). The drop and EM figures come from the final layouts, in ``make signoff`` in a fresh clone of ``c55af2e`` (record "Both levels: release 1.0"), whose lane draws the same 45.54 mW. ``make supply-peak`` prints them from the sign-off outputs of that run.

The peak
--------

The peak comes from the array testbench's ``workload`` run, which sign-off simulates for the power of both levels. It sends the 64 packets of the ``workload`` case through all four lanes at full bit rate, with seed 1, in 34,105 cycles of 7.407 ns. The codestream runs from 148.1 ns to 252,238 ns, and sign-off averages power over the whole run, 0 to 252,619 ns.

Sign-off reports the lane's power for the named instance ``u_lane0`` alone. The other three lanes were run through sign-off's power check (``--only power``) on copies of the lane's configuration and design file that name them instead. The stream was also cut into four quarters of 63,022 ns, and each quarter was run the same way for ``u_lane0`` and for the array, on copies of the configurations with ``power.from_ns`` and ``power.to_ns`` added.

.. list-table::
   :header-rows: 1

   * - power (mW)
     - whole run
     - Q1
     - Q2
     - Q3
     - Q4
   * - ``u_lane0``
     - 45.54
     - 45.57
     - 46.36
     - 46.26
     - 45.50
   * - ``u_lane1``
     - 42.95
     -
     -
     -
     -
   * - ``u_lane2``
     - 43.92
     -
     -
     -
     -
   * - ``u_lane3``
     - 42.36
     -
     -
     -
     -
   * - the top's own cells
     - 5.54
     - 5.86
     - 5.81
     - 5.88
     - 4.73
   * - array, each lane counted at 48.95
     - 201.34
     - 201.66
     - 201.62
     - 201.68
     - 200.53

The quarters start at 148.1, 63,170.6, 126,193.1 and 189,215.5 ns. The peak is the busiest quarter of each part: ``u_lane0`` in the second (46.36 mW) and the top's own cells in the third (5.88 mW). ``u_lane0`` draws the most of the four lanes over the whole run, and its busiest quarter is taken for every lane. The four quarters of ``u_lane0`` add up to 0.6% more energy than its whole run, a difference that was not traced.

Scaling
-------

In a resistive grid fed from ideal sources, the drop at every node is a sum of the loads' currents with non-negative weights. Scaling each load by at most a factor therefore scales every drop by at most that factor, so each level's sign-off results are scaled by 1.25 times the largest ratio of a part's peak to the power that its run counted:

.. list-table::
   :header-rows: 1

   * - level
     - power in its sign-off run
     - power at the peak
     - scale
   * - lane
     - 45.54 mW (``u_lane0``, whole run)
     - 46.36 mW
     - 1.25 x 1.018 = 1.273
   * - array
     - 48.95 mW a lane, 5.54 mW of own cells
     - at most 46.36 mW a lane (0.947), 5.88 mW (1.062)
     - 1.25 x 1.062 = 1.328

The array's scale follows its own cells, which carry 3% of its current, so it overstates the lanes' part by 12%. The wire and via currents are scaled by the same factors. That is exact where all loads scale alike, and otherwise an estimate, because a current between two taps may shift when the parts scale apart.

The lane's figure at the array
------------------------------

The array counts each lane at a typed 48.95 mW (``power.macro_mw``), from a lane run before the ``test_mode`` repair. The figure is kept, and both supply checks (``supply-em``, ``ir-total``) now fail where the lane's latest sign-off figure in the same build exceeds it, and where the array run that they read counted less than that figure for each lane. A figure generated from the lane's run was not chosen, because it would change the array's configuration with every lane run and leave the array's sign-off stale until it is run again, whereas a typed figure that falls behind now fails both checks. Both selftests read a lane report of 52 mW:

::

    MISS t1d_lane draws 52 mW in its own run, over the 48.95 mW that signoff/t1d_array.toml counts for each copy
    MISS build/signoff/t1d_array counts 195.8 mW for its macros, under 4 x 52 mW of t1d_lane
    supply-em-lane-power: failed on the bad input: PASS
    ir-total-lane-power: failed on the bad input: PASS

On the final sign-off outputs both checks pass (0.833 of the EM bound, 0.508% of drop), with the lane at 45.54 mW, 7% under the typed figure.

Static drop
-----------

Each level's worst pin on each rail, scaled, and the two levels added:

.. list-table::
   :header-rows: 1

   * - rail
     - lane (bound 1.25%)
     - top (bound 0.75%)
     - added (bound 2%)
   * - VDD
     - 0.071% at ``FILLER_104_3187`` (1534.56, 400.68)
     - 0.601% at ``u_lane3`` (1786.56, 300.93)
     - 0.672%
   * - VSS
     - 0.060% at ``clkbuf_leaf_70__02709_`` (776.52, 268.00)
     - 0.441% at ``u_gate/u_gate/u_cell`` (244.29, 1235.72)
     - 0.501%

The lane's coordinates are the lane's own, and the two worst pins lie at different places, so the added figure bounds the drop from above. Each figure is sign-off's own at the workload's power (0.0556% and 0.4524% for VDD) times its level's scale.

Electromigration
----------------

The worst wire or via of each layer, with its current at 1.25 times the peak and its bound at 0.42 of the LEF's DC figure (per micron of width, or per cut). A place is the segment's first node in the level's own coordinates.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - net
     - place (um)
     - current (mA)
     - size
     - bound (mA)
     - share of bound
   * - array
     - Metal1
     - VDD
     - (220.80, 1232.28)
     - 0.104
     - 0.440 um
     - 0.185
     - 0.563
   * - array
     - TopMetal1
     - VDD
     - (576.96, 2272.32)
     - 12.268
     - 2.200 um
     - 13.860
     - 0.885
   * - array
     - TopMetal2
     - VDD
     - (2882.96, 2287.80)
     - 36.294
     - 8.000 um
     - 53.760
     - 0.675
   * - array
     - TopVia1
     - VDD
     - (218.74, 1232.28)
     - 0.055
     - 4 cuts
     - 2.352
     - 0.023
   * - array
     - TopVia2
     - VSS
     - (2870.16, 9.00)
     - 5.789
     - 3 cuts
     - 12.600
     - 0.459
   * - array
     - Via1
     - VDD
     - (217.99, 1232.28)
     - 0.055
     - 10 cuts
     - 1.680
     - 0.033
   * - array
     - Via2
     - VDD
     - (218.74, 1232.28)
     - 0.055
     - 10 cuts
     - 1.680
     - 0.033
   * - array
     - Via3
     - VDD
     - (218.74, 1232.28)
     - 0.055
     - 10 cuts
     - 1.680
     - 0.033
   * - array
     - Via4
     - VDD
     - (218.74, 1232.28)
     - 0.055
     - 10 cuts
     - 1.680
     - 0.033
   * - lane
     - Metal1
     - VSS
     - (2512.43, 238.58)
     - 0.047
     - 0.260 um
     - 0.109
     - 0.432
   * - lane
     - Metal4
     - VDD
     - (2533.99, 484.93)
     - 0.016
     - 2.810 um
     - 2.360
     - 0.007
   * - lane
     - Metal5
     - VSS
     - (2808.07, 482.54)
     - 0.015
     - 2.200 um
     - 1.848
     - 0.008
   * - lane
     - TopVia1
     - VDD
     - (1527.84, 400.68)
     - 0.042
     - 2 cuts
     - 1.176
     - 0.036
   * - lane
     - Via1
     - VDD
     - (1527.33, 400.68)
     - 0.042
     - 5 cuts
     - 0.840
     - 0.050
   * - lane
     - Via2
     - VDD
     - (1527.84, 400.68)
     - 0.042
     - 5 cuts
     - 0.840
     - 0.050
   * - lane
     - Via3
     - VDD
     - (1527.84, 400.68)
     - 0.042
     - 5 cuts
     - 0.840
     - 0.050
   * - lane
     - Via4
     - VDD
     - (1527.84, 400.68)
     - 0.042
     - 5 cuts
     - 0.840
     - 0.050

The worst place is the array's 2.2 um TopMetal1 VDD wire 10 to 15 um south of the north tap at x 576 um, at 0.885 of the bound. The lane has no supply wire on Metal2 or Metal3. Its TopMetal1 straps are its pins, which feed the lane's own analysis and carry no current in it. In the array they appear only as pins, and their current was not computed in this record. The record "Both levels: current in the lane's TopMetal1 straps" bounds it.

Not checked
-----------

- Lanes 1 to 3 were not cut into quarters, and are taken at ``u_lane0``'s busiest quarter. Over the whole run they draw 3.6 to 7.0% less than ``u_lane0``.
- No window shorter than a quarter was measured, and dynamic drop is not judged.
- The lane's drop and currents are scaled from the distribution of ``u_lane0``'s whole run, not solved again for the peak.
- The supply checks compare the typed figure with ``u_lane0``'s run only, because sign-off runs no other lane.
- The grid begins at Metal1, so contacts and the cells' own pins are not judged.
- The runs behind the quarters and the other lanes were made by hand. ``make supply-peak`` keeps their ratios as fixed scales, which hold while the workload and the testbench stay as they are.
