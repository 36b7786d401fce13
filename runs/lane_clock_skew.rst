Lane: clock skew from release 1.0 to 1.1
========================================

The lane's clock skew in the release records is sign-off's ``clock_skew_ns``. It is the spread of the clock arrival over the lane's 4,942 registers in ``func`` mode at the slow corner, on sign-off's own extraction and without the OCV derates, and ``clock_latency_ns`` is the mean of the same arrivals. SRAM clock pins and the clock gate are not among them. Release 1.1's figures come from that report, and the same sign-off run on a new build of release 1.0 gives its 0.164 ns again, so the two figures measure the same thing.

The rise from 0.164 to 0.199 ns lies in the west branch of the gated tree, and it is made by the router. At the clock stage every build is balanced alike. The skew appeared when the port budgets at one corner were merged with the buffer beside the clock port (``76976aa``). The port budgets do not touch the tree, but they change the repair after it, and the router then drew one long west trunk net with twice the cuts. The trunk rule's spacing took no part in the rise. The setup loss on the decode loop does not come from the skew, since both of its registers hang on that west branch and share the rise.

Runs
----

The lane was built through the ECO stage (``make THREADS=4 eco-lane``) on an empty build folder at each commit below, and ``signoff run signoff/t1d_lane.toml --only timing`` was run on each. All eight timing groups passed every time.

.. list-table::
   :header-rows: 1

   * - commit
     - what it changes for the lane since release 1.0
   * - ``c55af2e``
     - nothing, release 1.0
   * - ``c1ca59b``
     - port budgets resolved at one corner in the repair
   * - ``4ff339b``
     - a buffer fixed beside the clock port, and the clock pin at the trunk's width with four free tracks each side, which gives a new placement
   * - ``76976aa``
     - both of the above, the merge
   * - ``fb7195d``
     - the trunk rule at the layers' own spacing as well

A build of ``06ddcca`` (release 1.1) gave the same DEF files as ``fb7195d`` from placement on, and those equal the lane of the release 1.1 record run byte for byte. The build of ``c55af2e`` repeated release 1.0's sign-off figures to the last digit (setup +0.1802 ns, hold +0.1065 ns, skew 0.1638 ns), and the builds of ``c1ca59b``, ``4ff339b`` and ``fb7195d`` repeated the lane's figures in their own records.

The arrival at every cell of the tree was read in a session of the layout tool on each final database, with sign-off's slow SPEF, the constants of ``func`` mode, sign-off's driver on the clock port and no derates. These arrivals match sign-off's at each of the 4,942 registers within 1.2 ps. The same session on the clock stage's database with placement estimates, and on the routing stage's with the flow's own slow extraction, gives the spread at those stages. Register paths were timed in the same session with the mode's derates and uncertainty, and release 1.0's worst path came out within 0.5 ps of sign-off's slack.

The tree
--------

The tree has the same shape in every build, with 744 buffers from the tree builder and 9 to 11 levels to the registers. The common trunk runs from the clock port at the west edge east to the clock gate at x 1,720 um. Two delay cells follow the gate, and beside them the gated tree's root ``clkbuf_0__02709_`` feeds three level-2 branches: west (``clkbuf_2_0_0__02709_`` at x 800 um, about 1,300 registers), middle and east. The SRAM branch leaves at the gate and leads the flops by at least 1.065 ns at 1.0 and 1.115 ns at 1.1 (the flow's clock report). The seven registers ahead of the gate sit at 2.51 and 2.82 ns, within the spread. Since ``4ff339b`` the port drives ``clock_port`` (``sg13g2_buf_16`` at x 3.84 um) ahead of the root buffer ``clkbuf_0_clk_core``, and the root buffer's input is 0.107 ns later than at 1.0. This adds to every register alike.

