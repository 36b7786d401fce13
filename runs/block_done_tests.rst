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

From ``162e78d`` the target runs all four tests, ``+test=block_done,block_done_pairs,block_done_resets,block_done_irq``. On the final lane and array netlists of release 1.3, in ``make signoff`` of the record run of ``6d1c009`` (record "Both levels: release 1.3"), the four passed (153 blocks checked, 0 errors, 16,280 cycles). Run by hand on the final netlists of the first round's record build (``e22abc7``), whose patch differed, they passed too, in 10 s of wall time. ``make block-done-netlist-selftest`` on release 1.2's array netlist of that build (``build/t1d_array/base/base.v``) failed them, as it must, with 58 errors, the first three:

::

    ERROR [1] cycle 20: ID, metal revision 0x01: read 000 gave 54314400, expected 54314401 (mask ffffffff)
    ERROR [2] cycle 29: IRQ_EN written with ones: read 010 gave 0000000f, expected 0000001f (mask ffffffff)
    ERROR [3] cycle 70: ERR read back to back over the first count: read 00c gave 00000000, expected 00000010 (mask ffffffff)

Blocks counted within a clk_ahb cycle
-------------------------------------

The interface says that blocks counted less than one ``clk_ahb`` cycle apart would be seen as one, and that a block's decode time rules this out. It does not across lanes. Finished blocks of two lanes leave the gather back to back, so two one-beat blocks are counted on consecutive ``clk_core`` edges, 7.4 ns apart. When no ``clk_ahb`` edge falls between the two counts, the count's lowest bit returns to its old value before the AHB side samples it, and ``BLOCK_DONE`` is not set at all. The test ``block_done_pairs`` holds ``coef_ready`` low until such a pair waits in lanes 0 and 1, clears the bit and releases the port, twelve times:

::

    ERROR [1] cycle 331: pair 2: two blocks counted 7.407 ns apart left BLOCK_DONE 0
    ERROR [2] cycle 439: pair 3: two blocks counted 7.407 ns apart left BLOCK_DONE 0
    ERROR [3] cycle 1106: pair 9: two blocks counted 7.407 ns apart left BLOCK_DONE 0
    [block_done_pairs] cycle 1338: 3 of 12 pairs set nothing

The RTL and the synthesized netlist of the lowest-bit detector gave the same three misses, near the 26% that the two periods predict. The test was kept in the testbench as a listed miss, out of the sign-off runs, while the fix was open. The RTL of ``0e409c0`` sets the bit on a change of either of the count's two lowest bits, and on it the test passes, so it now runs in sign-off (next section).

Review cases on the two-bit detector
------------------------------------

The RTL of ``0e409c0`` sets ``BLOCK_DONE`` on a change of either of the count's two lowest bits. On it ``block_done_pairs`` passes all twelve pairs, so it now runs in sign-off, and three more tests join it. The twelfth run is now ``+test=regs,block_done,block_done_pairs,block_done_resets,block_done_irq``. The scoreboard also changed for every run: a count must show in any ``ERR`` read whose address phase is on or after the fifth rising edge of ``clk_ahb`` after the ``clk_core`` edge that took its last beat, where it used to allow 54.8 ns. Once a read shows the bit, every later ``BLOCK_COUNT`` read must return at least the count that set it, taken as one above the counts older than 54.8 ns before the last clear. This check waits for the next clear after a core reset.

