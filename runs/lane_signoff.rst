Lane: sign-off of the routed lane
=================================

``signoff run signoff/t1d_lane.toml --only timing,layout,logic`` on the lane routed with the reset trees, the delay chains ahead of and behind the clock gate and the repair on extracted parasitics passed 18 checks and failed two:

::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       12 of 15 items passed
            fail slew/func/typ_1p20V_25C: 221.47 ps (at most 150), ctl_free$_DFF_PP0_/CLK; 4 of 4892 pins over
    FAIL  rtl          5 of 6 items passed
            fail registers: 550 of 4393 registers' next states differ from the RTL: u_ctx.leave[30], ...
    figures: setup_slack_ns=0.13043 hold_slack_ns=0.052643 power_mw=47.295 cell_area_um2=7.2017e+05

The four flops ahead of the clock gate were driven straight by the last delay cell of their chain, whose edge is slow. A plain buffer now follows each chain. The rtl check compared the layout with RTL that had changed after its synthesis (``46e6aad`` and the two commits before it), which is the case that check's help names; the layout was rebuilt from the new RTL.

Not run in this pass: the function group (bench, gate simulation, coverage, mutants), whose results belong to the RTL and the testbench, and the decks (DRC and LVS), which take far longer than the rest.

The same run with 1.12 times the capacitance had failed setup by 0.07 ns before the repair on extracted parasitics was added (``u_seq/fetch_stripe[1]`` to ``u_ctx/queue[0][1]``, weak drivers on long wires after detailed routing).
