Both levels: scan_en timed as the tester drives it
===================================================

``scan_en`` reaches the scan enable of every scan flip-flop of both levels. The tester switches it between shift and capture at the shift period, with both clocks at 25 MHz. No sign-off mode timed it, since ``func`` and ``bist`` hold it 0 and ``shift`` holds it 1. The layout's constraints leave it free, so that shift paths get hold repair, and timed it as a functional input on ``clk_core`` at 7.407 ns. At the array this gave the only failing path of release 1.2's final timing report.

Cause
-----

The array's port constraints gave ``scan_en`` its 3.0 ns scan budget on ``clk_core`` alone. Its path into the AHB registers' scan enables is then a crossing from ``clk_core`` to ``clk_ahb``, which the crossings bound to 7.407 ns without clock latency. The budget counts from the core tree's mean arrival (3.857 ns at the slow corner with derates), while the bound leaves out the AHB tree's latency, so the path had 0.4 ns of wire and buffers to spare less the register's setup time. From ``build/t1d_array/6_final_timing.txt`` of release 1.2:

::

    slow  setup wns  -0.185 tns   -19.637   hold wns   0.271 tns     0.000
    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_regs/ahb_settle[0]$_DFF_PP0_
                                3.000    6.857 v input external delay
                       0.082    0.005    7.231 v u_regs/ahb_settle[0]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_2)
                                7.407    7.407   max_delay
                                        -0.185   slack (VIOLATED)

The lane has one clock, and its report timed ``scan_en`` against 7.407 ns with +0.15 ns to spare.

Fix
---

A new sign-off mode, ``capture``, times ``scan_en`` at both levels (``constraints/t1d_lane_capture.sdc``, ``constraints/t1d_array_capture.sdc``). Both clocks run at 40 ns and ``test_mode`` is held 1, as in ``shift``, and ``scan_en`` has no case analysis. It keeps the budget of the other scan inputs on ``clk_core`` (4.4 ns at the lane, 3.0 ns at the array). The mode adds no exception. At the array ``clk_ahb`` rises 20 ns after ``clk_core``, so that the paths between the domains are timed for that offset instead of bounded as crossings. The integration notes now ask this of the test program.

Two other forms of the array's mode failed and were dropped:

- Both clocks in phase, without the crossings' bound. Paths from AHB registers into the first stages of the core domain's synchronizers then missed hold by up to 2.98 ns at the slow corner (``u_regs/u_lane_enable_sync/stage1[2]``), because the core tree is 3.2 ns longer than the AHB tree. These paths would race on the tester if both clocks rose together.
- The clocks kept asynchronous, with ``scan_en`` given the budget on both clocks and the launch by the other clock made a false path. Sign-off's ``constrained`` check failed, since the false paths left those crossings without a bound, and its ``exceptions`` check found that neither false path matched a path.

The layout's constraints for the array (``constraints/t1d_array_flow.sdc``) now also give ``scan_en`` the scan budget on ``clk_ahb``, so that each domain's scan enables are timed and repaired against their own clock. Its setup from ``clk_core`` into the AHB registers is a false path, with its reason in the file, and hold between the clocks was already false. This exception stands in the layout's constraints only. Synthesis of the array wrote the same netlist before and after the change (``synth.v`` SHA-256 ``ed24ba80...``). The lane's layout constraints are unchanged.

After the ECO stage, each level now times ``scan_en`` in ``capture`` mode in a session of its own (``flow/capture_report.tcl``), with each corner's own budgets, and appends the figures and worst paths to ``6_final_timing.txt``. The session stands apart because constraints read in one session add up, so the layout's crossings would still bound the paths between the clocks. ``make report-lane`` and ``make report-array`` write both reports again from a final database without laying it out. The array's figures below come from ``make report-array`` on release 1.2's final array.

Results
-------

The lane was rebuilt with ``make gds-lane`` on eight threads after the change, and its final DEF kept SHA-256 ``74e3d438ec43a381b1f58dfbb3dbf766319eb6d388cb6cf697ce6f47a95b315e``. The array's layout is release 1.2's. Sign-off ran ``--only slack`` (``build/so_lane_slack``, ``build/so_array_slack``) and ``--only timing,crossings`` (``build/so_lane_timing``, ``build/so_array_timing``) on these layouts, and every check passed at both levels. The worst setup and hold over all modes stayed at +0.085 and +0.092 ns at the lane and at +0.221 and +0.164 ns at the array.

