Both levels: spare cell groups
==============================

Both levels now carry groups of spare cells, so that the next functional change can be made in metal alone. The placement stage inserts them (``flow/spares.tcl``) after the timing-driven global placement and before repair and legalization. Each group holds 25 cells in three abutting rows, 30.24 by 11.34 um, placed FIXED: two ``sg13g2_sdfrbpq_1``, four ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, one ``sg13g2_nand3_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, two ``sg13g2_a22oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_xor2_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_8``, six ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The 41 inputs held low and the two RESET_B pins held high go to the nearest tie cell with room, eight inputs at most on each. The flip-flops' clock pins join the net that clocks most of their 16 nearest design flip-flops. The groups are listed in the document Spare cell groups, which ``make spare-list`` writes.

The layouts were built from ``5f739f0`` with ``make THREADS=6 eco-lane abstract-lane`` and ``make THREADS=6 gds``. Rebuilds after later changes to the insertion script's comments and unused variables wrote the same databases at both levels. The layouts of release 1.1 were built again from ``ec6ca7d`` in a scratch copy with the same commands, and gave the same stage slacks as the release build, so they stand for "before" in the tables below.

Groups
------

.. list-table::
   :header-rows: 1

   * - level
     - on the grid
     - added
     - groups
     - spares
     - logic cells (final)
     - farthest cell from a whole group (final)
   * - lane
     - 20
     - 7
     - 27
     - 675
     - 52,521
     - 276.8 um (``rebuffer722`` at 2,759.5, 410.1)
   * - array
     - 16
     - 0
     - 16
     - 400
     - 4,695
     - 267.7 um (``output135`` at 25.9, 1,154.8)

The lane's grid has ten columns spread evenly over the core (305.8 um apart) and rows of groups centred at y 100 and 300 um. Five of the added groups sit between the SRAMs and beside them (01, 09, 15, 20 and 27), where no grid group reaches the logic above y 400 um. The other two (06 and 10) cover cells near the core's south edge that grid groups 04, 07 and 11 left out of reach after the decode loop's clearance moved them from their grid places. The array's grid is one column in the middle of each of the west and east columns, eight groups each, 281.6 um apart.

At insertion, cells that global placement had left over a macro's halo or in a channel are counted at the nearest point of a row, where legalization puts them. Counted where global placement left them, the lane's SRAM halos alone had asked for four more groups, and an array cell in a channel had no legal group within reach.

Decode loop
-----------

At insertion, 197 of the 200 worst ``clk_core`` setup endpoints (estimated placement parasitics, slow corner) were registers of ``u_ctx`` (96) and ``u_mq`` (101), at -0.605 ns (``u_mq/fresh_index[2]``) to -0.170 ns before repair. Their paths hold 1,169 cells, most of them between x 200 and 1,300 um. No group was placed within 20 um of any of them. The endpoints are listed in ``build/t1d_lane/spare_keepout.txt``. The loop did not lose slack (see Timing).

Check
-----

``make spare-cells`` holds each level's final DEF to its insertion list (``build/LEVEL/spares.csv``). On the final layouts:

::

    FIGURE spare_groups_t1d_lane 27
    FIGURE spares_t1d_lane 675
    FIGURE worst_spare_distance_um_t1d_lane 276.8
    FIGURE spare_groups_t1d_array 16
    FIGURE spares_t1d_array 400
    FIGURE worst_spare_distance_um_t1d_array 267.7
    spare-cells: PASS

Every spare kept its master, place and orientation through repair, the clock tree, routing and the repair after routing, whose report reads ``19 cells added, 18 resized, 0 moved, 0 removed`` at the lane and ``15 cells added, 3 resized, 0 moved, 0 removed`` at the array. ``make ci-flow`` runs the check on the placed lane (276.8 um). The three bad copies of the lane's final DEF in ``make spare-cells-selftest`` fail as follows:

::

    spare_cases: 25 cells of group 01 removed
    MISS t1d_lane: spare_01_a21oi_1 of group 01 is missing
    MISS t1d_lane: input66 at (17.3, 500.8) has no whole group within 300 um, the nearest 358.0 um
    MISS t1d_lane: 17 logic cells in all have no whole group within 300 um
    spare-cells-group-removed: failed on the bad input: PASS

    spare_cases: spare_01_buf_1/A taken off spare_01_tielo_1_net
    MISS t1d_lane: spare_01_buf_1/A is floating
    spare-cells-input-floating: failed on the bad input: PASS

    spare_cases: spare_01_inv_1/Y joined to _00001_
    MISS t1d_lane: spare_01_inv_1/Y drives net _00001_
    spare-cells-output-connected: failed on the bad input: PASS

The first copy also lists the 24 other missing cells of group 01. A missing LEF stops the check with ``spare-cells: missing file`` and FAIL.

Timing
------

