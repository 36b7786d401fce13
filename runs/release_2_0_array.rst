Release 2.0: both levels from the RTL
=====================================

Both levels were built from the RTL at eight threads, with the flow of ``eaf3d88`` and the RTL of ``101cd24``: ``make gds-lane abstract-lane`` and ``make eco-array``, and the array's GDS by the ``gds_merge`` line of the Makefile. The lane started from a copy of main's lane build, whose synthesis and floorplan it kept, since their inputs had not changed. A second run of the same commands after the last flow commit rebuilt both placements and left every later stage unchanged, so the placements came out the same.

Timing
------

Setup and hold in ns from the flow's reports (``build/LEVEL/N_STAGE_timing.txt``), in the flow's mode with ``scan_en`` free, and for the final layout also in capture mode. Main's lane is the copy that the lane started from; main's array is release 1.3's from the metal stage.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - lane
     - placement
     - +0.210
     - not repaired
     - +1.611
     - not repaired
   * - lane
     - clock tree
     - +0.171
     - +0.159
     - +1.555
     - +0.100
   * - lane
     - routing
     - -0.286
     - +0.143
     - +1.626
     - +0.082
   * - lane
     - final
     - -0.148 (TNS -4.191)
     - +0.151
     - +1.635
     - +0.104
   * - lane, main
     - final
     - +0.015
     - +0.214
     - +1.723
     - +0.103
   * - array
     - placement
     - +0.941
     - not repaired
     - +1.996
     - not repaired
   * - array
     - clock tree
     - +0.057
     - +0.370
     - +1.905
     - +0.200
   * - array
     - routing
     - -0.190
     - +0.287
     - +2.048
     - +0.122
   * - array
     - final
     - +0.350
     - +0.287
     - +2.273
     - +0.122
   * - array, release 1.3
     - final
     - +0.077
     - +0.285
     - +2.116
     - +0.130

In capture mode the array's ``scan_en`` has +10.415 ns of setup and +0.601 ns of hold at slow, and +14.201 ns and +0.272 ns at fast. Sign-off's ``slack`` check on the final array (``signoff run signoff/t1d_array.toml --only slack``, out of ``build/signoff/t1d_array_slack``) gives +0.442 ns of setup and +0.156 ns of hold over every mode and corner, and fails on the lanes' minimum period alone: 7.532 ns against 7.407 ns in func and bist at slow, from the lane's timing view.

The array's clock report gives a mean ``clk_core`` arrival at the top's flip-flops of 3.828 ns at slow (3.638 ns in release 1.3). Its tree builder kept a balanced tree, with ``clk_core``'s 566 sinks at 0.593 to 4.031 ns, the lanes' clock pins at the short end and the top's flip-flops matched to the lanes' inside, and ``clk_ahb``'s 197 sinks at 0.396 to 0.405 ns.

The lane's setup
----------------

The lane misses setup by 0.148 ns at slow on 116 endpoints: 57 in ``u_ctx``, 37 in ``u_bytes``, 17 in ``u_mq``, 4 in ``u_seq``, and ``in_ready``, whose input path fails because its clock arrives 1.2 ns ahead of the decode loop's registers, against 0.3 ns in main's lane. Main's tree builder reports ``The tree has skew on purpose, planned within 164 ps``. On this lane it reports ``The tree is balanced: the trees that were built with skew on purpose did not pay in a trial repair (within 164 ps, the last gained -48.81 % of the cells' area ...)``, and the decode loop loses the skew that closed it.

Two runs of the lane's placement and clock tree in a scratch copy looked for the cause. With the spare flip-flops stitched as here but their SCE tied low, which disables their scan links in timing, the builder kept skew on purpose (planned within 168 ps), so the spares' scan links, which the flow times in functional mode with ``scan_en`` free, tip its trial repair. With the spares kept away from the decode loop's registers in the chains, it still kept a balanced tree, for another reason (``moves of 109 ps, where 89 may be``). Neither change was taken into the flow: the first breaks the chains, and the second did not help. The lane's clock tree is outside this change, and the lane has to close before release 2.0 can be signed off.

Spares and chains
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base
     - release 1.3
     - release 2.0 build
   * - ``clk_ahb`` spare flip-flops at the array
     - 11
     - 5
     - 21
   * - fewest of them within 600 um of an AHB register
     - 8
     - 2
     - 17
   * - spare flip-flops in the chains, lane and array
     - 0 and 0
     - 0 and 6 (used)
     - 150 and 72
   * - lane chains 0 to 3
     - 1,235, 1,235, 1,235, 1,236
     - as release 1.2
     - 1,273, 1,273, 1,272, 1,273
   * - array chains 16 to 19, and 20
     - 126, 126, 126, 127, and 125
     - 126, 126, 126, 127, and 131
     - 139 each, and 152
   * - spare cells, lane and array
     - 1,140 and 591
     - 1,140 and 562 left
     - 1,110 and 600
   * - farthest logic cell from a whole group, lane and array
     - not read
     - 276.8 and 270.4 um
     - 277.0 and 274.4 um

The release 1.2 and 1.3 figures of the array come from ``make spare-cells``'s script run on release 1.2's committed base and on release 1.3's final layout. The lane has 30 fewer tie cells, since a spare flip-flop's SCD and SCE are no longer tied.

Checks
------

On the final layouts and netlists these passed: ``revision-ties``, ``spare-cells``, ``spare-cells-placed``, ``scan-flush`` (21 chains), ``block-done-netlist``, ``bist-netlist``, ``xcheck``, the floorplan checks of both levels, and ``make ci-flow`` (the placed lane proved equal to the RTL). On the RTL ``block-count-wrap`` passed, sign-off's ``design`` and ``bench`` for the array passed 16 of 16 runs with ``ID`` at 0x54314410, and its ``mutants`` and ``coverage`` passed. Sign-off's ``equiv``, ``rtl`` and ``structure`` passed at both levels. Each of ``revision-ties-selftest``, ``revision-flow-selftest``, ``spare-cells-selftest``, ``scan-flush-selftest``, ``block-done-netlist-selftest`` and ``block-count-wrap-selftest`` saw its check fail on every bad input.

Not run on this build: a whole sign-off of either level, the supply, power and flat-timing checks that read sign-off's outputs, ``lane-xcheck`` (the lane's RTL did not change), ``port-references``, ``views-check``, and the metal stage's targets, which are being reworked.
