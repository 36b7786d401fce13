Lane: first placement and the strip height
==========================================

The first placement of the real lane kept the plan's strip height of 112 rows (430.9 um). At 53% utilization the 29,900 cells made the strip 3,202 um long, and the array around four such strips became 3,396 by 1,837 um, 1.85:1 against the 3:2 outline. The placed lane missed the clock by 0.92 ns at the slow corner:

::

    Startpoint: u_ctx/win_l[31]$_DFFE_PP0P_
    Endpoint: u_mq/chigh[15]$_DFFE_PP0P_
       ...  68 cells: the flop, 47 cells at the lane's top level (logic that
            synthesis grouped there between u_ctx and u_mq, and the repair's
            new cells), 20 in u_mq (both decisions, the exchange and the
            renormalizing shift of C)
      -0.917   slack (VIOLATED)

The path is logic, not wire (0.11 ns a cell on average, 7.7 ns of arrival), so it is an RTL matter rather than one for layout settings. In that RTL the second decision's step (``lane_mq_step``) took the first step's code register as its input, so the two MQ decisions ran in series inside the loop.

The strip height is now chosen by ``flow/floorplan.py`` so that four strips, their channels and the array's columns make a 3:2 die. It tries each row count and keeps the one whose array ratio is nearest 1.5.

.. list-table::
   :header-rows: 1

   * - run
     - rows
     - lane die (um)
     - array die (um)
     - lane WNS (ns)
     - lane TNS (ns)
   * - strip of the plan
     - 112
     - 3,202 x 431
     - 3,396 x 1,837 (1.85:1)
     - -0.917
     - -988.3
   * - strip for a 3:2 array
     - 128
     - 2,744 x 491
     - 3,119 x 2,079 (1.50:1)
     - -0.697
     - -729.6

With the RTL of ``fea7324`` the lane met the clock at placement (+0.34 ns at the slow corner) and after routing (see the table of runs).
