Lane: early clock of the SRAMs
==============================

The SRAMs' clock pins are taken off the tree while it is built and hung on a branch of their own at its root, behind the lane's clock gate. On the first run that branch led the flops by only 0.53 to 0.65 ns at the slow corner, because the tree's four levels below the gate took about 1.1 ns and the branch's own buffer and long wire took 0.5 ns. Address hold needs a lead of 0.8 ns.

The clock stage now measures the lead and, while it is under 0.9 ns, puts a delay cell (``sg13g2_dlygate4sd1_1``) between the gate and the flops' tree. A first version measured before the tree counted as built, read the flops' mean arrival as 0 and added three cells too many (lead 1.38 ns, setup -0.15 ns); the measurement now runs with the tree counted as built.

.. list-table::
   :header-rows: 1

   * - run
     - delay cells
     - least lead (ns)
     - mean flop arrival (ns)
     - setup WNS after the tree (ns)
   * - branch alone
     - 0
     - 0.53
     - 1.85
     - +0.17
   * - lead read wrongly
     - 4
     - 1.38
     - 2.67
     - -0.15
   * - lead measured
     - 3
     - 0.93
     - 2.07
     - +0.08

After routing, the least lead was 1.16 ns with the flops' mean arrival at 2.35 ns.
