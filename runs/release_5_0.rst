Both levels: release 5.0
========================

Release 5.0 lays out both levels again from the RTL with ``make gds``. The lane's scan counts the last row of the column in decode until the significance pass has coded it, sends its addresses to the state memory in the cycle that picks the columns and reads a second column through port B, and the readout reads port B between write-backs (record "Release 5.0: tests of stripe boundaries and of the decode budget"). ``u_state``'s clock leads the flip-flops by 1.0 ns, the lane's tree is built of inverters of size 8 and 16 with leaf clusters of at most 40 um behind inverters of size 4, and ``ID`` reads 0x54314440.

Runs
----

Each run is a fresh clone on an empty build folder beside the locked limits, at eight threads:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``c40667f``, which wrote ``runs/signoff.csv``. It ended with exit 2 after 2,886 s, on the array's verdict.
- ``make signoff`` in a clone of ``21d690f``, which holds that file, the array's row in ``signoff/pending`` and this release's documents and records; its RTL, constraints and layout scripts are ``c40667f``'s. It ended with exit 0 after 2,832 s.

``make signoff SIGNOFF_FLAGS=--release`` was not run: with the row in ``signoff/pending`` its bars cannot pass.

In the record run the lane ends SIGNOFF PASS and the array SIGNOFF FAIL on its mutant check alone, with every own check passed::

    SIGNOFF PASS t1d_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL t1d_array (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, record

In the run of ``21d690f`` the record check passed on the figures of ``c40667f``, and the array's mutant row is open::

    SIGNOFF PASS t1d_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN t1d_array (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt

Both clones built the same final DEFs (lane ``6fde76af…``, array ``813ef40b…``).

``make signoff-slow`` ran each level's ``_slow`` configuration with ``--only power,ir``, both groups passing. Every own check of ``make signoff`` passed in both runs: ``sims`` (scan flush through 21 chains and 3,899 shift edges, BIST done 2,584 core cycles after the march began, 16 cycles after the request, on the final netlist, four-state reset on the RTL and the routed netlist, ``BLOCK_DONE`` and the crossing bounds on the final netlist, the lane bench in four states), ``physical`` (flat timing, ``bist-enable-timing``, the supply checks and idle power at fast and slow, clock trunks and report, revision ties, spare cells), ``supply-peak`` at both corners, ``port-references``, ``views-check`` and both floorplan checks. ``make lane-skew`` and ``make array-skew`` were run by hand on a working copy's layout, whose final DEFs are the record run's.

Mutants at the array
--------------------

The array's bench catches 25 of the 30 mutants drawn over all modules, against the bar of 26, and 18 of 20 in control logic. The five survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port test sees it
   * - 15
     - the top datapath gate's enable takes the synchronized core reset inverted
     - as in release 4.0: the feeder and gather reset asynchronously, and out of reset their clock only runs when it could stop
   * - 16
     - lane 3's ``u_cw0`` read register sets bit 16 while it holds
     - as in release 4.0: the byte fetch takes the register only in the cycle right after each read
   * - 19
     - lane 0's reset synchronizer's first stage is never reset
     - as in release 4.0: lane 0 leaves reset an edge early while every input that it has comes from top logic still in reset
   * - 21
     - bit 7 of ``mr_hot`` in lane 3 stuck at 0
     - refinement contexts are 14 to 16 only, so the bit is always 0 (release 4.0's mutant 1)
   * - 26
     - in lane 1's context stage, bit 0 of the wrapped queue position stuck at 0 where the queue fill looks one slot past the head
     - the head's position is at most 4, so one slot past it wraps only from 4 to 0, whose bit 0 is 0 already. The same stuck bit two to four slots past the head failed the lane bench's ``budget`` and ``random`` runs in a scratch copy of the RTL

The first four were release 4.0's survivors, whose draw caught 26 of 30. Mutant 26 is drawn from the new queue fill. Every survivor's proof gave no answer, also in a run of ``--only mutants`` with ``patience = 4`` (652 s, the same five survivors). A synthesis of the lane with mutant 26 written into ``lane_ctx`` was proved equal to the placed netlist's stages and left without an answer against the RTL by the equivalence checker after 549 s. The row ``t1d_array:mutants:all`` stands in ``signoff/pending``.

Timing
------

Sign-off's figures of the record run, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - array
     - release 4.0
   * - setup at slow, worst of every mode
     - +0.128 (``func`` and ``bist``)
     - +0.802
     - +0.140 and +0.280
   * - hold at fast, worst of every mode
     - +0.118
     - +0.146
     - +0.115 and +0.150
   * - capture mode, setup at slow
     - +1.580
     - +4.142
     - +1.924 and +4.623
   * - clock skew (sign-off's ``clock_skew_ns``)
     - 0.160
     - 0.290
     - 0.150 and 0.228
   * - flat across both levels, setup at slow and hold at fast
     - +0.128 and +0.118
     -
     - +0.140 and +0.114

The lane's own check reads its skew at 0.126 ns over all 5,117 flip-flops, with a mean arrival of 3.278 ns at slow. ``make array-skew`` reads the array's ``clk_core`` flip-flops at 0.251 ns and its ``clk_ahb`` flip-flops at 0.032 ns. The BIST enable's paths have at least +0.369 ns of setup at slow and +0.214 ns of hold at fast in flat timing. The path from the scan's logic to ``u_state``'s address pins has +0.20 ns at slow in the flow's extraction, and the memory's read path +1.36 ns.

Supply
------

.. list-table::
   :header-rows: 1

   * - figure
     - fast
     - slow
   * - lane power at the workload (mW)
     - 66.19 (the array counts 66.9)
     - 43.67 (the array counts 44.1)
   * - array power at the workload (mW)
     - 275.0
     - 181.3
   * - drop at the workload, worse rail
     - 0.472%
     - 0.474%
   * - EM at the workload, of the DC figure
     - 0.850
     - 0.685
   * - drop at 1.25 times peak, worse rail
     - 0.624%
     - 0.626%
   * - EM at 1.25 times peak, of the bound (the lane VSS strap at x 1,752.72 um)
     - 0.903
     - 0.728
   * - busiest tap at 1.25 times peak, of the bound
     - 0.578
     - 0.466
   * - idle power, of full load
     - 1.14%
     - 1.21%

The lane's 66.19 mW at fast compares with release 4.0's 58.96 mW: its clock tree draws 19.1 mW against 13.6, and its SRAMs 3.75 mW against 2.47.

Tests
-----

Both budget runs take cases ``searched`` and ``boundary`` besides the others. The array bench's budget run gives 97.58% at worst and the lane bench's 97.54%, both block ``abb5`` of ``searched``, and case ``boundary`` reaches 77.7%. The sustained workload runs at 448.6 Mbit/s. Mutants: lane 26 of 30 and 17 of 20, array 25 of 30 and 18 of 20. Coverage: lane 99.8% of lines and 99.3% of branches, array 99.6% and 99.0%. The timing model is within 13.6 ps of flat timing on every arc.

Final layouts
-------------

The final DEFs of the release are the start of the next change in metal alone, which the metal stage checks against this table:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/t1d_lane/6_final.def``
     - ``6fde76afc790c251853e28f308c11a1c539b7c79d1b418d6429b8227495a6940``
   * - ``build/t1d_array/6_final.def``
     - ``813ef40b63618377af8b8ced0db7471c2896742572d7cf64f3b2663f521333cb``