Sign-off, slow corner, ``func`` mode, arrivals in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c55af2e`` (1.0)
     - ``c1ca59b``
     - ``4ff339b``
     - ``76976aa``
     - ``fb7195d`` (1.1)
   * - skew
     - 0.1638
     - 0.1782
     - 0.1264
     - 0.1986
     - 0.1992
   * - latency, mean
     - 2.5268
     - 2.5710
     - 2.7369
     - 2.8167
     - 2.8105
   * - earliest register
     - 2.4756, ``u_ctx/last_sig[8]`` (2,518, 310 um)
     - 2.5288, the same
     - 2.6944, ``u_ctx/last_neg[50]`` (2,808, 219 um)
     - 2.7606, ``u_readout/ring[2][2]`` (2,824, 268 um)
     - 2.7553, the same
   * - latest register
     - 2.6394, ``u_mq/fresh[23]`` (697, 174 um)
     - 2.7070, the same
     - 2.8208, ``u_mq/qe_state[27]`` (888, 314 um)
     - 2.9592, ``u_bytes/queue[5]`` (141, 314 um)
     - 2.9544, the same
   * - spread at the clock stage, placement estimates
     - 0.0856
     - 0.0851
     - 0.0838
     - 0.0837
     - 0.0837
   * - spread after routing, the flow's extraction
     - 0.1634
     - 0.1872
     - 0.1175
     - 0.1919
     - 0.1925
   * - setup slack, worst
     - +0.1802
     - +0.1538
     - +0.1197
     - +0.1044
     - +0.0992
   * - hold slack, worst (fast)
     - +0.1065
     - +0.0975
     - +0.0974
     - +0.1043
     - +0.1041

In every build the earliest registers are east of x 2,500 um and the latest west of x 900 um.

Cause
-----

The clock stage balances all five trees to 0.084 to 0.086 ns. Routing then adds 0.04 to 0.12 ns, most of it on the west branch, which reaches 1,600 um from the gated root to the west end against 1,300 um to the east end. The router draws the long trunks on Metal5 and changes track by a step down to Metal4 and back. Each step adds two single cuts of 20 ohm (the LEF's cut resistance, which sign-off and the flow's extraction use). The clock stage balances the tree before any wire is drawn and cannot see them. The steps lie at every offset within the 50.4 um pitch of the TopMetal1 straps, so most of them are not jogs past the straps' via landings.

From ``4ff339b`` to ``76976aa`` the placement and the tree are the same. The west level-2 net ``clknet_2_0_0__02709_`` was drawn with 31 more Via4 cuts and 9 more Via3 cuts, and its resistance in sign-off's extraction rose by 866 ohm, nearly all of it in the cuts. The far-west subtree under ``clkbuf_4_0_0__02709_`` (x 252 um) then became the latest. Its input arrives 0.061 ns later than before, counted from the gated root, and the buffer is 0.036 ns slower on that edge. The common trunk also got 0.066 ns later, which moves every register alike.

.. list-table::
   :header-rows: 1

   * - ``clknet_2_0_0__02709_``
     - ``c55af2e``
     - ``c1ca59b``
     - ``4ff339b``
     - ``76976aa``
     - ``fb7195d``
   * - wire (um)
     - 944.4
     - 1,001.4
     - 1,143.0
     - 1,229.2
     - 1,229.2
   * - cuts, Via4, Via3, Via2
     - 28, 8, 6
     - 50, 20, 12
     - 30, 7, 6
     - 61, 16, 7
     - 61, 16, 7
   * - resistance, sign-off's extraction (ohm)
     - 1,362
     - 2,196
     - 1,470
     - 2,336
     - 2,336
   * - capacitance, sign-off's extraction (pF)
     - 0.145
     - 0.156
     - 0.167
     - 0.193
     - 0.193
   * - wire delay to ``clkbuf_4_0_0__02709_`` (ns)
     - 0.054
     - 0.091
     - 0.041
     - 0.108
     - 0.108
   * - wire delay to ``clkbuf_4_1_0__02709_`` (ns)
     - 0.043
     - 0.062
     - 0.026
     - 0.055
     - 0.055

