Release 1.3: tests of ERR.BLOCK_DONE
====================================

Release 1.3 adds ``ERR.BLOCK_DONE`` (bit 4), set each time ``BLOCK_COUNT`` advances, with ``IRQ_EN[4]`` as its enable into ``ahb_irq``, and sets the metal revision to 0x01. In the RTL the bit follows the lowest bit of the synchronized count through the event path of the other ``ERR`` bits, behind the same mask of core resets and of the AHB domain's first cycles. The tests below were written from the interface (Registers, Resets of one domain) and run on the RTL of ``65c01d9`` and on release 1.2's RTL (``8ef26cb``).

Testbench
---------

The reference model now gives each packet a ``block_done`` flag, 1 for every packet that is decoded and counted, and the case files carry it in bit 26 of each block entry, so that bits 22 to 26 line up with ``ERR`` bits 0 to 4. The testbench keeps the time of each block that leaves the coefficient port, of each write of 1 to ``ERR`` bit 4 and of each reset edge. Every read of ``ERR`` that compares bit 4 is judged against these. The bit must read 1 once a count has had 4 ``clk_ahb`` cycles and 2 ``clk_core`` cycles (54.8 ns) since the last clear to cross, must read 0 when no count came within that time of the last clear, and may read either in between. A count within 100 ns of a reset edge of either domain may be lost and is only allowed to show. With this the ``regs`` and ``reset_ahb`` runs, whose ``ERR`` reads compare every bit, expect ``BLOCK_DONE`` wherever blocks were counted.

The directed test ``block_done`` covers each rule of the interface:

.. list-table::
   :header-rows: 1

   * - rule
     - what the test does
   * - ``ID`` reads 0x54314401
     - exact read after reset
   * - bits above 4 read 0
     - ``IRQ_EN`` written with all ones reads 0x1F and with ones above bit 4 alone reads 0, and ``ERR`` is read whole after every step
   * - set when a block is counted
     - ``ERR`` read back to back over the first count, each read judged by the time since the count
   * - ``IRQ_EN[4]`` into ``ahb_irq``
     - ``ahb_irq`` with ``IRQ_EN`` at 0x10, 0x0F, 0x10, 0 and all ones above bit 3
   * - write 1 to clear
     - ones above bit 4 and in bits 3:0 keep the bit, a 1 in bit 4 clears it
   * - several blocks set it once
     - three blocks, one clear, then 0 for 20 cycles
   * - a clear in the cycle of the set leaves it set
     - a write of 0x10 to ``ERR`` in every cycle over a count, at three phases, with ``ahb_irq`` high on exactly one edge
   * - a dropped packet sets nothing
     - one packet with ``HDR_ERR`` and one with ``SEG_ERR`` give ``ERR`` 0x3 and no interrupt, and a ``PKT_ERR`` packet, which is counted, gives 0x14
   * - a core reset sets nothing
     - resets of 5 cycles with the count at 9 and at 2, and of 1 cycle with the count at 1, each at another phase of ``clk_ahb``, and a block after the first reset sets the bit
   * - a BIST run sets nothing
     - a run after an odd count gives ``ERR`` 0x8 alone
   * - an AHB reset sets nothing
     - resets with the count odd and even, ``IRQ_EN[4]`` written at once and ``ERR`` read ten times as the synchronizers settle, and a block afterwards sets the bit

In the last four rows ``IRQ_EN`` is 0x10 and ``ahb_irq`` is watched on every ``clk_ahb`` edge. Sign-off takes twelve bench runs at most and twelve are in use, so the bench now takes several tests in one run, named with commas between, each after a reset of both domains. ``block_done`` runs after ``regs`` as ``+test=regs,block_done`` and adds 0.1 s to the bench.

Results
-------

``signoff run signoff/t1d_array.toml --only bench`` passed on the new RTL (``so_bench``, 16 of 16 items, each run named by its folder under ``build/``), with the twelve runs taking 23.8 s together against the bench's 40 s. On release 1.2's RTL, in a worktree of ``8ef26cb`` with the new testbench and case files (``so_bench_rel12``), three runs failed:

::

    fail run/test=reset_core: ERROR [1] cycle 23: ID during core reset traffic: read 000 gave 54314400, expected 54314401
    fail run/test=reset_ahb: ERROR [1] cycle 1123: first read after AHB reset gave 54314400
    fail run/test=regs,block_done: 29 errors, among them
    ERROR [6] cycle 48704: ERR after one bad packet of each kind: read 00c gave 00000007, expected 00000017
    ERROR [12] cycle 48822: IRQ_EN written with ones: read 010 gave 0000000f, expected 0000001f
    ERROR [14] cycle 48869: ERR after the first block: read 00c gave 00000000, expected 00000010
    ERROR [23] cycle 49156: trial 0: a write of 1 to BLOCK_DONE in every cycle over a count left ahb_irq high on 0 edges, expected 1

