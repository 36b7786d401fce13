Both levels: current in the lane's TopMetal1 straps
===================================================

Each lane has 61 VDD and 60 VSS straps on TopMetal1, 2.2 um wide and 548.1 um long, which are its supply pins. Over each the array draws a TopMetal2 strap of the same net, 6 um wide for VDD and 2.2 um for VSS, joined to it by a TopVia2 cut every 3 um along the whole overlap. The array's straps reach the bars over TopMetal1 jumpers, so all that a strap pair takes from the bars enters it where the jumpers land on the lane straps of the outer lanes.

No drop analysis solves the lane straps along the lane. The lane's own run feeds them as its pins and holds them at the supply, so sign-off's worst lane TopMetal1 wire reads 0.000 mA. The array's run does carry the lane's pins as TopMetal1 wires under the straps, with a node every 6 um, but it draws the lane's current only at nodes at the ends of the pins. At the node where the south jumper at x 576.96 um meets the pin of ``u_lane3``, 6.79 of the jumper's 6.83 mA leave by no segment of ``ir/VDD.current.csv``. The run therefore joins the ends of all of a lane's straps, and current crosses between straps there. The south VDD jumpers carry 0.038 to 6.83 mA, the most beside the taps, and the channel above ``u_lane3`` carries 41.07 mA on the 61 VDD straps, 0.673 mA on each to within 0.1%. Inside the lanes the run's own currents circulate towards the pin ends. ``make supply-em`` judges them as the array's TopMetal1, but they do not show the current of a strap pair.

Method
------

``make lane-straps`` (``checks/physical/lane_straps.py``), which ``make supply-peak`` and so ``make signoff`` run, holds every lane strap to 0.42 of the technology LEF's DC figure at 1.25 times peak. Sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` give the current of each segment between two nodes of the solver, in amperes and without a sign.

Inside a lane a strap pair only gives current to the cells, so it carries the most where current enters it, over a channel or from a jumper. In the array run the current entering there includes the lane's own, since the run draws that at the ends of the pins. The check takes, for each column of lane straps, the largest current of the run on the TopMetal2 strap over or between the lanes and on its jumpers, times the array's factor of 1.328. Because the run moves current between straps at the lanes' ends, it also takes the column's whole load in the lane's own run, the current through the strap's TopVia1 cuts in each of the four lanes, times the lane's factor of 1.273. Without current crossing between straps inside the lanes, a pair never carries more than that. The larger of the two is the pair's current.

Where the cuts hold the two straps at one potential, the lane strap carries the pair's current in the ratio of the straps' conductance per length, width over sheet resistance. The LEF's sheet resistances give the lane strap a larger share than the kit's process file, and are used:

.. list-table::
   :header-rows: 1

   * - rail
     - lane strap (um)
     - top strap (um)
     - share, kit's process file (0.018 and 0.011 ohm)
     - share, LEF (0.021 and 0.0145 ohm)
   * - VDD
     - 2.2
     - 6.0
     - 0.183
     - 0.202
   * - VSS
     - 2.2
     - 2.2
     - 0.379
     - 0.409

Where a jumper lands, the lane strap first carries all of the jumper's current. Each cut is 2.2 ohm in the LEF, so the top strap takes over the excess along a length of about 20 um for VSS and 23 um for VDD, the square root of the cuts' resistance per length over the two straps' resistance per length. Near a channel the current enters on the top strap instead, and the lane strap's part grows to its share over the same length. The check therefore also holds each lane strap to the pair's whole current, which bounds it near the ends of the overlap, whichever strap the current enters on.

A 2.2 um TopMetal1 strap may carry 0.42 x 15 mA/um x 2.2 um = 13.86 mA.

Results
-------

``make lane-straps`` read release 1.1's plain sign-off run of ``06ddcca`` (``RUN_t1d_array`` and ``RUN_t1d_lane`` set to its two folders and ``LANE_ABSTRACT`` to its lane abstract, the one that the array run read). It passed in 9 s:

::

    FIGURE lane_strap_top_segment_ma_VSS 0.6937
    FIGURE lane_strap_pair_ma_VSS 7.597
    note: VSS shared: worst at x 1761.36, 4.121 mA against 13.860 mA (0.297), from 7.5970 mA in the run and 3.4445 mA of load, by the run's segment at y 9.00 to 26.00, share 0.4085
    note: VSS whole: worst at x 1761.36, 10.089 mA against 13.860 mA (0.728), from 7.5970 mA in the run and 3.4445 mA of load, by the run's segment at y 9.00 to 26.00, share 0.4085
    FIGURE lane_strap_ratio_worst 0.7279
    lane-straps: PASS

``make supply-peak`` ran whole on the same folders, with the lane abstract linked into the build folder, and passed in 70 s with ``lane-straps`` as its last step.

.. list-table::
   :header-rows: 1

   * - rail
     - worst column, x (um)
     - entering current at the workload (mA)
     - the same at 1.25 times peak (mA)
     - lane strap at its share (mA, of the bound)
     - lane strap near the ends (mA, of the bound)
   * - VDD
     - 576.96, south jumper at the west VDD tap
     - 6.826
     - 9.065
     - 1.831 (0.132)
     - 9.065 (0.654)
   * - VSS
     - 1,761.36, south jumper west of the middle VSS tap
     - 7.597
     - 10.089
     - 4.121 (0.297)
     - 10.089 (0.728)

The worst lane strap is the VSS strap at x 1,761.36 um, at the south end of ``u_lane3``, where its jumper lands on it. It carries 7.60 mA at the workload and 10.09 mA at 1.25 times peak, 0.728 of its bound, which is the figure of the jumper itself in ``make supply-peak``. The strap at x 2,920.56 um, west of the east VSS tap, carries the same. Where the cuts have shared the current, a lane strap takes at most 4.12 mA (0.297).

The column loads of the lane run, at most 3.44 mA for VSS and 3.40 mA for VDD over four lanes at the workload (4.38 and 4.33 mA at 1.25 times peak), stay under the run's current at the jumpers beside the taps. They set the figure of the columns far from the taps, whose jumpers carry as little as 0.038 mA in the run. Read alone, the run's TopMetal2 segments over and between the lanes carry at most 0.694 mA, which would give the lane strap 0.376 mA at 1.25 times peak (0.027) and miss the current that enters through the jumpers.

``make lane-straps-selftest`` runs the check at a tenth of the bound, and it fails with 157 misses:

::

    MISS VDD lane strap at x 324.96, whole: 1.451 mA, 1.047 of its 1.386 mA
    lane-straps: failed on the bad input: PASS

Not checked
-----------

- Current that crosses between straps inside a lane, over its Metal1 rails and the Metal5 straps over the SRAMs, is bounded by neither figure. The array run lets it cross at the lanes' ends alone, and the lane's run holds every strap at the supply.
- The lengths over which the cuts share the current were derived from the LEF's resistances, not solved. The verdict rests on the pair's whole current, which does not depend on them.
- The lane's run is the lane's own testbench at 45.78 mW, scaled by the lane's factor, which was taken from ``u_lane0`` at 45.54 mW.
- The kit's process file gives typical sheet resistances only. The fast corner and temperatures other than 25 C were not run.
