Both levels: port budgets resolved at one corner
================================================

The port budgets of both levels count from the clock pin of the register whose clock arrives nearest the mean of its domain. The constraints resolve that register with ``at_mean_arrival``, which takes one register for every loaded corner, the one whose worst distance from each corner's mean is least. The layout loads slow and fast together and so took one register for both, while sign-off loads one corner a session and takes the register nearest that corner's mean. The layout's repair after the tree, at global route and in the ECO stage therefore timed the ports against other registers than sign-off. The layout now names the corner whose budgets it times: setup is repaired with the slow corner's budgets and hold with the fast corner's, and each corner of a stage's timing report is read with its own.

Cause
-----

``make port-references`` times every mode of each level on its final layout (``6_final.odb`` with the stage's own SPEF of slow and fast, and a typical extraction made in the session as the flow extracts). It reads the mode's constraints once with slow and fast loaded and once in a session of each corner alone, and compares the registers, their latencies and the worst setup and hold slack of each port group's inputs and outputs.

On the layouts built by the flow before this change, whose sign-off figures equal the release's, the register of slow and fast together differed from each corner's own at every corner of both levels. The table gives ``func`` mode. ``shift``, ``bist`` and the layout's own ``flow`` mode took the same registers, and their slacks moved by the same amounts to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - register of slow and fast, latency (ns)
     - register of the corner alone, latency (ns)
     - mean (ns)
     - largest port slack moved (ps)
   * - lane, ``clk_core``
     - slow
     - ``u_readout/written[133]``, 2.5835
     - ``u_seq/all_sig[106]``, 2.5928
     - 2.5928
     - 12.4 (setup, ``out_*`` outputs)
   * - lane, ``clk_core``
     - typical
     - the same, 1.6354
     - ``u_seq/any_sig[206]``, 1.6472
     - 1.6471
     - 12.4 (setup, ``out_*`` inputs)
   * - lane, ``clk_core``
     - fast
     - the same, 1.0853
     - ``u_ctx/last_sig[51]``, 1.0989
     - 1.0989
     - 14.3 (hold, ``bist_*`` outputs)
   * - array, ``clk_core``
     - slow
     - ``u_feeder/lane_data[17]``, 3.3734
     - ``u_feeder/lag_q[4]``, 3.3655
     - 3.3505
     - 36.1 (setup, ``ahb_*`` outputs)
   * - array, ``clk_core``
     - typical
     - the same, 2.0661
     - ``u_feeder/beat_data[5]``, 2.0793
     - 2.0794
     - 38.3 (hold, ``cs_*`` outputs)
   * - array, ``clk_core``
     - fast
     - the same, 1.3506
     - ``u_feeder/lane_data[24]``, 1.3643
     - 1.3746
     - 22.7 (hold, ``cs_*`` outputs)
   * - array, ``clk_ahb``
     - slow, typical, fast
     - ``u_regs/u_count_sync/stage1[3]``, 0.4377, 0.2790, 0.1859
     - 0.4391, 0.2797, 0.1859
     - 0.4391, 0.2797, 0.1859
     - included above

The slack moves by more than the latency because the timer credits the part of the clock tree that the reference register shares with the port's own register. A register with the same latency on another branch of the tree gives the port another slack.

Fix
---

``flow/port_budgets.tcl`` holds ``nearest_mean_arrival``, which returns the register nearest one corner's mean among the registers that the tree clocks on the rising edge (macros, clock gates and dividers left out), and ``port_budgets``, which sets ``::port_budget_corner`` and reads the SDC again. The port SDCs call ``nearest_mean_arrival`` only where that variable exists, so sign-off, the hand-off views and the project's checks read them as before. The clock stage, the routing stage and the ECO stage call ``port_budgets slow`` ahead of ``repair_design`` and setup repair, and ``port_budgets fast`` ahead of hold repair, after the parasitics of that stage are estimated or read. Before, the routing stage resolved the budgets before global routing, with no parasitics at all. Hold at slow is repaired with the fast corner's register, and setup at fast with the slow corner's.

``make port-references`` also checks the flow's choice: the register that ``nearest_mean_arrival`` gives at slow and at fast, with both corners loaded, must be the register of a session at that corner alone, and every port group's slack at that corner must agree to 0.1 ps. ``make port-references-selftest`` gives the check the slow corner's register in place of the fast one's and sees it fail.

Results
-------

Both levels were rebuilt with ``make gds-array THREADS=4``. The constraint files are inputs of every stage, so the rebuild started again from synthesis and the results below mix the change with the differences between two builds. Every check of ``make port-references`` passed on the rebuilt layouts, in all four modes. On these layouts the register of slow and fast together moved the array's port slacks by up to 121.7 ps at slow (setup of the ``cs_*`` outputs, a register 47 ps later than the slow corner's own), 0.2 ps at typical and 27.2 ps at fast, and the lane's by 1.6 ps at most. The layout no longer times with that register.