Ten of the 29 errors come from ``regs`` and 19 from ``block_done``. The checks that nothing else sets the bit pass on release 1.2, which never sets it, and are shown to work by the mutants below.

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - bench items passed
     - errors in ``regs,block_done``
   * - release 1.2, ``8ef26cb``
     - ``so_bench_rel12``
     - 13 of 16
     - 29
   * - release 1.3, ``65c01d9``
     - ``so_bench``
     - 16 of 16
     - 0

Mutants
-------

``signoff run signoff/t1d_array.toml --only mutants`` on sign-off's own draw (``so_mut``, testbench ``796d57b``) caught 26 of 30 over all modules (1 other proved equivalent) and 19 of 20 in control logic (2 others proved equivalent), against bars of 26 and 14. The one mutant drawn in ``top_regs`` (``ahb_ready`` inverted in the address decode) was caught by ``reset_core``. None was drawn in the new logic. The five survivors lie in the lane's context and MQ logic, the SRAM wrapper, the lane's reset synchronizer and the reset of the lane enable's synchronizer.

Coverage of the same bench (``so_cov``, ``dd4466b``) is 99.6% of lines (1,774 of 1,781) and 98.9% of branches (728 of 736), with every line and branch of ``top_regs`` reached.

The draw does not reach the new logic, so eleven changes to it were made by hand in scratch copies of ``top_regs.sv`` and run against ``+test=block_done`` alone. The design and the draw were not changed.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - bit 4 never set
     - caught, 17 errors
   * - a clear wins over a set in the same cycle
     - caught, three clearing-write trials
   * - ``IRQ_EN[4]`` not stored
     - caught, 10 errors
   * - ``ahb_irq`` from bits 3:0 alone
     - caught, 8 errors
   * - ``ERR`` read as four bits
     - caught, 9 errors
   * - bit 4 from the lowest bit of the Gray count
     - caught, clearing-write trial 1
   * - bit 4 set only when the count turns odd
     - caught, clearing-write trial 1
   * - bit 4 without the core-reset mask
     - caught, core reset with the count at 9
   * - bit 4 without the AHB settle mask
     - caught, AHB reset with an odd count
   * - revision bit 0 tied low
     - caught, ``ID``
   * - bit 4 masked by ``core_alive_sync`` alone, without ``core_alive_seen``
     - survived

The survivor is the half of the mask that covers a count whose synchronizer resolves a cycle after that of ``core_alive``. In simulation both cross on the same edge, so no test can tell the two apart, and the term is left to review.

Netlist
-------

``make block-done-netlist`` runs ``+test=block_done`` on ``ARRAY_NETLIST`` around ``LANE_NETLIST`` with the kit's cell and SRAM models, as ``bist-netlist`` does, and is part of ``make sims``. The final array netlist of release 1.3 does not exist yet. On the synthesized netlist (``make synth-array``, ``build/t1d_array/synth/synth.v``) with release 1.2's final lane netlist, whose RTL is unchanged, it passed in 4.6 s. The synthesized netlist has scan ports but no chains, and the testbench holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0. With release 1.2's final array netlist (``6_final.v`` of the release build) in its place the target failed, as it must:

::

    ERROR [1] cycle 20: ID, metal revision 0x01: read 000 gave 54314400, expected 54314401 (mask ffffffff)
    ERROR [2] cycle 29: IRQ_EN written with ones: read 010 gave 0000000f, expected 0000001f (mask ffffffff)
    SUMMARY data mismatches 0, unexpected beats 0, outstanding blocks 0, errors 20, cycles 7515
    BENCH FAIL

Without a final netlist in the build the target stops on the missing file.

Blocks counted within a clk_ahb cycle
-------------------------------------

The interface says that blocks counted less than one ``clk_ahb`` cycle apart would be seen as one, and that a block's decode time rules this out. It does not across lanes. Finished blocks of two lanes leave the gather back to back, so two one-beat blocks are counted on consecutive ``clk_core`` edges, 7.4 ns apart. When no ``clk_ahb`` edge falls between the two counts, the count's lowest bit returns to its old value before the AHB side samples it, and ``BLOCK_DONE`` is not set at all. The test ``block_done_pairs`` holds ``coef_ready`` low until such a pair waits in lanes 0 and 1, clears the bit and releases the port, twelve times:

::

    ERROR [1] cycle 331: pair 2: two blocks counted 7.407 ns apart left BLOCK_DONE 0
    ERROR [2] cycle 439: pair 3: two blocks counted 7.407 ns apart left BLOCK_DONE 0
    ERROR [3] cycle 1106: pair 9: two blocks counted 7.407 ns apart left BLOCK_DONE 0
    [block_done_pairs] cycle 1338: 3 of 12 pairs set nothing

The RTL and the synthesized netlist give the same three misses, near the 26% that the two periods predict. The test stays in the testbench as a miss. It is not among the sign-off runs, because the bench has no thirteenth run and a failing run would also stop the mutant check. A fix belongs to the design or to the interface's text.

Not checked
-----------

Sign-off's gate simulation of the bench was not run, and neither were the bench and the netlist target on the final netlists of release 1.3, which are not built yet. The core-alive term above is untested. CI was not run in a fresh clone.