``signoff run --only timing`` was run on each level, one after the other (``/var/cache/lachute/so_spares_lane`` and ``so_spares_array``), and ``make flat-timing`` on those runs. The figures before are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - before
     - after
     - worst path after
   * - lane setup, slow
     - +0.099
     - +0.128
     - ``u_ctx/queue[2]`` from ``u_seq/fetch_position_stripe[1]``
   * - lane decode loop, slow
     - +0.099
     - +0.172
     - ``u_ctx/own_sig[3]`` from ``u_mq/fresh_index[2]``
   * - lane hold, fast
     - +0.104
     - +0.108
     - ``u_mq/qe_state[90]`` SCD from ``u_mq/qe_state[138]``
   * - array setup, slow
     - +0.354
     - +0.292
     - ``u_gather/coef_data[69]`` from ``coef_ready``
   * - array hold, fast
     - +0.180
     - +0.076
     - ``u_gather/block_taken`` from ``coef_ready``
   * - flat setup, slow
     - +0.099
     - +0.127
     -
   * - flat hold, fast
     - +0.104
     - +0.100
     -

The flow's own worst slack by stage (flow extraction, each corner with its own port budgets):

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup before
     - lane setup after
     - lane hold before
     - lane hold after
     - array setup before
     - array setup after
     - array hold before
     - array hold after
   * - placement
     - +0.207
     - +0.203
     - -0.275
     - -0.275
     - +0.727
     - +0.571
     - +0.021
     - +0.023
   * - clock tree
     - +0.156
     - +0.282
     - +0.100
     - +0.100
     - -0.002
     - -0.090
     - +0.200
     - +0.200
   * - routing
     - -0.124
     - -0.055
     - +0.030
     - +0.096
     - +0.034
     - -0.149
     - +0.177
     - +0.133
   * - repair after routing
     - +0.016
     - +0.017
     - +0.105
     - +0.110
     - +0.034
     - -0.143
     - +0.177
     - +0.133

Setup is the slow corner and hold the fast corner. Hold at placement is not repaired yet.

Array hold
~~~~~~~~~~

The array's hold fell from +0.180 to +0.076 ns on the paths from ``coef_ready`` into the gather. The port's budget counts from ``u_feeder/lane_data[8]``, the register nearest the mean arrival, clocked at 1.410 ns at the fast corner, and ``u_gather/block_taken`` is clocked at 1.772 ns. Both hang on the gated ``clk_core`` tree of ``u_gate``, whose flip-flops were the feeder in the west column and the gather in the east column. The 32 spare flip-flops also join that net, since it clocks most of their neighbours, and they stretch it over the whole height of both columns. The tree builder then built it anew: the west branch became an ``sg13g2_buf_4`` and the east branch kept an ``sg13g2_buf_1`` that drives the wire across the die, where the release had a ``sg13g2_buf_1`` on both. On the flow's parasitics the gather's registers are clocked at 1.438 to 1.612 ns, against 1.442 to 1.507 ns at the release, and the feeder's at 1.438 to 1.508 ns, against 1.446 to 1.460 ns. Sign-off's extraction, with the LEF's via resistance, makes the east branch later still. Hold still holds, and the margin was not restored here.

The flow's array setup of -0.143 ns is a path that only the flow times: ``scan_en`` to the SCE pins of ``u_regs/u_event_sync``, under the crossing's ``set_max_delay -ignore_clock_latency``. Its input delay counts from a ``clk_core`` register, whose latency rose with the tree: the mean ``clk_core`` arrival at the array's registers went from 3.442 to 3.607 ns at the slow corner. The lane's mean arrival went from 2.876 to 3.160 ns, and its tree is now balanced more evenly along the lane (at the fast corner its east end came up from 1.24 to 1.32 ns, against 1.36 ns at the west end). Sign-off holds ``scan_en`` at a constant in every mode, so the path is not timed there.

Other checks
------------

``make THREADS=6 ci-flow`` passed in 2 min 52 s, and again in 3 min 9 s at ``f3db329``. The proof of synthesis against the placed lane, with its spare flip-flops unpaired and unread, took 1 to 2 s, and the proof from the RTL 81 and 94 s, all ``EQUIVALENT (exit 0)``. ``make sims`` passed on the final netlists: all 21 scan chains flush, the BIST reads 00000000, and the four-state run passes on the RTL and the routed netlist. The chains come from the stitching, which runs before the spares go in, so no check changed for them. ``make clock-trunks`` passed at both levels. The lane's design area rose from 963,007 to 982,751 um2, 9,014 um2 of it in spares, and the array's from 6,804,924 to 6,809,309 um2. The router's DRC count is 0 at both levels.

The idle power and supply checks (``checks/physical/idle_power.*``, ``supply_em.py``, ``ir_total.py``) were read and not run. They sort cells by master or net, never by instance name, so the spares' leakage and the spare flip-flops' clock power count wherever power is computed from the netlist.

Not run: a whole ``make signoff`` (DRC, LVS, power, drop, equivalence and the rest of sign-off), ``make views`` and ``views-check``, ``port-references``, ``supply-peak``, ``idle-power``, the selftests of the checks other than this one, and the pictures. ``runs/worst_paths.rst`` was not regenerated.
