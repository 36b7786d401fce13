Both levels: release 4.0
========================

Release 4.0 lays out both levels again from the RTL with ``make gds``. The lane's significance pass and the cleanup pass's pairing take the rows of the stripes above and below next to the stripe from the row maps, not the whole stripes (record "Release 4.0: tests of blocks with samples in some stripes only"), and ``ID`` reads 0x54314430.

Runs
----

Each run is a fresh clone on an empty build folder beside the locked limits, at eight threads:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``e586729``, which wrote ``runs/signoff.csv``. It ended with exit 0 after 2,089 s.
- ``make signoff`` in a clone of ``9ed54e9``, which holds that file and this release's documents and records; its RTL, constraints and layout scripts are ``e586729``'s, and its Makefile adds the lanes' views to the inputs of the array's stages. It ended with exit 0 after 2,667 s.
- ``make signoff SIGNOFF_FLAGS=--release`` in another clone of ``9ed54e9``, run alongside. It ended with exit 0 after 2,679 s.

Both levels end SIGNOFF PASS in all three runs, with the release bars too, ``signoff/pending`` is empty, and every own check passed in each. In the runs of ``9ed54e9`` the record check passed on the figures of ``e586729`` (23 of 23 and 19 of 19)::

    SIGNOFF PASS t1d_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS t1d_array: 32 passed; not applicable: frozen, rebuilt

In the record run, before ``runs/signoff.csv`` held these figures::

    SIGNOFF PASS t1d_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS t1d_array: 31 passed; not applicable: frozen, rebuilt, record

All three clones built the same final DEFs (lane ``9c2377ae…``, array ``94314435…``).

``make signoff-slow`` ran each level's ``_slow`` configuration with ``--only power,ir``, both groups passing. Every own check of ``make signoff`` passed in each run: ``sims`` (scan flush through 21 chains and 3,917 shift edges, BIST done 2,603 core cycles after the request on the final netlist, four-state reset on the RTL and the routed netlist, ``BLOCK_DONE`` and the crossing bounds on the final netlist, the lane bench in four states), ``physical`` (flat timing, ``bist-enable-timing``, the supply checks and idle power at fast and slow, clock trunks and report, revision ties, spare cells), ``supply-peak`` at both corners, ``port-references``, ``views-check`` and both floorplan checks. ``make lane-skew`` and ``make array-skew`` were run by hand on the record run's layout.

How the layout got there
------------------------

Two builds of this RTL were stopped and mended, each on a check that failed, and a third difference was found between a working copy and a fresh clone:

- In the first build the lane's repair after routing ended at -0.086 ns in the flow's timing, on the decode loop from ``u_ctx`` into ``u_mq/index``. Sign-off's ``slack`` of the lane passed at +0.011 ns, but the lane's timing view, written from the flow's extraction, asked a minimum period of 7.492 ns, and the array's ``slack`` failed ``min_period`` at ``u_lane0/clk_core`` by 0.085 ns. The decode loop had read 0.36 to 0.40 ns slower on its extracted routed wires than on the global routes' estimate, in release 3.0's build and in this one, and the repair after routing, at margins of 0.05 to 0.2 ns, won back at most 0.12 ns of it. The lane's repair on global routes now aims 0.4 ns ahead (``a0f6187``); the routed lane then starts the repair after routing at -0.019 ns and ends it at +0.051 ns, and sign-off's lane slack is +0.140 ns.
- In that build the own check ``clock-trunks`` failed on one lane trunk, ``clknet_24_4_0__03235_``, whose pin escape the router drew 4.34 um north on Metal2 at minimum width. Routed again alone, it took the same path. The repair after routing now runs the check on the routed DEF, blocks each stray taper's stretch beyond the check's reach on its layer, routes those trunks again and takes the blockages out (``7c43770``); the trunk leaves its pin by Via2 after 0.4 um of taper, and the check passes at both levels.
- A working copy's array differed from the record run's from placement on: its placement had been made with the lane's timing views of the first build, and the stage did not run again when the views changed, since they were not among its inputs. The array's stages from placement to the repair after routing now take the lanes' views as inputs (``ad0e6e0``), and the working copy then built the record run's final DEF.

Timing
------

Sign-off's figures of the record run, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - array
     - release 3.0
   * - setup at slow, worst of every mode
     - +0.140 (``func`` and ``bist``)
     - +0.280 (``coef_ready`` into ``u_gather``)
     - +0.140 and +0.691
   * - hold at fast, worst of every mode
     - +0.115
     - +0.150
     - +0.108 and +0.139
   * - capture mode, setup at slow
     - +1.924
     - +4.623
     - +2.421 and +4.286
   * - clock skew (sign-off's ``clock_skew_ns``)
     - 0.150
     - 0.228
     - 0.164 and 0.173
   * - flat across both levels, setup at slow and hold at fast
     - +0.140 and +0.114
     -
     - +0.139 and +0.108

The array's ``min_period`` at each lane's clock pin has +0.046 ns in hand. The lane's own check reads its skew at 0.160 ns over all 5,140 flip-flops (gated 0.160, free-running 0.028), with a mean arrival of 3.040 ns at slow. ``make array-skew`` reads the array's ``clk_core`` flip-flops at 0.161 ns and its ``clk_ahb`` flip-flops at 0.033 ns. The BIST enable's paths have at least +0.580 ns of setup at slow and +0.182 ns of hold at fast in flat timing.

Supply
------

.. list-table::
   :header-rows: 1

   * - figure
     - fast
     - slow
   * - lane power at the workload (mW)
     - 58.96 (the array counts 59.6)
     - 38.96 (the array counts 39.3)
   * - array power at the workload (mW)
     - 245.6
     - 162.0
   * - drop at the workload, worse rail
     - 0.461%
     - 0.469%
   * - EM at the workload, of the DC figure
     - 0.760
     - 0.612
   * - drop at 1.25 times peak, worse rail
     - 0.608%
     - 0.620%
   * - EM at 1.25 times peak, of the bound (the lane VSS strap at x 1,752.72 um)
     - 0.807
     - 0.650
   * - busiest tap at 1.25 times peak, of the bound
     - 0.516
     - 0.416
   * - idle power, of full load
     - 1.17%
     - 1.25%

Tests
-----

The array bench's budget run gives 96.31% at worst and the lane bench's 96.27%, both on case ``isolated``; case ``stripes`` reaches 91.3%, and its first block decodes in 4,587 cycles at the array, 76.0% of its budget, against 113.8% in release 3.0. The four blocks of case ``searched`` take 100.4% to 104.1% of their budgets in ``make budget-searched``, which no sign-off run takes. The sustained workload runs at 442.4 Mbit/s. Mutants: lane 26 of 30 and 17 of 20, array 26 of 30 and 19 of 20. Coverage: lane 99.8% of lines and 99.3% of branches, array 99.6% and 98.9%. The timing model is within 4.9 ps of flat timing on every arc.

Final layouts
-------------

The final DEFs of the release are the start of the next change in metal alone, which the metal stage checks against this table:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/t1d_lane/6_final.def``
     - ``9c2377ae2c2d3d0f1cb26394adcd9d050304726f48ed593bd941d24a42d2bb72``
   * - ``build/t1d_array/6_final.def``
     - ``94314435aecc44a9f6e6d40dbfe7ace3a9c7ff54fafaeb625248e4bb6d70ece7``
