Lane: early clock of the SRAMs
==============================

The SRAMs' clock pins are taken off the tree while it is built and hung afterwards on the root net at the lane's clock gate, each SRAM with a buffer of its own. On the first run that branch led the flops by only 0.53 to 0.65 ns at the slow corner, because the tree's levels below the gate took about 1.1 ns and the branch's buffer and long wire about 0.5 ns. Address hold needs a lead of 0.8 ns, and ``u_mag``'s data and mask hold more.

Delay cells (``sg13g2_dlygate4sd1_1``) now sit between the gate and the flops' tree. The first sign-off run of the routed lane then showed two faults of that version: the one buffer of the branch drove all ten SRAM clock pins (fanout limit 8), and the seven flops ahead of the gate (``ctl_*``, the reset synchronizer) stayed early, so port registers such as ``ctl_free`` clocked 0.57 ns before the mean against a bound of 0.5 ns:

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst sram_clock18951/X 10 (at most 8)
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.57497 ns (at most 0.5),
         ctl_free$_DFF_PP0_/CLK at 1.758, mean 2.333; 6 of 298 port registers over

Each SRAM now has its own branch buffer, and the flops ahead of the gate get the same chain of delay cells as those behind it. Building the chain before the tree, or evening the tree out after the chain, let the tree builder take the lead back (0.65 to 0.68 ns), and a copy of the clock gate clocked from the port was later than the flops (lead -0.11 ns); these were dropped. The clock stage fails when the lead is under 0.8 ns.

.. list-table::
   :header-rows: 1

   * - run
     - delay cells
     - least lead (ns)
     - mean flop arrival (ns)
     - setup WNS after routing (ns)
   * - branch alone
     - 0
     - 0.53
     - 1.85
     - 
   * - chain behind the gate only, one branch buffer
     - 3
     - 0.93
     - 2.07
     - +0.177
   * - chain before the tree
     - 3
     - 0.68
     - 
     - 
   * - copy of the gate at the port
     - 1
     - -0.11
     - 
     - 
   * - chains behind and ahead of the gate, a buffer a SRAM
     - 3
     - 1.28
     - 3.28
     - +0.002
   * - the same with two cells
     - 2
     - 1.09
     - 3.06
     - +0.107

Two cells are kept. The deeper tree (3.1 ns of latency) costs the paths from ports, whose budgets count from the mean arrival, about 0.1 ns of slack.
