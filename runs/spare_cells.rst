Both levels: spare cell groups
==============================

Both levels carry groups of spare cells, so that the next functional change can be made in metal alone. The placement stage inserts them (``flow/spares.tcl``) after the timing-driven global placement and, at the array, after the metal revision's tie cells, before repair and legalization. Each group is placed FIXED over three abutting rows. It holds its level's mix of 20 gates, one ``sg13g2_buf_8``, one ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_antennanp`` diodes, then up to 5 (lane) or 6 (array) ``sg13g2_sdfrbpq_1`` and the ``sg13g2_tielo`` and ``sg13g2_tiehi`` cells that its inputs need at eight a cell. The groups are listed in the document Spare cell groups, which ``make spare-list`` writes.

The layouts were built from ``2a5b125`` with ``make THREADS=6 eco-lane abstract-lane`` and ``make THREADS=6 gds``. For comparison, main as merged here (``55bceb1``, with the metal revision's tie cells at the array and no spares) was built with the same commands in a scratch copy. Its lane's final DEF is byte for byte that of release 1.1, and its array is the "before" of the array below.

Groups
------

.. list-table::
   :header-rows: 1

   * - level
     - on the grid
     - added
     - groups
     - spares
     - spare flip-flops
     - logic cells (final)
     - farthest cell from a whole group (final)
   * - lane
     - 20
     - 10
     - 30
     - 1,140
     - 150
     - 53,243
     - 276.5 um (``u_seq/_08393_`` at 2,147.5, 198.4)
   * - array
     - 16
     - 1
     - 17
     - 591
     - 54
     - 4,925
     - 274.2 um (``rebuffer869`` at 246.0, 1,434.5)

A lane group is 53.28 by 11.34 um with 38 cells. At insertion the grid left 845 of the lane's 48,277 cells out of reach, and ten groups were added for them, where the first round's narrower groups needed seven. Nine of the ten stand above y = 340 um, beside and between the SRAMs and at the lane's two ends. At the array the grid's west groups sit at x = 107 um, and one group was added at (55.2, 1,145.3) um for 29 cells that the grid left out of reach. An array group is 59.52 um wide with its 6 flip-flops and 24.00 um wide without them.

Flip-flops and their clocks
---------------------------

Before the groups were given their flip-flops, insertion printed where each clock's design flip-flops lie after global placement:

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - design flip-flops
     - x (um)
     - y (um)
   * - lane
     - behind ``u_clock_gate/u_cell``
     - 4,935
     - 34 to 3,052
     - 7 to 532
   * - lane
     - ``clk_core`` ahead of the gate
     - 7
     - 16 to 62
     - 381 to 393
   * - array
     - ``clk_ahb``
     - 170
     - 39 to 234
     - 1,099 to 1,264
   * - array
     - ``clk_core`` ahead of ``u_gate``
     - 76
     - 121 to 236
     - 1,144 to 1,445
   * - array
     - behind ``u_gate/u_gate/u_cell`` (``data_clk``)
     - 435
     - 38 to 3,423
     - 1,059 to 1,467

The lane's free-running flip-flops lie at its west end beside the gate cell (35.5, 378.0), as assumed. The array's clocked logic does not fill its columns: every flip-flop of all three clocks lies between y = 1,059 and 1,467 um, and the columns are 2,253 um high. Groups 02, 03, 08 and 09 in the west column and 10, 11, 16 and 17 in the east column serve only the port buffers and their hold cells near the die's north and south edges, 400 to 960 um from the nearest flip-flop.

A clock therefore takes part in a group only where its flip-flops are near. At the lane the gated clock is in every group and ``clk_core`` in the 4 groups nearest its flip-flops. At the array a clock is in every group within 400 um of its flip-flops (``SPARE_CLOCK_RANGE``), which gives ``clk_ahb`` 11 spares in five groups and ``clk_core`` 8 in four, as the sizing case needs. A group's flip-flops are shared among its clocks by weight (lane 4 to 1, array equal), and a group with no clock in range holds none. The plan's table gives every lane group one ``clk_core`` flip-flop and every array group two of each clock. It does not hold on this layout, and it would stretch ``clk_core`` the length of the lane and every array clock the height of both columns.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - flip-flops each
     - nearest flip-flop of each clock (um)
   * - lane
     - 01 to 04
     - 4 gated, 1 ``clk_core``
     - gated 11 to 20, ``clk_core`` 52, 377, 176 and 268
   * - lane
     - 05 to 30
     - 5 gated
     - gated 1 to 126
   * - array
     - 01, 05, 06, 07 (west)
     - 2 ``clk_ahb``, 2 ``clk_core``, 2 ``data_clk``
     - 9 to 333
   * - array
     - 04 (west)
     - 3 ``clk_ahb``, 3 ``data_clk``
     - ``clk_ahb`` 371, ``clk_core`` 503, ``data_clk`` 331
   * - array
     - 12 to 15 (east)
     - 6 ``data_clk``
     - ``data_clk`` 10 to 399
   * - array
     - 02, 03, 08, 09, 10, 11, 16, 17
     - none
     - 402 or more

Each flip-flop's clock pin joins the net of its clock's nearest design flip-flop, found from the port's net or the gate cell's GCLK net.

Decode loop
-----------

At insertion 197 of the 200 worst ``clk_core`` setup endpoints (estimated placement parasitics, slow corner) were registers of ``u_ctx`` and ``u_mq``. Their paths hold 1,169 cells, and no group was placed within 20 um of any of them. The endpoints are listed in ``build/t1d_lane/spare_keepout.txt``. The loop did not lose slack (see Timing).

Check
-----

``make spare-cells`` holds each level's final DEF to its insertion list (``build/LEVEL/spares.csv``). It traces every spare flip-flop's clock pin through buffers, inverters and delay cells to its port or gate cell. It also counts, for each clock, the spare flip-flops within 600 um of every logic cell and of every design flip-flop of that clock. On the final layouts:

::

    FIGURE spare_groups_t1d_lane 30
    FIGURE spares_t1d_lane 1140
    FIGURE worst_spare_distance_um_t1d_lane 276.5
    FIGURE spare_flops_t1d_lane_clk_core 4
    FIGURE fewest_spare_flops_600um_logic_t1d_lane_clk_core 0
    FIGURE fewest_spare_flops_600um_flops_t1d_lane_clk_core 4
    FIGURE spare_flops_t1d_lane_u_clock_gate_u_cell 146
    FIGURE fewest_spare_flops_600um_logic_t1d_lane_u_clock_gate_u_cell 16
    FIGURE fewest_spare_flops_600um_flops_t1d_lane_u_clock_gate_u_cell 20
    FIGURE spare_groups_t1d_array 17
    FIGURE spares_t1d_array 591
    FIGURE worst_spare_distance_um_t1d_array 274.2
    FIGURE spare_flops_t1d_array_clk_ahb 11
    FIGURE fewest_spare_flops_600um_logic_t1d_array_clk_ahb 0
    FIGURE fewest_spare_flops_600um_flops_t1d_array_clk_ahb 8
    FIGURE spare_flops_t1d_array_clk_core 8
    FIGURE fewest_spare_flops_600um_logic_t1d_array_clk_core 0
    FIGURE fewest_spare_flops_600um_flops_t1d_array_clk_core 8
    FIGURE spare_flops_t1d_array_u_gate_u_gate_u_cell 35
    FIGURE fewest_spare_flops_600um_logic_t1d_array_u_gate_u_gate_u_cell 0
    FIGURE fewest_spare_flops_600um_flops_t1d_array_u_gate_u_gate_u_cell 8
    spare-cells: PASS

The cells with no spare flip-flop of a clock within 600 um lie far from that clock's logic. The check names one for each clock: (2,493.6, 372.3) in the lane for ``clk_core``, (3,347.5, 1,434.5) in the array's east column for ``clk_ahb`` and ``clk_core``, and (27.1, 2,114.9) near the array's north edge for ``data_clk``. Every spare kept its cell, place and orientation through repair, the clock tree, routing and the repair after routing, whose report reads ``16 cells added, 116 resized, 1 moved, 0 removed`` at the lane and ``11 cells added, 12 resized, 0 moved, 0 removed`` at the array. The moved cell is not a spare. ``make ci-flow`` runs the check on the placed lane.

``make spare-cells-selftest`` makes four bad copies of each level's final DEF, and the check fails on all eight. The lane's:

::

    spare_cases: 38 cells of group 01 removed
    MISS t1d_lane: spare_01_a21oi_1 of group 01 is missing
    MISS t1d_lane: input66 at (18.5, 500.8) has no whole group within 300 um, the nearest 368.3 um
    MISS t1d_lane: 21 logic cells in all have no whole group within 300 um
    spare-cells-lane-group-removed: failed on the bad input: PASS

    spare_cases: spare_01_sdfrbpq_1/SCD taken off spare_01_tielo_1_net
    MISS t1d_lane: spare_01_sdfrbpq_1/SCD is floating
    spare-cells-lane-input-floating: failed on the bad input: PASS

    spare_cases: spare_01_inv_1/Y joined to _00001_
    MISS t1d_lane: spare_01_inv_1/Y drives net _00001_
    spare-cells-lane-output-connected: failed on the bad input: PASS

    spare_cases: spare_01_sdfrbpq_1/CLK moved to flop_clock_edge18134, the clock net of spare_01_sdfrbpq_5
    MISS t1d_lane: spare_01_sdfrbpq_1/CLK is clocked from clk_core, listed on u_clock_gate/u_cell
    spare-cells-lane-clock-moved: failed on the bad input: PASS

The first also lists the other 37 missing cells of group 01 and nine more cells out of reach. The array's copies fail on its 39 missing cells of group 01 (no cell is left out of reach there), on ``spare_01_sdfrbpq_3/SCD is floating``, on ``spare_01_inv_1/Y drives net _001_``, and on ``spare_01_sdfrbpq_1/CLK is clocked from clk_core, listed on clk_ahb``.

Timing
------

``signoff run --only timing -j 6`` was run on each level, one after the other (``/var/cache/lachute/so_spares2_lane`` and ``so_spares2_array``), and on main's array (``so_spares2_before_array``). ``make flat-timing`` read the two runs with spares. The lane's "before" is release 1.1, and the array has both release 1.1 and main.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - release 1.1
     - main
     - spares
     - worst path with spares
   * - lane setup, slow
     - +0.099
     - +0.099
     - +0.101
     - ``u_ctx/win_r[28]`` from ``u_ctx/c_sig[1]``
   * - lane ``u_mq/fresh_index`` to ``u_ctx/own_sig``, slow
     - +0.099
     - +0.099
     - +0.127
     - ``u_ctx/own_sig[3]`` from ``u_mq/fresh_index[3]``
   * - lane hold, fast
     - +0.104
     - +0.104
     - +0.105
     - ``u_seq/any_sig[248]`` SCD from ``u_seq/any_sig[184]``
   * - array setup, slow
     - +0.354
     - +0.285
     - +0.191
     - ``u_feeder/beat_data[61]`` from ``cs_tvalid``
   * - array hold, fast
     - +0.180
     - +0.117
     - +0.187
     - ``u_regs/u_count_sync/q[11]`` from ``u_regs/u_count_sync/stage1[11]``
   * - flat setup, slow
     - +0.099
     -
     - +0.100
     -
   * - flat hold, fast
     - +0.104
     -
     - +0.105
     -

The lane's worst setup path is still in the decode loop, 2 ps above release 1.1, and the loop's own path from ``u_mq/fresh_index`` to ``u_ctx/own_sig`` gained 28 ps. The flow's own worst slack by stage (flow extraction, each corner with its own port budgets), main against spares:

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup
     - lane hold
     - array setup
     - array hold
   * - placement
     - +0.207, +0.188
     - -0.275, -0.278
     - +0.727, +0.796
     - +0.017, +0.015
   * - clock tree
     - +0.156, +0.281
     - +0.100, +0.100
     - -0.008, -0.747
     - +0.200, +0.200
   * - routing
     - -0.124, -0.077
     - +0.030, +0.022
     - -0.101, -0.346
     - +0.172, +0.150
   * - repair after routing
     - +0.016, +0.008
     - +0.105, +0.104
     - -0.100, +0.007
     - +0.172, +0.151

Setup is the slow corner and hold the fast corner. Hold at placement is not repaired yet. The array's setup after routing is ``scan_en`` to SCE pins under ``set_max_delay`` in both builds, a path that sign-off does not time because it holds ``scan_en`` constant.

Array datapath clock
~~~~~~~~~~~~~~~~~~~~

The 35 spare flip-flops on ``data_clk`` lie between y = 726 and 1,576 um in both columns, where its design flip-flops lie between y = 1,051 and 1,470 um. Groups 04 and 12 stretch the tree about 330 um south of its registers and groups 07 and 15 about 100 um north. The first round's 32 spares had stretched it over both columns' whole height.

With these sinks the tree builder moved the gate cell ``u_gate/u_gate/u_cell`` from (227.5, 1,296.5) um, where placement left it in the west column, to (3,334.1, 1,285.2) um in the east column. In main's build it stays in the west. The gated clock now reaches the west column over a ``sg13g2_buf_16`` that drives 405 fF across the die, and the gate's enable crosses the die too. Its clock gating check at sign-off fell from +2.526 to +1.044 ns, and the flow's clock tree stage reads -0.747 ns on it before routing's repair.

Hold gained. In main the gather's east registers were the latest, at up to 1.599 ns at the fast corner against 1.419 to 1.446 ns in the feeder, which left ``coef_ready`` to ``u_gather/block_taken`` at +0.117 ns. With spares the gather is clocked at 1.327 to 1.452 ns and the feeder at 1.435 to 1.454 ns, and the worst hold path is a synchronizer of ``u_regs`` at +0.187 ns.

Setup lost 0.094 ns against main. At the fast corner the west branch now arrives later than the east one, while at the slow corner the two are balanced (feeder 3.032 to 3.079 ns, gather 3.017 to 3.081 ns), because the long wire slows less than the cells from the fast to the slow corner. The hold repairs at the fast corner, with the flow's port budgets, inserted 346 hold buffers at the clock tree stage and 497 after global routing, against 397 and 96 in main. On ``cs_tvalid`` to ``u_feeder/beat_data[61]`` seven hold cells add 2.0 ns, two ``sg13g2_dlygate4sd3_1`` among them. At the slow corner sign-off counts that input from ``u_gather/coef_tag[11]``, clocked at 3.228 ns with derates, and captures at 2.882 ns, so the padded path ends at +0.191 ns. The worst hold slack from ``cs_tvalid`` into the feeder is +0.580 ns.

To see how much of this the gate's move costs, both levels were built once more in a scratch copy with every clock gate cell held FIRM while the tree was built, a change that is not committed. The gate stayed at (229.9, 1,289.0) um, and sign-off read +0.221 ns setup (``coef_ready`` to ``u_gather/coef_data[20]``) and +0.164 ns hold (``scan_in[17]`` to a feeder SCD pin). Holding the gate is thus worth about 0.03 ns of setup and costs 0.02 ns of hold on this layout. It was not taken, and no constraint was changed.

Other checks
------------

``make THREADS=6 ci-flow`` passed in 2 min 37 s. The proof of synthesis against the placed lane took 2 s and the proof from the RTL 81 s, both ``EQUIVALENT (exit 0)``. ``make sims`` passed on the final netlists: all 21 scan chains flush, the BIST reads 00000000, and the four-state run passes on the RTL and the routed netlist. The lane's design area rose from 963,007 to 999,937 um2 and the array's from 6,802,113 (main) to 6,814,634 um2. The router's DRC count is 0 at both levels.

``make clock-trunks`` fails at the lane with four misses on one gated-clock trunk, ``clknet_5_1_0__02709_``. Near (788.2, 310.8 to 320.5) um, 10.6 um of its Metal2 to Metal4 wires were drawn tapered, away from any pin. The net's driver ``clkbuf_5_1_0__02709_`` sits at (790.1, 279.7) um, just south of group 10, and the trunk runs north past the group to three of its loads. No spare net passes the spot, and the taper is already in the routed layout before the repair after routing. The lane of the scratch build above, with another tree, passes the check. This was not fixed.

Not run: a whole ``make signoff`` (DRC, LVS, power, drop, equivalence and the rest of sign-off), ``make views`` and ``views-check``, ``port-references``, ``supply-peak``, ``idle-power``, the selftests of the checks other than this one, and the pictures. LVS with the open pins of the spare outputs and diodes is unchecked. ``runs/worst_paths.rst`` was not regenerated.

After this record
-----------------

The release build differs from the layouts above in two ways: it runs on eight threads, and the tree stage holds the clock gates in place, so that the array's datapath gate stays in the west column. Its figures are in the record "Both levels: release 1.2": lane setup +0.085 ns and hold +0.092 ns, array setup +0.221 ns and hold +0.164 ns, 30 and 17 groups, and ``clock-trunks`` passing at both levels. The lane's taper miss beside group 10 did not recur in that build.
