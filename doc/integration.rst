Integration notes
=================

Lachute-T1D is delivered as one hard macro, ``t1d_array``, for the decoder chip, which places two of them. The macro sits between the tier-2 parser on its west side and the wavelet stage on its east side. Its ports and registers are specified in the interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - contents
   * - GDS
     - ``make gds``
     - the array with its four lanes merged in
   * - LEF
     - ``make views``
     - abstract of the array, pins on the west and east edges, supply pins on TopMetal2
   * - Liberty
     - ``make views``
     - one timing view for each corner, each written in a session of its own
   * - netlist
     - ``make views``
     - the final netlist of the top, with the lane as a cell, and the lane's own netlist
   * - SPEF
     - ``make views``
     - extracted parasitics of the top and of the lane, at the slow and fast corners
   * - SDC
     - ``constraints/``
     - the array's constraints for ``func``, ``shift`` and ``bist``

Clocks and resets
-----------------

``clk_core`` must be the 135 MHz core clock, five times the 27 MHz video reference, and ``clk_ahb`` the 100 MHz fabric clock. The two are asynchronous and may come from unrelated sources. The resets may be asserted at any time and released without regard to the clock, because each domain synchronizes its own release. The chip should release ``rst_core_n`` and ``rst_ahb_n`` together at power-up. Either may later be pulsed alone, with the results that the interface describes.

Placement in the chip
---------------------

The codestream and AHB pins are on the west edge and the coefficient pins on the east edge. The parser's registers should sit within the 3.0 ns that the codestream budget leaves outside, and the wavelet stage's within 3.7 ns. The supply is taken on TopMetal2 at six taps a rail, three on the north edge and three on the south edge. The chip's grid must reach each tap.

Test
----

The macro has 21 scan chains, all at 25 MHz in shift mode. Chains 0 to 19 are clocked by ``clk_core`` and chain 20 by ``clk_ahb``. ``test_mode`` bypasses the reset synchronizers and opens every clock gate, so it must be 1 during scan shift and capture, and 0 in functional and BIST modes. Memory BIST is started over the AHB port and runs at the core clock.
