Array: supply taps
==================

Release 1.0 could not be joined as handed off. Each VDD tap lay 14 um inside the die behind a full-width VSS bar on the same layer, and the abstract obstructed TopMetal2 over the whole die, taps included. Sign-off's drop analysis also put 86% of the VDD current on the three north VDD taps, while the VSS taps, over a grid drawn the same way, shared evenly.

Cause of the imbalance
----------------------

The release layout was run again through ``signoff run signoff/t1d_array.toml --only ir --out build/signoff/supply_ir_before``, which gave the release's tap currents to 0.1 mA. In its ``ir/VDD.current.csv`` the solver joined each of the TopMetal2 straps over the lanes' VDD straps to the north VDD bar (61 segments, 163.2 mA), and none to the south bar. The south taps were fed only over the cuts of the column straps. The straps and the bars merged on TopMetal2 alone, and the metal joined both ends, but the solver models a strap drawn against the layer's direction as joined to a bar of the same layer at one end only. The VSS straps reach their bars over TopMetal1 jumpers and cuts, which the solver models at both ends.

This was confirmed by hand in OpenROAD sessions on sign-off's database of the release, with the four lanes' typed power alone and the taps as the feed. With the VDD straps cut to abut the bars, or to end on the bars' centre lines, the north taps kept 86% of the current, and with the straps joined to the bars over TopMetal1 and cuts the two edges shared it evenly. Those sessions are not part of the flow.

Fix
---

Every TopMetal2 strap of the top now stops short of the bars (5 um for the 6 um VDD straps) and reaches its own bar on TopMetal1, with two columns of cuts under the bar, as the VSS straps did already (``flow/t1d_array_grid.tcl``). Each tap now runs on TopMetal2 from the die's edge across its own bar and is 12 um wide. The VDD taps lie on the lane VDD straps nearest one sixth, one half and five sixths of the width and lead out through 22 um gaps in the VSS bar, which TopMetal1 bridges join under the leads. The VSS taps first lay on the next VSS strap east of each VDD tap. That drove the strap's 2.2 um jumper to 0.878 of the EM bound at 1.25 times peak, so they were moved over the next VDD strap east, midway between two VSS straps. Sign-off's sources follow the taps. The plan's section "Power grid and IR drop" gives the sizes and their derivation.

``make views`` now opens the abstract's TopMetal2 obstruction over each tap, out to the edge and 5 um to either side (``flow/abstract_taps.py``). ``make views-taps``, part of ``make views-check``, holds every supply pin shape of both abstracts to a way out to the outline on its layer with no obstruction or other pin on it. On the abstract of release 1.0, as the work tree's build held it, it failed on all twelve taps:

::

    MISS t1d_array.lef: VDD on TopMetal2 at (572, 14) to (580, 22) is under an obstruction
    MISS t1d_array.lef: VSS on TopMetal2 at (572, 1) to (580, 9) is under an obstruction
    note: t1d_array.lef: 0 of 12 supply pin shapes reach the outline in the clear
    views-taps: FAIL (12 misses)

On the new abstract it passes, with 12 of 12 array shapes and 363 of 363 lane shapes in the clear, and ``make views-selftest`` puts the whole-die obstruction back and sees it fail. ``make tap-currents`` sums the solver's current over the segments that leave each tap and holds it to the tap's width, at the workload in ``make physical`` and at 1.25 times peak in ``make supply-peak``. Its selftest at a tenth of the bound fails on all twelve taps.

Runs
----

The array was rebuilt with ``make gds-array views THREADS=4`` from ``7acd123``. The lane's stages ran again on the way and gave the same abstract and timing views byte for byte. Sign-off ran on the array with ``--only power,ir,grid,lvs,drc --out build/signoff/t1d_array_supply`` and on the lane with ``--only power,ir --out build/signoff/t1d_lane_supply``. The supply checks read those two folders. ``make supply-em``, ``ir-total`` and ``supply-peak`` need the array run's ``report.json``, which sign-off writes only at the end of the run, so their scripts were run by hand on the same folders without the check of the lane's power. The lane drew 45.54 mW, as at the release, under the 48.95 mW that the array counts for each lane. Tap currents before the fix are the same sums over the release run's ``ir/NET.current.csv``, around the source boxes that sign-off drew. After the fix they are ``make tap-currents``:

::

    VDD south tap x   576.96:   27.79 mA, 12.0 um, limit 64.51 mA, 0.431
    VDD north tap x   576.96:   27.82 mA, 12.0 um, limit 64.51 mA, 0.431
    VSS south tap x   627.36:   28.22 mA, 12.0 um, limit 64.51 mA, 0.437
    FIGURE tap_north_share_VDD 0.5001
    FIGURE tap_north_share_VSS 0.4954

.. list-table:: Tap currents at the workload (mA), west to east
   :header-rows: 1

   * - taps
     - release 1.0
     - after the fix
   * - VDD north
     - 49.8, 47.3, 47.3
     - 27.8, 28.0, 28.0
   * - VDD south
     - 8.3, 7.3, 7.7
     - 27.8, 28.0, 28.0
   * - VSS north
     - 27.3, 28.0, 27.9
     - 27.7, 27.7, 27.7
   * - VSS south
     - 27.7, 28.4, 28.3
     - 28.2, 28.2, 28.2

