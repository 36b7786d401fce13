Both levels: scan, BIST and reset on the final netlists
=======================================================

The checks of ``checks/sims.mk`` ran in ``make signoff`` in a fresh clone of the release commit ``c55af2e`` (record "Both levels: release 1.0"), on the netlists that the ECO stage writes, ``build/t1d_lane/6_final.v`` under each of the four lane instances and ``build/t1d_array/6_final.v`` around them. Cells are the kit's Verilog models and the SRAMs the kit's models, in the four-state simulator, without timing. The selftests ran afterwards on the same build.

Scan shift
----------

``scan-flush`` shifts every chain of the array at once at 25 MHz, with ``test_mode`` and ``scan_en`` at 1. Each chain gets a stream of 0011 with a phase of its own, turned to its complement at an edge of its own, and each output is compared with the input of the chain's length in edges before, until every chain has been compared over twice its length. The chain lengths come from the stitching of each level (``scan_chains.txt``).

::

    chain  0  clk_core   1235 flops  u_lane0 chain 0
    chain  3  clk_core   1236 flops  u_lane0 chain 3
    chain 15  clk_core   1236 flops  u_lane3 chain 3
    chain 16  clk_core    126 flops  top
    chain 19  clk_core    127 flops  top
    chain 20  clk_ahb     125 flops  top

    chain  0   1235 flops   2536 bits checked  PASS
    chain 15   1236 flops   2535 bits checked  PASS
    chain 20    125 flops   3646 bits checked  PASS
    SCAN FLUSH PASS: 21 chains, 3770 shift edges

Chains 0 to 15 run through the lanes, four a lane, of 1,235 or 1,236 flops. Chains 16 to 19 hold the array's ``clk_core`` registers (126 or 127), and chain 20 its ``clk_ahb`` registers (125). All 21 passed. In ``scan-flush-selftest``, a lane netlist with two scan inputs of chain 1 exchanged failed chains 1, 5, 9 and 13 alone, and a chain list with lane chain 2 one flop short failed chains 2, 6, 10 and 14 alone (``SCAN FLUSH FAIL: 4 of 21 chains``).

Memory BIST
-----------

``bist-netlist`` starts BIST through the AHB port and reads ``BIST_RESULT`` and ``ERR``:

::

    BIST_RESULT 00000000, expected 00000000
    march began 16 core cycles after the request, interrupt 2583.7 core cycles after that, bound 2701.4
    BIST_DONE read 2603 core cycles after the request
    BIST NETLIST PASS

All sixteen memories passed, and ``BIST_DONE`` was set within the 2,700 core cycles that the interface allows. In ``bist-netlist-selftest`` the kit's model of the 256x48 SRAM is copied with bit 5 of its read data stuck at 0 in one instance, lane 2's ``u_mag``. The run then failed on that memory alone:

::

    bist_netlist_tb.dut.u_lane2.u_mag/u_sram.stuck_pick: data bit 5 stuck at 0
    BIST_RESULT 00000800, expected 00000000
    BIST NETLIST FAIL: 1 errors

Bit 11 is memory 3 (``u_mag``) of lane 2. The sign-off testbench's own memory model plants a fault in each of the sixteen memories in turn, on the RTL and in sign-off's gate simulation of both netlists (record "Testbench: mutants and coverage").

Four-state reset
----------------

``xcheck`` starts every register and memory at x and resets both domains. From each domain's second rising edge under reset, it checks at every falling edge that no handshake output of that domain (``cs_tready``, ``coef_valid``, ``coef_last``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``) is unknown and that each holds its reset value while its reset is asserted. It then sends the ``sparse`` case and checks that every block leaves the coefficient port. It ran on the RTL and on the final netlists:

::

    14 packets sent, 13 blocks out, 5049 core cycles
    XCHECK PASS

In ``xcheck-selftest`` a copy of the gather without the reset of ``skid_valid`` left ``coef_valid`` unknown after reset (``FAIL at 96.304 ns: coef_valid is unknown``).
