Both levels: release 3.0
========================

Release 3.0 lays out both levels again from the RTL with ``make gds``. The lane's scan reads a column only for what each pass needs of it, the AHB port carries out a transfer that an AHB reset interrupts and holds ``ahb_hreadyout`` until its synchronizers are refilled, the BIST enable is timed as data in every mode, and ``ID`` reads 0x54314420.

Runs
----

Each run is a fresh clone on an empty build folder beside the locked limits, at eight threads:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``060ad68``, which wrote ``runs/signoff.csv``. It ended with exit 0 after 2,788 s.
- ``make signoff`` in a clone of ``966f1ec``, which differs from ``060ad68`` only by that file. It ended with exit 0 after 2,922 s.
- ``make signoff SIGNOFF_FLAGS=--release`` in another clone of ``966f1ec``, run alongside. It ended with exit 0 after 2,922 s.

Both levels end SIGNOFF PASS in all three runs, with the release bars too, ``signoff/pending`` is empty, and every own check passed in each. In the runs of ``966f1ec`` the record check passed on the figures of ``060ad68`` (23 of 23 and 19 of 19)::

    SIGNOFF PASS t1d_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS t1d_array: 32 passed; not applicable: frozen, rebuilt

In the record run, before ``runs/signoff.csv`` held these figures::

    SIGNOFF PASS t1d_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS t1d_array: 31 passed; not applicable: frozen, rebuilt, record

All three clones built the same final DEFs (lane ``e38c1e62…``, array ``44492770…``).

``make signoff-slow`` ran each level's ``_slow`` configuration with ``--only power,ir``, both groups passing. Every own check of ``make signoff`` passed: ``sims`` (scan flush through 21 chains and 3,911 shift edges, BIST done 2,603 core cycles after the request on the final netlist, four-state reset on the RTL and the routed netlist, ``BLOCK_DONE`` and the crossing bounds on the final netlist, the lane bench in four states), ``physical`` (flat timing, ``bist-enable-timing``, the supply checks and idle power at fast and slow, clock trunks and report, revision ties, spare cells), ``supply-peak`` at both corners, ``port-references``, ``views-check`` and both floorplan checks.

How the layout got there
------------------------

Four earlier builds of this release were stopped and mended, each on a sign-off or own check that failed:

- The lane's first mend kept a map of the columns whose significant samples awaited their first refinement, 256 flip-flops and about 24,000 um2 of cells. At 53% starting utilization the floorplan made the lane 3,120.0 by 555.7 um, over its outline limit of 1.685e6 um2; at 55% it fitted, but the floorplan check failed the placed lane's 62.1% against 55%, and the requirements ask for 53%. The map was dropped: the refinement pass now fetches only its own columns, and each column carries two row-map bits of its neighbours. The lane keeps its 143 rows and the width that brings its die to the outline limit (3,073.9 by 548.1 um, 1.68482e6 um2), which this RTL fills to 53.8% at the floorplan and 60.5% after placement.
- A first record run of the map's build failed in the lane's testbench, whose new assertion on the SRAMs' BIST enable reached inside the lane, which sign-off's ``design`` check refuses; the assertion was taken out, and the own check ``bist-enable-timing`` stands behind the two multicycle settings of the enable's data check.
- Sign-off's ``slack`` of the lane failed recovery in ``shift`` and ``capture`` by 0.022 ns, from ``rst_core_n`` through the test-mode bypass to ``u_ctx/kind_clean``, a path that the flow's constraints hold off with ``test_mode`` at 0. The repair after routing now runs its setup repair once more with ``test_mode`` at 1. The same flip-flops then missed recovery in ``func`` by 0.013 ns in the flow, 1.5 ns of buffers past their leaf of the reset tree, and the lane's view gave the array a minimum period of 7.42 ns. The five registers of the pass kind and subband in ``lane_ctx`` are reloaded on every edge, so they no longer take a reset.
- With the scan's last change the lane's clock skew was 0.214 ns over all flip-flops after routing, over its 0.2 ns: the tree builder, allowed 0.3 ns, had spent skew on the MQ decoder's paths at the lane's west end. The lane's tree is now built with a bound of 0.15 ns, and its skew is 0.182 ns.