Both runs count 201 mW, 167.6 mA a rail. The release's VDD taps were at x 576, 1,728 and 2,884 um and its VSS taps at the same x.

.. list-table:: Drop and EM of the array
   :header-rows: 1

   * - figure
     - release 1.0
     - after the fix
   * - sign-off drop at the workload, VDD (share 0.6%)
     - 0.452% at ``u_lane3`` (1786.56, 300.93)
     - 0.315% at ``FILLER_318_449`` (241.44, 1232.28)
   * - sign-off drop at the workload, VSS
     - 0.332% at ``u_gate/u_gate/u_cell`` (244.30, 1235.72)
     - 0.359% at ``u_gate/u_gate/u_cell`` (244.29, 1235.72)
   * - drop at 1.25 times peak, VDD, top and lane added (bound 2%)
     - 0.672%
     - 0.489%
   * - drop at 1.25 times peak, VSS, top and lane added
     - 0.501%
     - 0.537%
   * - worst EM at the workload, share of the bound (both levels)
     - 0.833
     - 0.684
   * - worst EM at 1.25 times peak, share of the bound (both levels)
     - 0.885, array TopMetal1 VDD at (576.96, 2272.32)
     - 0.727, array TopMetal1 VSS at (1761.36, 9.00)
   * - array TopMetal1 VDD at 1.25 times peak
     - 0.885
     - 0.651
   * - array TopMetal2 at 1.25 times peak
     - 0.675 (VDD bar beside a north tap)
     - 0.352 (VSS bar beside a south tap)
   * - array TopVia2 at 1.25 times peak
     - 0.459
     - 0.540
   * - busiest tap at 1.25 times peak, share of its width's bound
     - 66.1 mA on 8 um, 1.23
     - 37.5 mA on 12 um, 0.465

The release's EM figures at 1.25 times peak were computed again with ``checks/physical/supply_em.py`` on ``build/signoff/supply_ir_before`` and match the record "Both levels: supply drop and EM at 1.25 times peak". The release's drops at 1.25 times peak and its EM at the workload are that record's. The busiest release tap was not judged by any check then. Its 8 um square lay inside the source and was sized for no current. With both edges now feeding the middle of the lanes, the worst VDD pin moved from the middle of ``u_lane3`` to the west column. The VSS drop rose by 0.03%, because the VSS bars now have gaps and their taps moved. The worst place after the fix is the 2.2 um jumper of the VSS strap at x 1,761.36 um, where the bridge under the middle VDD lead meets it.

DRC and LVS
-----------

Sign-off's ``drc`` and ``lvs`` were started in the array run above, and had not finished when this record was written. After 50 minutes the kit's DRC decks were still running and LVS waited behind them, so no DRC or LVS verdict of the rebuilt array is given here. The router's own check left no violation, and sign-off's ``grid`` check passed (7 of 7 items).

Not checked
-----------

- DRC and LVS of the rebuilt array (see above).
- Sign-off's other checks were not run on the new array, so its slack, routing, antenna, timing and power figures of record are still those of release 1.0. The router left no violation, and the ECO stage reported setup +0.108 ns at slow and hold +0.145 ns at fast, against +0.100 and +0.144 ns in the record "Both levels: ECO stage after detailed routing, and the lane's scan input hold".
- The lead of a VDD tap from the edge to its bar is not in the analysis, since sign-off feeds each tap where it crosses the bar. By hand it is 0.017 ohm and drops 0.05% at 1.25 times peak.
- No chip grid was routed to the taps, so the join was checked on the abstract alone, not with a router.
- ``make views-check`` passed on the rebuilt views, the model within 11.9 ps of flat timing. The two-corner SDC files at one corner alone now differ from the mode's own files by up to 43.7 ps at slow, 59.9 ps at typical and 23.4 ps at fast, where the integration notes give the release's 36, 38 and 23 ps.
- The probe sessions that traced the cause used the lanes' typed power alone, not the workload's, and are not repeatable from the flow.

Design review of the taps
-------------------------

The changed plan was reviewed against the requirements (document "Design review", second table). No layout change came of it. The jumpers, bridges and taps as built carry their measured currents within their bounds, and the faults that held were in the plan's text, the corner and factors behind its figures, and the chip's duty to feed both edges.

Sign-off's sources moved from the bar crossings to the taps' ends on the die's edge, and power and drop ran again with ``signoff run signoff/t1d_array.toml --only power,ir --out build/signoff/t1d_array_review``. The lane ran with ``--only power,ir --out build/signoff/t1d_lane_review`` on the same layout as before. It now draws 45.83 mW under its own testbench, against the 45.54 mW of ``u_lane0`` in the array's workload from which the lane's factor of 1.273 was taken, so the lane's figures at 1.25 times peak err high by 0.6%. ``make tap-currents``, ``supply-em``, ``ir-total`` and ``supply-peak`` read those two folders and passed, and ``make tap-currents-selftest`` failed on its bad input as it should. For one edge alone, the same power and drop ran on a copy of the configuration with the south sources only (``--out build/probe/t1d_array_south``), and the supply scripts were run on it by hand:

::

    fail drop/VDD: 0.60075 % (at most 0.6), 7.21 mV at clkbuf_11_0_0_clk_core (244.78, 1231.79)
    fail drop/VSS: 0.72417 % (at most 0.6), 8.69 mV at u_lane0 (1786.56, 2004.87)
    VDD south tap x  1736.16:   55.95 mA, 12.0 um, limit 64.51 mA, 0.867
    MISS t1d_array VSS TopMetal1 at (1761.36, 9.00): 1.439 of the limit

.. list-table:: The array at 1.25 times peak (factor 1.328, bounds at 0.42 of the LEF's DC figure), and its drop
   :header-rows: 1

   * - figure
     - fed at the bars, both edges (``t1d_array_supply``)
     - fed at the edge, both edges (``t1d_array_review``)
     - fed at the edge, south only (``probe/t1d_array_south``)
   * - taps, mA, share of 80.6 mA
     - 37.5 at most, 0.465
     - 36.7 to 37.5, 0.455 to 0.465
     - 73.9 to 74.3 south, 0.92
   * - share of the middle tap in its edge's current
     - 33.4%
     - 33.4%
     - 33.4%
   * - VDD jumper under each VDD tap, mA, share of 13.86 mA
     - 9.0, 0.651
     - 9.0, 0.649 to 0.653
     - 18.1, 1.302
   * - VDD jumpers beside it
     - 0.403 to 0.414
     - 0.399 to 0.415
     - 0.806 to 0.828
   * - busiest VSS jumper (x 1,761.36 um, south)
     - 10.1, 0.727
     - 10.1, 0.727
     - 19.9, 1.439
   * - bridge under the middle VDD lead, mA, share of 50.4 mA
     - 8.4, 0.167
     - 8.4, 0.167
     - 16.7, 0.331
   * - worst TopVia2, share
     - 0.540
     - 0.542
     - 1.080
   * - worst TopMetal2, share
     - 0.352
     - 0.352
     - 0.698
   * - drop at the workload, VDD and VSS (sign-off, 0.6%)
     - 0.315%, 0.359%
     - 0.321%, 0.359%
     - 0.601%, 0.724%
   * - drop at 1.25 times peak, lane and top added, VDD and VSS (2%)
     - 0.489%, 0.537%
     - 0.497%, 0.537%
     - not run

A jumper's current is that of the solver's TopMetal1 segment from the bar to the strap's end, where the jumper is 2.2 um wide. The bridge's is that of the TopMetal1 segments across the VDD lead. Both were read from ``ir/NET.current.csv`` with a short script that is not part of the flow. Under the bar each jumper is 6 um wide with eight TopVia2 cuts, and each bridge is 8 um wide with 24 cuts a side. The three taps of an edge carry 33.2 to 33.4% of its current each, whichever edges are fed, rather than the 37.8% that a split at the midpoints between taps would give the middle one. Fed from one edge, the taps hold, but the jumpers beside them and the drop do not, so the plan and the integration notes now require the chip to feed both edges.

The sources at the edge moved the VDD drop by 0.006% and left the tap currents within 0.2 mA. Sign-off holds a square as wide as the tap at the supply at each source, so the first 12 um of each 14 um VDD lead (0.0145 ohm, 0.045% at 1.25 times peak at the busiest tap) are still outside the analysis and are added by hand.

Not run in this review: the fast corner's power (its effect on current is estimated at 10% in the plan), the north edge alone (the layout is symmetric north to south), and the drop at 1.25 times peak with one edge fed. Sign-off's ``grid``, ``drc`` and ``lvs`` were started on the unchanged array with ``--out build/signoff/t1d_array_review_decks``. The grid passed (7 of 7 items). LVS ended in an error after 659 s and judged nothing of the layout:

::

    ERROR lvs          10 of 11 items passed, 659 s
            error inside/t1d_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The lane's own DRC and LVS were not run in this build. DRC was stopped after 30 minutes with four of the kit's extra decks still running, so there is still no DRC or LVS verdict of the rebuilt array.

In the release runs
-------------------

The items above that were not checked here were checked in the runs of release 1.1 (record "Both levels: release 1.1"). Sign-off's ``drc`` and ``lvs`` passed on the rebuilt array in the record run of ``b78d010``, in 1,214 s and 853 s, and in a whole run of ``cd101ce`` before it, with the same layout. Slack, routing, antennas and power passed at both levels. In the record run every tap carried 27.7 to 28.3 mA at the workload and 36.8 to 37.5 mA at 1.25 times peak (0.465 of its bound), the north taps 49.9% of the VDD current and 49.5% of the VSS current, worst EM at 1.25 times peak was 0.728 of the bound, and the drop with lane and top added was 0.520% on VDD and 0.574% on VSS.