The testbench places a ``clk_core`` edge at a chosen phase of ``clk_ahb`` by waiting on falling edges of ``clk_core``. The two clocks drift by 2.593 ns a core cycle, so every 0.4 ns window is reached within 27 cycles.

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``block_done_pairs``
     - two one-beat blocks (W = 1, H = 4, no passes) wait in lanes 0 and 1 with ``coef_ready`` low, and the last beats are taken on consecutive edges at twelve phases, three of them with no ``clk_ahb`` edge between the two. ``ERR`` must show the bit and ``BLOCK_COUNT`` must have advanced by 2
   * - ``block_done_resets``
     - with ``IRQ_EN`` at 0x10 and ``ERR`` cleared, ``ERR`` is read on every ``clk_ahb`` edge and ``ahb_irq`` watched through core resets of 1 ns ending 0.2 ns before a ``clk_core`` edge, of one cycle and of 50 cycles, with the count at 1, 2, 3 and 4 and the edge at 0.5, 4 and 7.5 ns after ``clk_ahb`` (36 resets), until 20 ``clk_ahb`` edges after the release. Then AHB resets of 1 and 10 cycles, at two phases, with the count at 4, 5 and 6, each followed by 20 reads of ``ERR`` from the first edge with ``ahb_hreadyout`` high, every read 0. A block after each group must still set the bit
   * - ``block_done_irq``
     - sixteen blocks counted at phases 0.625 ns apart, with ``ERR`` and ``BLOCK_COUNT`` read in turn on every edge and ``IRQ_EN`` at 0x10, 0x1F, 0x0F, 0 and 0x11. ``ERR`` must read 1 on and after the fifth edge, and never before the count. ``BLOCK_COUNT`` after the first 1 must show the block. ``ahb_irq`` after each ``ERR`` read must equal the read AND ``IRQ_EN``. Then, with ``ERR`` at 0x11, fifteen back-to-back writes and reads of ``IRQ_EN`` and ``ERR`` (0xFFFFFFFF among them, read back as 0x1F), with ``ahb_irq`` compared on every edge with the registers as the writes leave them

In the latency test the bit first reads 1 on the fourth ``clk_ahb`` edge when the count falls less than about 2.6 ns after a ``clk_ahb`` edge, and on the fifth otherwise, which is the interface's bound exactly. Seven of the sixteen blocks had an ``ERR`` read on the fifth edge itself, and 47 ``BLOCK_COUNT`` reads were judged in the run.

Six copies of ``top_regs.sv`` were each broken in one place, in a scratch folder and never committed, and the five tests were run on each with a local build of the simulator.

.. list-table::
   :header-rows: 1

   * - broken copy
     - caught by
     - first error
   * - step from bit 0 alone
     - ``block_done_pairs``, 3 of 12 pairs
     - ``pair 3: two blocks counted 7.407 ns apart, the first 3.31 ns after a clk_ahb edge, left BLOCK_DONE 0``
   * - step without the core-reset mask
     - ``block_done_resets`` (40 errors, the first trial already) and ``block_done``
     - ``core reset of 1.0 ns with BLOCK_COUNT 1, from a clk_core edge 0.5 ns after clk_ahb: read 10 of ERR gave 00000010``
   * - step without the AHB settle mask
     - ``block_done_resets`` and ``block_done``
     - ``AHB reset of 1 cycles with BLOCK_COUNT 5, 2.0 ns after clk_ahb: read 3 of ERR gave 00000010``
   * - step two ``clk_ahb`` cycles late
     - ``block_done_irq`` (15 errors), ``block_done_resets`` and ``block_done``
     - ``BLOCK_DONE read 0 at 1541.3 ns, on or after the fifth clk_ahb edge since the count at 1492.5 ns``
   * - ``BLOCK_COUNT`` read three ``clk_ahb`` cycles late
     - ``block_done_irq`` alone, 20 errors from both order checks
     - ``BLOCK_COUNT read 0 after BLOCK_DONE read 1 at 791.3 ns, which a count of at least 1 set``
   * - ``ahb_irq`` from ``ERR`` and ``IRQ_EN`` as registered, a cycle late
     - ``block_done_irq`` (12 errors) and ``block_done_resets``
     - ``ahb_irq 0 after an ERR read of 00000010 with IRQ_EN 00000010``

``regs`` passed on every copy, and ``block_done`` passed on the first, the fifth and the last. The core-reset and AHB-reset copies give 40 errors, the testbench's message limit, so the later trials were not counted one by one.

``signoff run signoff/t1d_array.toml --only bench --out build/so_bench`` passed 16 of 16 items (``so_bench``, testbench ``68edf72``), with 15.8 s of simulation for the twelve runs against the bench's 40 s. That run took 0.75 s of it.

Left untested at that point were the step from 0xFFFFFFFF to 0, the ``core_alive_seen`` half of the mask and a synchronizer that resolves a cycle late. The next section covers all three.