The port budgets change the repair after the tree. From the same 288 failing endpoints, the setup repair of ``4ff339b`` removed 1,109 buffers, inserted 2,136 and resized 7,331 cells, while that of ``76976aa`` only resized 3,482. The router then drew the trunks among another netlist. Global routing reported 24 congested gcells at ``4ff339b`` (23 of them west of x 800 um) and 29 at ``76976aa`` (26 in the west). This agrees with the longer detours in the west but does not prove them.

On release 1.0's placement the port budgets did the same on a smaller scale. At ``c1ca59b`` the same west net took 22 more Via4 cuts and 834 ohm more, the latest register stayed ``u_mq/fresh[23]`` under ``clkbuf_4_1_0__02709_``, and the skew rose from 0.164 to 0.178 ns.

The trunk rule's spacing moved the skew from 0.1986 to 0.1992 ns (``76976aa`` to ``fb7195d``). The main trunk nets kept their lengths and cuts, so the rule's spacing played no part in the rise. The buffer beside the port lowered the skew on its own, from 0.164 to 0.126 ns (``c55af2e`` to ``4ff339b``), with a new placement. The changes do not add up. Taken in the other order, the port budgets raise the skew by 0.014 ns and the port buffer then by 0.020 ns. In the order of the merge, the port buffer lowers it by 0.037 ns and the port budgets then raise it by 0.072 ns. At the clock stage none of them moves the spread by more than 0.002 ns, so each acts on the skew through the routed trunks.

The record "Both levels: clock trunks from the ports" compares the lane of ``4ff339b``, which has no port budgets, with that of ``fb7195d``, which has them. Its columns of doubled and own spacing therefore also differ by the port budgets.

The decode loop
---------------

The lane's worst setup path at 1.1, ``u_mq/fresh_index[1]`` to ``u_ctx/own_sig[3]``, was not the worst at 1.0. Release 1.0's worst path was ``u_ctx/l_sig[2]`` to ``u_ctx/win_r[38]`` at +0.180 ns, and that path has +0.187 ns at 1.1. Both registers of the decode loop hang on the west level-2 branch in every build, the launch under ``clkbuf_4_1_0__02709_`` and the capture under ``clkbuf_4_3_0__02709_``. Their latencies without derates are 2.614 and 2.590 ns at 1.0 and 2.880 and 2.860 ns at 1.1.

The path with the mode's derates and uncertainty, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c55af2e`` (1.0)
     - ``c1ca59b``
     - ``4ff339b``
     - ``76976aa``
     - ``fb7195d`` (1.1)
   * - launch latency (late)
     - 2.744
     - 2.800
     - 2.912
     - 3.031
     - 3.024
   * - capture latency (early)
     - 2.461
     - 2.475
     - 2.661
     - 2.723
     - 2.717
   * - reconvergence credit
     - 0.202
     - 0.203
     - 0.222
     - 0.228
     - 0.227
   * - capture less launch, with the credit
     - -0.082
     - -0.121
     - -0.029
     - -0.080
     - -0.080
   * - data path from the launch clock pin
     - 6.508
     - 6.532
     - 6.582
     - 6.648
     - 6.694
   * - cells after the launching register
     - 51
     - 46
     - 58
     - 53
     - 57
   * - library setup
     - 0.330
     - 0.330
     - 0.320
     - 0.321
     - 0.314
   * - slack
     - +0.268
     - +0.204
     - +0.255
     - +0.139
     - +0.099

From 1.0 to 1.1 the loop's clock terms moved by 0.002 ns in its favour. The loss of 0.169 ns is the data path, 0.186 ns longer after a different repair, less 0.015 ns of setup time and those 0.002 ns. The step from ``76976aa`` to ``fb7195d`` alone took 0.040 ns, with the loop's clock unchanged and 0.046 ns more in the data path. The repair after the tree differed there too, since the two clock-stage databases differ.

