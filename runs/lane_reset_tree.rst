Lane: reset tree and the reset's delay
======================================

The first full sign-off run of the routed lane failed recovery in scan shift by 4.2 to 4.8 ns at the slow corner, on 3,354 of 3,617 reset pins. In shift, ``test_mode`` takes ``rst_core_n`` straight to every flop, past the synchronizer, under the 7.407 ns bound:

::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_readout/out_data[70]$_DFFE_PP0P_
       3.435   clock latency of the reference register
       4.435   input external delay (1.0 ns)
       4.938   reset multiplexer
      11.300   after 40 buffers (load_slew*, rebuffer*), 6.4 ns
      -4.1822  slack (VIOLATED)

Two faults added up. The reset's delay counted from the registers' mean arrival, as the data ports' budgets do, so the 3.4 ns of the clock tree came on top of it, although the bound leaves clock latency out. And the reset net had become a chain of repair buffers running the length of the lane, 6.4 ns deep, because placement repair fixed its loads in the order of their slack.

The resets' delays now count from the clock's edge, and every reset that reaches 64 flops or more gets a balanced tree from the tree builder right after the scan chains are stitched, before timing-driven placement. The lane's reset tree is 7 levels deep for 3,615 pins.

.. list-table::
   :header-rows: 1

   * - run
     - reset delay counts from
     - reset tree
     - recovery in shift, slow (ns)
   * - first sign-off of the routed lane
     - mean arrival (1.0 ns)
     - chain of 40 repair buffers
     - -4.18
   * - resets from the clock edge, balanced tree
     - clock edge (1.0 ns)
     - 7 levels
     - see the table of runs