The array's final report after the change:

::

    slow  setup wns   0.089 tns     0.000   hold wns   0.271 tns     0.000
    fast  setup wns   2.117 tns     0.000   hold wns   0.129 tns     0.000

    scan_en in capture mode (constraints/t1d_array_capture.sdc)
    slow  scan_en setup wns  12.637   hold wns   0.579
    fast  scan_en setup wns  15.053   hold wns   0.292

Its worst setup path at the slow corner is now ``coef_ready`` to ``u_gather/coef_data[20]``, which the ``scan_en`` paths had hidden and which is unchanged.

Worst slack of the paths from ``scan_en``, in ns:

.. list-table::
   :header-rows: 1

   * - level
     - source
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - lane
     - flow, before (layout's constraints at 7.407 ns)
     - +0.15
     -
     -
     -
   * - lane
     - flow, ``capture``
     - +32.744
     - +34.316
     - +0.539
     - +0.255
   * - lane
     - sign-off, ``capture``
     - +32.874
     - +34.323
     - +0.571
     - +0.266
   * - array
     - flow, before (layout's constraints, crossings' bound)
     - -0.185
     -
     - +0.579
     - +0.292
   * - array
     - flow, after (layout's constraints)
     - +0.939
     - +2.754
     - +0.555
     - +0.266
   * - array
     - flow, ``capture``
     - +12.637
     - +15.053
     - +0.579
     - +0.292
   * - array
     - sign-off, ``capture``
     - +12.701
     - +15.049
     - +0.628
     - +0.321

Sign-off's worst ``scan_en`` paths are ``enable_q`` (setup) and ``u_mq/qshift_state[47]`` (hold) at the lane, and ``u_regs/ahb_settle[0]`` (setup) and ``u_feeder/beat_data[50]`` (hold) at the array, each at its scan enable. The flow and sign-off name the same endpoints. Their setup figures differ by up to 0.13 ns and their hold figures by up to 0.05 ns, since the flow takes the budgets' register from both corners' trees loaded together and its own extraction.

Own checks
----------

``make flat-timing`` (sign-off runs ``build/so_lane_timing`` and ``build/so_array_timing``) passed in every mode. In ``capture`` mode flat timing reads +1.388 and +5.039 ns of setup and +0.101 and +0.045 ns of hold at slow and fast, as in ``shift``. ``make port-references`` passed for the lane's ``flow`` and ``capture`` modes and the array's ``flow`` mode, and failed for the array's ``capture`` mode with 12 misses. There the flow's register for the ``clk_ahb`` budgets differs from that of a session at one corner alone once ``clk_ahb`` has its 20 ns edge, and AHB port slacks move by up to 0.022 ns:

::

    MISS t1d_array_capture clk_ahb at slow: the flow takes spare_05_sdfrbpq_1/CLK, a session at slow alone u_regs/event_prior[0]$_DFF_PP0_/CLK
    MISS t1d_array_capture hold_ahb_out at slow: 0.5602 ns in the flow, 0.5381 ns alone

The cause in ``flow/port_budgets.tcl`` was not found. ``scan_en`` counts from ``clk_core`` and is not affected.

Not checked
-----------

- The full sign-off and the project's other own checks were not run. ``capture`` now also stands in the mode lists of ``views-sdc`` and the worst-path list, which were not run, because ``make views`` would lay the array out again.
- Sign-off's ``record`` check was not run. The timing figures that it compares move with the new mode (lane: 63,183 timed endpoints against 43,682, 16,648 excepted against 8,332, 11 exceptions against 10; array: 9,602 against 6,728, 2,590 against 1,558, 15 against 14), so ``runs/signoff.csv`` must be written again by a run with ``--record``.
- Each time the layout reads the array's constraints again, the ports' file drops the ``clk_ahb`` delay of ``scan_en`` before the layout's file adds it back (warning STA-9738). The sign-off's SDC helpers refuse such a drop of a delay with a reference pin as a crash hazard. The final reports ran without a crash, and the array was not laid out with these constraints.
- The offset of ``clk_ahb`` in capture is a requirement on the test program, which this project does not hold.