Sign-off, ``signoff run signoff/t1d_lane.toml --only timing`` and the same for the array, on the layouts before the change (``build/signoff/ports_*_before``) and on the rebuilt ones (``build/signoff/ports_lane``, ``build/signoff/ports_array``), ``func`` mode, slack in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - lane before
     - lane after
     - array before
     - array after
   * - setup at slow, worst
     - +0.1802
     - +0.1538
     - +0.4775
     - +0.3333
   * - hold at fast, worst
     - +0.1066
     - +0.0975
     - +0.1793
     - +0.1532
   * - worst port path in the reports, setup at slow
     - +5.981 (``rst_core_n``)
     - +5.993 (``rst_core_n``)
     - +0.4775 (``coef_ready``)
     - +0.3333 (``coef_ready``)
   * - worst port path in the reports, hold at fast
     - none listed
     - none listed
     - +0.1793 (``scan_in[18]``)
     - +0.1619 (``coef_ready``)

Every slack item of both levels passed, before and after, and each run ended with its eight timing groups passed:

::

    figures: period_ns=7.407 setup_slack_ns=0.15379 hold_slack_ns=0.097459 timed_endpoints=43682 ...   (lane after)
    figures: period_ns=7.407 setup_slack_ns=0.33325 hold_slack_ns=0.1532 timed_endpoints=6730 ...      (array after)

The worst paths of the lane and the array's worst hold are register to register and do not touch a port, so their lower slacks after come with the rebuild, not with the budgets. The reports list only the worst paths of each group, and no port path of the lane is among those of hold.

The port groups' worst slack as the layout now times them, with the flow's extraction and each corner's own register (``make port-references``, ``func`` mode), in ns:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - lane
     - slow
     - +0.4620 (``in_*`` inputs)
     - +0.3929 (``in_*`` inputs)
     - +0.3708 (``ctl_*`` inputs)
     - +0.2953 (``ctl_*`` inputs)
   * - lane
     - fast
     - +1.8511
     - +1.8363
     - +0.1340 (``scan_*`` inputs)
     - +0.1147 (``out_*`` outputs)
   * - array
     - slow
     - +0.3496 (``coef_*`` inputs)
     - +0.2240 (``coef_*`` inputs)
     - +0.2317 (``scan_*`` inputs)
     - +0.2930 (``cs_*`` inputs)
   * - array
     - fast
     - +2.2839
     - +2.1979
     - +0.1567 (``scan_*`` inputs)
     - +0.1732 (``cs_*`` inputs)

Flat timing across both levels (``make flat-timing``, from the same sign-off runs) passed before and after: setup at slow +0.1798 and +0.1531 ns, hold at fast +0.1065 and +0.0976 ns, both on registers inside the lanes. ``make views-sdc`` passed on the rebuilt layouts, and its figures of the two-corner files at one corner alone equal those above.

What remains
------------

Sign-off extracts afresh, and on the lane before the change its register at slow (``u_seq/any_sig[253]``) lay 10.9 ps after the mean of the flow's extraction, where the flow's own lay on it. The lane was timed again in the layout tool's timer at one corner with sign-off's own SPEF: its mean at slow was 2.5263 ns against 2.5928 ns with the flow's, and the port slacks differed from the flow's by up to 51 ps of setup at slow (``in_*`` inputs, the flow lower) and 11 ps of hold at fast (``ctl_*`` inputs, the flow higher). With sign-off's SPEF, the layout tool's timer and sign-off picked registers 0.4 ps apart at fast that gave the ``out_*`` outputs 11.2 ps of hold apart. The layout therefore matches sign-off's choice of register by rule, not by name, and its port slack can still differ from sign-off's by the extraction and by the branch of the register that each picks. No bound is set on that remainder. The flow's hold margins (0.1 ns after the tree and at global route, 0.2 ns at the array, 0.05 ns in the ECO stage) exceed the 11 ps seen.

Not run: the full ``make signoff``, the views' model check (``make views-model``) and the project's other checks on the rebuilt layouts. The sign-off runs named here ran only ``timing``.