Synchronizers that resolve late
-------------------------------

A two-stage synchronizer whose input changes at its sampling edge may take that edge or the next. The testbench now toggles both clocks from one process and can stretch one low phase of ``clk_ahb`` so that a rising edge falls at an exact time. An edge placed on the ``clk_core`` edge that changes a synchronizer's input takes the old value (late), and one placed a picosecond after it takes the new value (early). For the core side the ``clk_core`` edge is placed on the ``clk_ahb`` edge or a picosecond after it. Edges are counted from the change, one in the same time step included, because in silicon the input moves a clock-to-output delay after its edge. The test ``sync_bounds`` runs each pair below and requires both runs within the bound and the late run exactly one edge behind the early one, which shows that the late case was reached.

.. list-table::
   :header-rows: 1

   * - bound, counted from
     - synchronizers on the path
     - early
     - late
     - interface before
     - interface now
   * - ``ERR.BLOCK_DONE``, the edge that takes the last beat
     - ``u_count_sync``
     - 4
     - 5
     - fifth edge
     - fifth edge, unchanged
   * - ``BLOCK_COUNT``, the edge that changes the count
     - ``u_count_sync``
     - 3
     - 4
     - lag of up to three cycles
     - fourth edge
   * - ``ERR.HDR_ERR``, the edge that raises it (third after the header beat)
     - ``u_event_sync``
     - 4
     - 5
     - within 4 cycles
     - fifth edge
   * - ``STATUS.FEEDER_BUSY``, the header beat
     - ``u_status_sync``
     - 3
     - 4
     - lag of up to three cycles
     - fourth edge
   * - ``BLOCK_COUNT`` 0, the fall of ``rst_core_n``
     - ``u_count_sync``
     - 3
     - 4
     - third cycle
     - fourth edge
   * - ``BIST_BUSY`` 0, the edge that sets ``ERR.BIST_DONE``
     - ``u_request_sync`` (core)
     - 4
     - 5
     - up to 8 cycles
     - unchanged
   * - ``BIST_BUSY`` 0, as above
     - ``u_status_sync`` (``request_taken``)
     - 4
     - 5
     - up to 8 cycles
     - unchanged

``BLOCK_DONE`` keeps its bound because the count changes one ``clk_core`` cycle after the edge that takes the beat, and that is shorter than a ``clk_ahb`` cycle. An edge near the change is therefore the first after the take, and a late one is the second. The earlier note that a late synchronizer would move the first read to the sixth edge took every synchronizer as late, also where its sampling edge lies 2.6 ns or more from the change. Both ``BIST_BUSY`` paths read 0 from the fifth edge at the latest, well inside the interface's 8 cycles, and the two late cases cannot coincide, since ``request_taken`` then falls 22.2 ns after the edge, off the ``clk_ahb`` grid. The BIST runs start from a ``clk_ahb`` edge placed 3 ns after a ``clk_core`` edge, so that each run takes the same edges. A first run finds the edge that sets ``ERR.BIST_DONE``, and each later run moves that edge within the cycle before it.

The verilated RTL, the simulator's RTL and the simulator on the final array netlist all gave the figures of the table, with the late run one edge behind in every pair. The netlist's clock trees and the gather's clock gate did not race at the coincident edges there.

The ``core_alive_seen`` half of the mask is tested by ``block_done_alive``. A core reset of 1 ns falls 3 ns before a ``clk_core`` edge, so ``core_alive`` rises 17.8 ns after the fall. With a ``clk_ahb`` edge on the fall, that edge takes the old value, the next one alone samples ``core_alive`` low, and the count's step reaches ``count_seen`` as ``core_alive_sync`` rises, so only ``core_alive_seen`` masks it. A picosecond later the edge samples the pulse twice and ``core_alive_sync`` masks it too. The test runs both with the count at 1, 2 and 3, with ``IRQ_EN`` at 0x10, and requires ``ERR`` 0, no ``ahb_irq`` and the count's 0 one edge later in the late run. The fault ``tests/faults/alive_seen_mask.patch`` removes the half. On a scratch copy of the RTL it failed the test in every late run and in no early one:

::

    ERROR [1] cycle 145: core reset with BLOCK_COUNT 1, clk_ahb edge on its fall: ahb_irq rose with IRQ_EN[4] alone
    ERROR [2] cycle 148: core reset with BLOCK_COUNT 1, clk_ahb edge on its fall: ERR after: read 00c gave 00000010, expected 00000000 (mask ffffffff)

The same fault also fails ``block_done_resets``, whose 1 ns resets at the 0.5 ns phase fall up to 0.3 ns after a ``clk_ahb`` edge, where the low pulse is sampled once as well. That test, run on release 1.3's testbench with the fault, fails in the same way, so the survivor above came from the run of ``block_done`` alone and the term was caught from the time ``block_done_resets`` was added. ``block_done_alive`` places the edge instead of finding it by drift.

The wrap is tested by ``block_count_wrap``, which needs ``tb/block_count_preset.sv`` (RTL) or ``tb/block_count_preset_netlist.sv`` (netlist) beside the bench, since the sign-off bench may not reach inside the design. While a block waits at the gather, and its clock runs, the module writes 0xFFFFFFFE into the count and its Gray code, by force and release on the RTL and by forcing the flops' D pins across one ``clk_core`` edge on a netlist. The waiting block takes the count to 0xFFFFFFFF and the next to 0, which must set ``BLOCK_DONE`` and read 0, with ``ahb_irq`` following ``IRQ_EN[4]``. The test runs in ``make block-count-wrap`` on the RTL and in ``make block-done-netlist``, and ``make block-count-wrap-selftest`` fails it without the deposit. On release 1.2's array netlist it failed as it must:

::

    ERROR [1] cycle 196: ERR after the step from 0xFFFFFFFF to 0: read 00c gave 00000000, expected 00000010 (mask ffffffff)
    ERROR [2] cycle 197: irq after the step to 0 with IRQ_EN[4]: ahb_irq 0, expected 1

Results of the crossing tests
-----------------------------

``sync_bounds`` and ``block_done_alive`` join the twelfth run, now ``+test=regs,block_done,block_done_pairs,block_done_resets,block_done_irq,sync_bounds,block_done_alive``, and ``make block-done-netlist`` runs them with ``block_count_wrap`` after the four earlier tests.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/t1d_array.toml --only design,bench,coverage,mutants``
     - all pass. ``bench`` 16 of 16 items, 23.4 s of simulation for the twelve runs against 40 s. Coverage 99.6% of lines and 98.9% of branches. Mutants 26 of 30 over all modules (bar 26) and 19 of 20 in control (bar 14), the draw's survivors as before, none in ``top_regs``
   * - ``signoff run signoff/t1d_array.toml --only gatesim``
     - 24 of 24 items. Every pair of the table gave the same edges on the synthesized and the final netlist from all four starts
   * - ``make block-done-netlist``
     - pass on the final netlists, 18.7 s, every pair as in the table
   * - ``make block-done-netlist-selftest``
     - release 1.2's array netlist fails, with 40 errors shown
   * - ``make block-count-wrap block-count-wrap-selftest``
     - pass on the RTL, and the run without the deposit fails on it
   * - ``signoff run signoff/t1d_array.toml --only faults``
     - 1 of 1, ``alive_seen_mask`` caught by the twelfth run (its first error in ``block_done_resets``)

Not checked
-----------

The late case is modelled by an exact coincidence of edges alone. A resolution that takes longer than a cycle, and the failure rate of the synchronizers, are outside the simulation. The reset release counts rest on the recovery assumption that the interface now states, and no run releases a reset on a clock edge. ``SEG_ERR``, ``PKT_ERR`` and the BIST done toggle cross through the same ``u_event_sync`` as ``HDR_ERR``, and ``LANE_BUSY`` through the same ``u_status_sync`` as ``FEEDER_BUSY``, and they were not timed one by one. The lane enables cross into the core with no bound in the interface, and were not timed. The netlist's deposit names the count's flops, so a netlist that renames them fails to elaborate rather than failing the test. ``block_count_wrap`` is not in sign-off's runs, so sign-off's mutants and gate runs do not see it, and it runs on the RTL and the final netlist through the make targets alone.