Not looked at
-------------

- The typical and fast corners, hold paths, and the ``shift`` and ``bist`` modes, whose tree is the same.
- The array, whose skew rose from 0.183 to 0.209 ns over the same commits.
- Why the router chose each route beyond the congestion counts above. No setting was tried, neither double cuts on the trunks nor routing them first, so it is not known how much of the skew a straighter west trunk would return.
- The sign-off groups other than ``timing`` and the project's own checks (``clock-trunks`` among them) on these builds.

Release 2.0: the free-running flip-flops
----------------------------------------

The figure of this section is the lane's own check, ``make lane-skew`` (``flow/clock_skew.tcl``). It reads the final database and the flow's slow extraction of it in ``func`` mode and takes each flip-flop's ``clk_core`` arrival at the slow corner midway between early and late. Every flip-flop of the lane counts, spares included (5,092). A flip-flop is gated when the clock gate's output lies on its clock path, and free-running when the path reaches the port without it. The check prints the spread of each group and of all flip-flops together, and fails when the last exceeds ``LANE_SKEW_BOUND`` (0.2 ns, or a value given on make's command line) or when the extraction leaves a loaded net without parasitics. ``make lane-skew-selftest`` sees it fail on a bound of 0.05 ns, on a missing extraction and on the routing stage's extraction. Read with sign-off's slow SPEF in place of the flow's, the same script gives sign-off's ``clock_skew_ns`` to the picosecond (0.1667 and 0.1469 ns on the builds below). The flow's extraction reads release 1.2's lane 0.13 ns higher than sign-off's.

Cause
~~~~~

Release 1.2's lane was built again at ``086fb69`` (``make eco-lane THREADS=4``). Its final DEF has the release's SHA-256 (``74e3d438…``). Three things made its skew.

The SRAM branch's root buffer (``sg13g2_buf_16``) was placed by its loads at x 1,386 um, 1,350 um east of the clock gate, and the gate (``sg13g2_slgcp_1``) drove that wire. After routing the gate's output arrived at 1.211 ns against the clock stage's 0.922 ns. That delay reached every gated flip-flop and no free-running one.

The 11 free-running flip-flops (the gate's enable logic, the reset synchronizer and four spares) sat on seven nets of the tree builder's own branch, eight small buffers deep, and the clock stage added delay cells to each net until its estimated arrival came within 0.2 ns of a sample of 200 gated flip-flops. The chains thus stopped short by design. At the clock stage the free-running flip-flops estimated 2.433 to 2.658 ns against the gated 2.482 to 2.610 ns. Routing then added 0.576 ns to the gated mean and 0.09 to 0.17 ns to the free-running ones.

The gated tree's own spread doubled in routing, from 0.128 ns to 0.267 ns. Its west branch (``clkbuf_4_0_0__02709_``, 891 flip-flops between x 26 and 1,073 um) gained 0.669 ns, the other two 0.550 and 0.569 ns. The routed wire capacitance of the west branch's two upper trunk nets was 1.87 and 1.92 times the clock stage's estimate, against 1.30 to 1.57 times on the other trunk nets read. The tree builder balances such branches with small cells on long trunks, whose delay follows that capacitance. In a build of the working tree after ``010d1a1`` with the first two steps of the fix below alone, an ``sg13g2_inv_4`` drove 458 um of the west branch's trunk and its delay rose by 0.071 ns in routing, against 0.010 ns for the ``sg13g2_inv_16`` of the east branch, and the gated spread after routing was still 0.230 ns. The tree of release 1.2 also held skew on purpose, planned within 164 ps (``CTS-0920`` in ``4_cts.log``).

Fix
~~~

The clock stage (``flow/cts.tcl``) now builds the lane's tree in four steps.

- The SRAM branch's root buffer is placed at the gate's output, so the gate drives two cells a few microns away.
- The free-running flip-flops leave the tree while it is built, as the SRAM clock pins do. They come back on the gate's clock net behind two leaf buffers (the eight nearest the gate, then the three far spares) and one root buffer. The earlier leaf is padded towards the later one and each leaf buffer is then sized between ``sg13g2_buf_2`` and ``sg13g2_buf_8`` to trim the rest. A chain of delay cells ahead of the root, the slowest kind first, sets the group's mean arrival at the gated mean plus ``LANE_FREE_CLOCK_LAG``.
- The tree builder puts at most ``LANE_CLOCK_BUFFER_DISTANCE`` (200 um) between two cells of the tree. The largest change of a tree cell's delay from the clock stage to routing then fell from 0.071 ns to 0.026 ns.
- Every cell of the free-running branch is held with ``set_dont_touch``, as the delay cells were.

``LANE_FREE_CLOCK_LAG`` is what routing adds to the gated tree over the free-running branch. In the build of ``92f3965`` the free-running flip-flops were set 0.254 ns behind the gated mean at the clock stage and came out 0.043 ns behind it after routing, so routing added 0.211 ns. In the build of ``3bfa640`` they were set 0.229 ns behind and came out 0.018 ns behind, 0.211 ns again. The lag is 0.21 ns. A scratch build with another chain and no padding of the leaves gave 0.256 ns, so the lag can move by some tens of picoseconds when the lane is routed anew. The check after routing catches that.

Both settings are passed to the lane alone. The array keeps its tree as before, and ``flow/cts.tcl`` runs the new steps only where ``FREE_CLOCK_LAG`` is set. With the free-running flip-flops off the tree, the tree builder holds no skew on purpose (``CTS-0925``).

From ``4_cts.log`` of ``3bfa640``::

  [INFO CTS-0925] No skew on purpose: hold at a clock gate or a port is not checked or cannot be mended.
  [INFO CTS-0018]     Created 921 clock buffers.
  cts: 11 free-running flops on 2 leaves behind 7 cells (sg13g2_buf_2 3, sg13g2_dlygate4sd3_1 3, sg13g2_dlygate4sd1_1 1), at 2.517 to 2.531 ns, mean 2.525 ns, against the gated mean 2.296 ns and a lag of 0.210 ns
  cts: the SRAM clocks lead the flops by 1.361 ns or more, with 2 delay cells

From ``make lane-skew`` on the final lane of ``3bfa640``::

  group   flops earliest     mean   latest   spread
  gated    5081    2.566    2.611    2.707    0.141
  free       11    2.603    2.629    2.638    0.035
  all      5092    2.566    2.611    2.707    0.141

  skew over all flip-flops 0.141 ns, bound 0.200 ns: PASS

Runs
~~~~

Each lane was built by ``make eco-lane THREADS=4`` at the commit named, and read by ``make lane-skew`` of ``dd6e467``. Sign-off's figures come from ``signoff run signoff/t1d_lane.toml --only timing --out FOLDER`` on the same build, and the power from ``--only power``. The build of ``3bfa640`` gave the final DEF of ``a3f2ebe`` byte for byte (SHA-256 ``dbb3755d…``), so sign-off's timing run of ``a3f2ebe`` stands for both. The fast corner's row comes from the check's script read by hand with the fast scene and extraction. All times are in ns at the slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - ``086fb69`` (release 1.2's lane)
     - ``92f3965``
     - ``3bfa640``
   * - gated spread, the flow's extraction
     - 0.267
     - 0.142
     - 0.141
   * - free-running spread, the flow's extraction
     - 0.301
     - 0.067
     - 0.035
   * - all flip-flops, the flow's extraction
     - 0.780
     - 0.142
     - 0.141
   * - gated mean and free-running mean, the flow's extraction
     - 3.122 and 2.627
     - 2.607 and 2.650
     - 2.611 and 2.629
   * - all flip-flops, fast corner, the flow's extraction
     - 0.287
     - not read
     - 0.066
   * - sign-off ``clock_skew_ns``
     - 0.648 (release 1.2's record)
     - 0.1667
     - 0.1469
   * - sign-off ``clock_latency_ns``
     - not read
     - 2.531
     - 2.535
   * - sign-off setup, worst of every mode (``func`` and ``bist``)
     - +0.085 (release 1.3's record)
     - +0.129
     - +0.129
   * - sign-off hold, worst of every mode (fast)
     - +0.092 (release 1.3's record)
     - +0.115
     - +0.115
   * - flow's final report, setup at slow and fast
     - +0.015, +1.723
     - +0.067, +1.804
     - +0.049, +1.821
   * - flow's final report, hold at slow and fast
     - +0.214, +0.103
     - +0.224, +0.116
     - +0.229, +0.116
   * - scan_en in capture mode, flow's final report, hold at slow and fast
     - not read
     - +0.522, +0.272
     - +0.584, +0.288
   * - least SRAM lead, the flow's clock report of the final lane
     - 1.068
     - not read
     - 1.645
   * - cells from the tree builder
     - 1,243
     - 921
     - 921
   * - lane power at the workload, sign-off ``power``
     - 48.56 (release 1.2's record)
     - not run
     - 46.03, of it 9.87 in the clock tree

The SRAM lead grew because the gated tree is deeper. The SRAMs' input paths lost 0.24 ns of setup slack with it and their read paths gained 0.50 ns (1.076 to 0.838 ns and 0.975 to 1.475 ns at slow in the flow's timing of ``086fb69`` and ``3bfa640``). The lead has a lower bound of 0.8 ns and no upper one.

Not checked
~~~~~~~~~~~

- The array was not built with these lane views. The lane's slow view now gives a clock tree latency (``max_clock_tree_path``) of 2.65 ns at the smallest input slew, about 0.7 ns under release 1.2's, so the array's registers, which its clock stage delays towards the lanes' latest registers and never hastens, will stand late against the lanes until the array's tree is built anew.
- ``make base-lane``, and with it ``make gds``, fails by design on this lane, since its final DEF is no longer release 1.2's.
- Sign-off's groups other than ``timing`` and ``power`` (DRC, LVS, proofs, benches and the rest) and the project's own checks (``clock-trunks``, ``clock-report``, ``spare-cells``, ``flat-timing``) were not run on these builds.
- The bound holds at the slow corner alone. The fast corner was read by hand once, and the typical corner not at all.
- ``LANE_FREE_CLOCK_LAG`` rests on two builds of one tree. The check fails the lane if a later routing moves the free-running flip-flops out of the gated range by more than the bound allows, but nothing at the clock stage foresees it.

Release 2.0: with the spares in the scan chains, and the array's tree
---------------------------------------------------------------------

The lane of release 2.0 also stitches its 150 spare flip-flops into the scan chains. The first build with both changes (``efa1f52``, ``make eco-lane lane-skew THREADS=8``) read 0.221 ns over all flip-flops at slow, with the free-running group at 0.033 ns. The spread lay inside the gated tree, as a gradient along the lane: flip-flops west of x = 1,000 um arrived at 2.86 to 2.89 ns on average and those east of x = 2,250 um at 2.70 to 2.72 ns. The latest path (``u_mq/a_reg[5]``) ran through two ``sg13g2_inv_2`` cells of the tree, 0.142 and 0.129 ns each after routing, where the earliest path had ``sg13g2_inv_4`` cells of 0.065 and 0.085 ns at the same levels. The lane's routed clock nets also carry 4.7 ohm/um on their leaf nets against the 2.5 ohm/um that the clock stage's wire model gives, so a small cell on a 200 um branch is where the estimate and routing part most.

The lane's tree is now built of ``sg13g2_inv_4``, ``sg13g2_inv_8`` and ``sg13g2_inv_16`` alone (``LANE_CLOCK_CELLS``, passed to the clock stage as its cell list). In the build of ``6278efd`` the tree's planned skew was 32.4 ps, and after routing:

::

  group   flops earliest     mean   latest   spread
  gated    5081    2.607    2.666    2.783    0.176
  free       11    2.705    2.730    2.739    0.034
  all      5092    2.607    2.666    2.783    0.176

  skew over all flip-flops 0.176 ns, bound 0.200 ns: PASS

The gradient along the lane remained, smaller: 2.72 to 2.76 ns west of x = 1,000 um and 2.62 to 2.66 ns east of x = 1,250 um, with the step between two branches of the tree near x = 1,100 um. The decode loop straddles that step. Its worst path, from ``u_ctx/c_sig[2]`` at x = 1,072 um (clock 2.764 ns) to ``u_ctx/win_r[28]`` at x = 1,233 um (2.651 ns), set the lane's setup slack: sign-off read +0.051 ns on it, but the flow's own timing after repair read -0.023 ns, and the lane's timing view, which the flow writes, gave the array a minimum period of 7.430 ns on the lane's clock pin. The array's sign-off ``slack`` check failed on it in the record run of ``9f2eed6`` (``min_period/func/slow_1p08V_125C`` -0.023 ns), with every other check of both levels passing. Repair with its last steps allowed, and a clock stage that aimed 0.35 ns above zero, did not mend it (-0.023 and -0.045 ns).

The tree now puts at most 150 um between its cells (``LANE_CLOCK_BUFFER_DISTANCE``), so that each cell drives a shorter wire and routing moves each branch less. In the build of ``6a79fc8``:

::

  group   flops earliest     mean   latest   spread
  gated    5081    2.640    2.679    2.775    0.135
  free       11    2.702    2.734    2.746    0.044
  all      5092    2.640    2.679    2.775    0.135

  skew over all flip-flops 0.135 ns, bound 0.200 ns: PASS

The flow's timing goes from +0.267 ns at the clock stage to +0.099 ns after routing and +0.100 ns after repair. Sign-off reads setup +0.136 ns and hold +0.109 ns (``signoff run signoff/t1d_lane.toml --only slack,clocks`` on that build), and the array's ``slack`` check passes with the new view. The denser tree draws more: the lane's power at the workload is 59.50 mW at fast and 39.21 mW at slow, against 56.96 and 37.66 mW at 200 um.

The array's tree was read with the same script (``make array-skew``, ``flow/clock_skew.tcl`` with ``SKEW_CLOCK`` and no bound) on the array built from these lane views (``a1866d1``):

.. list-table::
   :header-rows: 1

   * - clock
     - group
     - flip-flops
     - earliest
     - mean
     - latest
     - spread
   * - ``clk_core``
     - behind the datapath's gate
     - 478
     - 3.047
     - 3.214
     - 3.372
     - 0.325
   * - ``clk_core``
     - free-running
     - 84
     - 3.248
     - 3.271
     - 3.288
     - 0.040
   * - ``clk_core``
     - all
     - 562
     - 3.047
     - 3.223
     - 3.372
     - 0.325
   * - ``clk_ahb``
     - all
     - 197
     - 0.504
     - 0.520
     - 0.532
     - 0.028

The array's ``clk_core`` spread lies between its two columns: the 236 flip-flops in the east column, the gather's and spares, arrive at 3.05 to 3.10 ns, and the 326 in the west column, where the datapath's gate stands, at 3.25 to 3.37 ns (from a probe of the same arrivals split at x = 1,700 um, which is not one of the make targets). The columns are 3,000 um apart on branches of their own. Unlike the lane's, the array's free-running flip-flops sit within the gated range, so the lane's separate branch is not needed there. No limit bounds the array's skew, and the array's flow reports setup +0.766 ns and hold +0.143 ns after repair. The gap between the columns was not reduced.
