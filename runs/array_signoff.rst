Array: sign-off of the routed array
===================================

``signoff run signoff/t1d_array.toml --only timing,layout,logic`` on the array routed with the lane's routed views first failed five checks. Slack, clocks, grid and routing passed from the start.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - ``ahb_hresp`` constant, 34 AHB inputs unread
     - listed under ``[[allow]]`` with the interface's reasons
   * - crossings
     - 83 crossings unlisted; the core reset reaches the lanes' pins, which are no flops
     - listed by scheme; the reset's entry into the lanes has its own entry
   * - electrical
     - ``clk_ahb`` drove 26 leaf buffers (limit 8): its tree came out one level deep
     - a clock port with more than eight loads gets a level of buffers, seven loads each
   * - antenna
     - ``u_lane2/in_len[3]`` on Metal4 at a ratio of 434 to 947 (limit 200)
     - a diode beside each of the lane's input ports
   * - ir
     - 0.92% on VDD and 1.00% on VSS at the gather in the east column (share 0.6%)
     - column straps 4 um wide at a 25.2 um pitch, with TopMetal2 over them

The second run passed all 20 checks of these groups. Its first IR figure left the lanes' current out (5.1 mW in all), since the lane's own run was not in the folder that the check reads; with each lane's 46.7 mW from the lane's sign-off given as ``macro_mw`` the drop is 0.591% on VDD and 0.432% on VSS, both within the 0.6% share but VDD by little. The worst point is in the middle of ``u_lane3``, where the TopMetal2 straps over the lanes are farthest from the bars.

::

    figures: setup_slack_ns=1.2435 hold_slack_ns=0.084513 power_mw=191.93 (lanes at 46.7 mW each)
    PASS  ir   0.59083 % (at most 0.6), 7.09 mV at u_lane3 (1792.8, 302.82)

Not run: the function group and the decks (DRC and LVS) of the array, and flat timing across the two levels. The BIST status decode ahead of its synchronizer (``u_mbist.state`` to ``u_regs.u_status_sync.stage1``) is listed as ``other``, which the check takes on its reason alone.
