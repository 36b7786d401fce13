Array: clock balance between the top and the lanes
===================================================

Flat timing of the array, with each lane's netlist and parasitics under its instance, failed setup at the slow corner by 1.437 ns and hold by 1.907 ns (0.787 ns at the fast corner), while the array's own sign-off passed. The lanes' registers were clocked 2.2 ns after the top's at the slow corner (3.86 ns against 1.69 ns). The array is timed by the lane's Liberty views, and these were written with an ideal clock and without the extracted wires, so their arcs carried none of the lane's own tree: ``max_clock_tree_path`` was 0 and ``ctl_busy`` came out 0.38 ns after the clock pin. The array's tree builder therefore balanced its registers against the lanes' clock pins, not against the lanes' registers.

::

    timing_type : max_clock_tree_path;   values("0.00000")          (before)
    timing_type : max_clock_tree_path;   values("2.43082,2.44166,...")  (after, slow view)

The views are now written with the clock propagated and with the extracted parasitics read back, each corner in a session of its own. The tree builder takes the lanes' insertion delay from them, clocks the lanes' pins at about 0.55 ns (slow) and brings the top's registers up behind them. The clock stage then compares, at each corner, the top's mean register arrival with each lane's pin arrival plus the view's latency, and adds delay cells ahead of the top's register tree while the top is early at every corner. The trunk rule (twice the minimum width and spacing) now follows every clock port, so ``clk_ahb`` gets it at the array.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - views with latency (``482f6a6``)
     - lane of ``390672b``, measured balance
     - the same with 6 um TopMetal2 straps over the lanes
     - the same with the array's hold repaired to 0.2 ns
   * - flat setup WNS, func and bist, slow (ns)
     - -1.437
     - +0.179
     - +0.021
     - +0.071
     - +0.071
   * - flat hold WNS, slow (ns)
     - -1.907
     - +0.100
     - +0.004
     - +0.232
     - +0.261
   * - flat hold WNS, fast (ns)
     - -0.787
     - -0.097
     - -0.069
     - -0.051
     - -0.015
   * - flat setup WNS, shift, slow (ns)
     - +1.352
     - +1.313
     - +0.314
     - +0.436
     - +0.499
   * - top and lane mean register arrival, slow (ns)
     - 1.69 / 3.86
     - 2.91 / 3.10
     - 2.97 / 3.16
     - 3.12 / 3.20
     - 3.18 / 3.20
   * - top and lane mean register arrival, fast (ns)
     - 0.72 / 1.58
     - 1.17 / 1.32
     - 1.31 / 1.37
     - 1.23 / 1.38
     - 1.26 / 1.39
   * - array sign-off setup / hold slack (ns)
     - +1.244 / +0.085
     - +0.955 / +0.088
     - +0.220 / +0.058
     - +0.466 / +0.088
     - +0.474 / +0.149
   * - array IR drop on VDD
     - 0.591%
     - 0.591%
     - 0.606% (fails 0.6%)
     - 0.434%
     - 0.434%
   * - narrow trunk wires at the array
     - 67
     - 0
     - 0
     - 0
     - 0

The second column is the old lane RTL. The last three are the lane rebuilt from the RTL that runs its clock in reset, on which the measured balance added no delay cell: at the clock stage the top came out within 0.04 ns of the lanes' latest register at both corners by the views (0.03 ns early at the slow corner and 0.21 ns late at the fast one on the first of these floorplans). The routed flat design has the top 0.08 ns (slow) and 0.15 ns (fast) ahead of the lanes' mean, so the clock stage's estimate is 0.1 to 0.25 ns off the routed result and the balance cannot be trusted closer than that. The tree builder's own result also moved by 0.2 ns between floorplans.

The last column adds TopMetal2 straps of 6 um over the lanes' VDD straps (the lanes' own are 2.2 um), for the drop in the middle of ``u_lane3``, which the third column had taken to 0.606%. With them the drop is 0.434% and the array's sign-off groups pass.

::

    PASS  ir   2 of 2 items passed
    figures: setup_slack_ns=0.4658 hold_slack_ns=0.088357 power_mw=192.07
    FIGURE setup_wns_func_slow 0.0706       (u_lane1/u_seq/fetch_stripe[0] to u_lane1/u_ctx/queue[3][48])
    FIGURE hold_wns_func_fast -0.0511       (u_feeder/beat_keep[3] to scan_out[19])
    FIGURE hold_wns_func_fast -0.0149       (u_gather/block_count[24] to scan_out[17], hold margin 0.2)

The array's hold repair then keeps 0.2 ns in place of 0.1 ns, since flat timing references the array's ports to the register nearest the mean of all registers, which is a lane register, and the array's registers trail the lanes' by about 0.13 ns at the fast corner. The array's own sign-off references the ports to its own registers and passes.

What remains is one hold path at the fast corner, ``u_gather/block_count[24]`` to ``scan_out[17]``, by 0.015 ns. Slow setup in flat timing is the lane's own worst path, equal to the lane's sign-off slack.

Run on ``build/signoff/t1d_array_flat3`` and ``build/signoff/t1d_lane_flat`` (``--only timing,layout,logic``) and ``make flat-timing clock-trunks clock-report``. The lane's sign-off of the rebuilt lane fails its parasitics, power and IR checks: the port diodes' instance names keep the port's brackets (``port_diode_bist_addr[0]``), which the extracted parasitics no longer match, so 55 port nets have no parasitics. That is older than this change and is not mended here. The function group and the decks of either level were not run.