The clock stage had also stopped on a division by zero in one build: its walk from a flip-flop back to the clock gate gave up after 32 cells, and the gated tree was 37 levels deep. The walk now goes to 256 cells.

Timing
------

Sign-off's figures of the record run, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - array
     - release 2.0
   * - setup at slow, worst of every mode
     - +0.140 (``func`` and ``bist``)
     - +0.691
     - +0.136 and +0.919
   * - hold at fast, worst of every mode
     - +0.108
     - +0.139
     - +0.109 and +0.171
   * - capture mode, setup at slow
     - +2.421
     - +4.286
     - +1.851 and +4.793
   * - clock skew (sign-off's ``clock_skew_ns``)
     - 0.164
     - 0.173
     - 0.158 and 0.161
   * - flat across both levels, setup at slow and hold at fast
     - +0.139 and +0.108
     -
     - +0.136 and +0.110

The lane's own check reads its skew at 0.182 ns over all 5,135 flip-flops (gated 0.182, free-running 0.023). ``make array-skew``, run by hand on the same layout, reads the array's ``clk_core`` flip-flops at 0.261 ns and its ``clk_ahb`` flip-flops at 0.025 ns. The BIST enable's paths, which no mode held constant, have at least +0.277 ns of setup at slow and +0.238 ns of hold at fast in flat timing, both into the SRAMs' ``*_BIST_EN`` pins.

Supply
------

.. list-table::
   :header-rows: 1

   * - figure
     - fast
     - slow
   * - lane power at the workload (mW)
     - 58.74 (the array counts 59.6)
     - 38.77 (the array counts 39.3)
   * - array power at the workload (mW)
     - 245.8
     - not read
   * - drop at the workload, worse rail
     - 0.436%
     - 0.441%
   * - EM at the workload, of the DC figure
     - 0.760
     - 0.613
   * - drop at 1.25 times peak, worse rail
     - 0.576%
     - 0.583%
   * - EM at 1.25 times peak, of the bound (a lane strap's south jumper)
     - 0.807
     - 0.651
   * - busiest tap at 1.25 times peak, of the bound
     - 0.516
     - 0.416
   * - idle power, of full load
     - 1.23%
     - 1.30%

The taps moved 8.64 um west with the wider lanes, and the sources of the array's sign-off configuration with them.

Tests
-----

The array bench's budget run gives 96.31% at worst and the lane bench's 96.27%, both on case ``isolated``; the report's block decodes in 8,268 cycles at the array, 90.3% of its budget, against 108.5% in release 2.0. The sustained workload runs at 431.5 Mbit/s. Mutants: lane 26 of 30 and 16 of 20, array 26 of 30 and 19 of 20. Coverage: lane 99.8% of lines and 99.3% of branches, array 99.6% and 98.9%.

Final layouts
-------------

The final DEFs of the release are the start of the next change in metal alone, which the metal stage checks against this table:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/t1d_lane/6_final.def``
     - ``e38c1e624a51a7997bc5c14b41427e317ed42bc0de4a5979a55d33e76fb49771``
   * - ``build/t1d_array/6_final.def``
     - ``4449277026207543a602d5ef35fd36599911bb7898dd23053cfd35aa18229c7a``

``make gds`` rebuilds them byte for byte from a checkout on an empty build folder, on eight threads (``THREADS`` in ``tools/tools.mk``), as the three runs above did. No change in metal alone was built on this base.

``.ci/run`` passed in fresh clones with an empty ``HOME``: on ``060ad68`` in 969 s and on ``4d1db0e``, whose later commits change documents alone, in 1,059 s, each run beside release runs.

Not checked
-----------

The stricter antenna deck was not run. The metal stage was not run on this base, and ``eco/revision_11`` and ``eco/release_1_3_revision_03`` apply to the RTL of release 2.0 and 1.3 alone.
