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
