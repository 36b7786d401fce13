Both levels: the BIST enable timed as data
==========================================

``top_mbist`` registers ``bist_en`` from its state, so it rises on entering every BIST run and falls after the flush, at the core clock, and a ``BIST_CTRL`` write starts a run in functional use. In each lane it feeds the clock gate's enable register and ``in_ready`` through ``wake``, and the register ``sram_bist_en`` beside the SRAMs, which drives every SRAM's ``*_BIST_EN``.

Cause
-----

Release 2.0's array held ``u_lane*/bist_en`` at 0 in ``func`` and at 1 in ``bist`` by case analysis, and the lane held every SRAM ``*_BIST_EN`` pin the same way. No sign-off mode therefore timed a transition of these nets, at either level, in flat timing or in the metal stage's timing. The SRAMs' Liberty has no check on ``*_BIST_EN`` at any corner, so without the case analysis those pins would still have been timed by nothing.

Fix
---

The case analysis is gone from both levels, and ``bist`` now holds what ``func`` holds. ``constraints/t1d_lane_srams.sdc``, which every lane mode and the lane's layout read, gives each SRAM ``*_BIST_EN`` a data check against the clock of its port, with the largest setup (0.974 ns, ``MEN`` at slow) and hold (1.380 ns, ``ADDR`` at slow) that the three corners' views give the pins it selects. A data check is timed against the launching edge, so two multicycle settings through the same pins put setup on the next edge and hold on the launching one. Flat timing reads the same file after the array's constraints. The lane's ``bist_en`` already had the budget of the lane's other inputs (``bist_*``, 4.4 ns outside), and the lane's timing views carry its setup and hold arcs.

With these constraints the lane's placement moved a little and its gated tree came out 35 to 37 levels deep, where release 2.0's files built here at six threads gave 29. The clock stage's walk from a flip-flop back to the clock gate stopped at 32 cells and the stage failed, so the walk now goes 64 deep.

Own check ``bist-enable-timing`` reads the sign-off runs' netlists and extraction, in ``func`` and ``bist`` at slow and fast, at the lane, at the array and flat, and fails on a missing, unconstrained or negative path, or on a count of lanes, SRAM pins or clock gates other than 4, 5 and 1. ``make bist-enable-timing-selftest`` gives it release 2.0's functional mode, and it fails with 26 misses. Release 2.0's own constraint files, from ``9129fb1``, fail it the same way:

::

    MISS t1d_lane func slow: u_cw0/u_sram/A_BIST_EN has 0 registers ahead of it, not one
    MISS t1d_array func slow: u_lane0/bist_en is driven by no register, not by the sequencer's register alone (u_mbist/bist_en*)
    MISS flat func slow: no path from u_mbist/bist_en$_DFF_PP0_ into u_lane0
    bist-enable: FAIL (26 misses)

Results
-------

Both levels were built from the RTL of release 2.0 with ``make THREADS=6 gds-lane abstract-lane`` and ``make THREADS=6 eco-array gds-array``. Sign-off ran ``--only slack`` on each level (``build/signoff_lane_slack``, ``build/signoff_array_slack``), and ``--only sdc,constrained,exceptions``, and every check passed. ``flat-timing``, ``bist-enable-timing``, ``port-references`` and ``lane-skew`` passed on these runs.

Worst slack over all modes, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - now
   * - lane setup and hold (sign-off ``slack``)
     - +0.136, +0.109
     - +0.133, +0.115
   * - array setup and hold (sign-off ``slack``)
     - +0.919, +0.171
     - +0.931, +0.029
   * - flat setup at slow and hold at fast (``flat-timing``)
     - +0.136, +0.110
     - +0.132, +0.029
   * - lane clock skew over all flip-flops at slow (``lane-skew``)
     - 0.135
     - 0.137

Worst slack of the BIST enable's paths, the same in ``func`` and ``bist``, in ns (setup, hold):

.. list-table::
   :header-rows: 1

   * - path
     - level
     - slow
     - fast
   * - sequencer's register to each lane's ``bist_en``
     - array
     - +3.196, +1.634
     - +5.816, +0.453
   * - sequencer's register to the lanes' registers
     - flat
     - +3.195, +1.718
     - +5.816, +0.466
   * - ``bist_en`` to the lane's registers
     - lane
     - +0.834, +0.325
     - +2.024, +0.155
   * - ``sram_bist_en`` to each SRAM ``*_BIST_EN``
     - lane and flat
     - +0.320, +2.682
     - +3.891, +0.248
   * - enable register to the clock gate's ``GATE``
     - lane and flat
     - +3.472, +3.182
     - +5.613, +1.325

The tightest new path is setup into ``u_mag``'s ``A_BIST_EN`` at slow, the SRAM farthest from ``u_bist``, which the SRAMs' clock lead (1.7 ns or more at the clock stage) shortens.

The metal stage's timing script read the new array's final database by hand, with the sequencer's ``bist_en`` output as its one pin, and timed it in every mode: into ``u_lane*/bist_en`` in ``func`` and ``bist``, setup +3.102 and hold +1.755 ns at slow, setup +5.786 and hold +0.489 ns at fast.

Not run or not shown
--------------------

- ``make metal-array`` runs at eight threads alone, so no change in metal was built on this layout.
- The SRAM checks' figures come from the views' other pins, not from the SRAM's maker.
- The array's worst hold fell to +0.029 ns at fast, on ``u_mbist/fail[9]`` into the scan input of ``spare_03_sdfrbpq_6``, a path between the free-running and the gated tree, where the flow's extraction reads +0.183 ns. No path of the BIST enable is near it.
- The lane's gated tree is deeper than release 2.0's. The tree builder reports a latency of 2.10 to 2.14 ns, against 1.85 to 1.89 ns for release 2.0's files built here, and ``lane-skew`` gives a mean arrival of 2.97 ns at slow. The integration notes' figure for the lane's tree was not measured again.
- The whole sign-off, the supply checks and ``views-check`` were not run on this layout.
