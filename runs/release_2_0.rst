Both levels: release 2.0
========================

Release 2.0 rebuilds every layer of both levels from the RTL with ``make gds``: release 1.3's function, the revision 0x10 in ``ID``, the lane's clock tree balanced over all its flip-flops, the spare flip-flops in the scan chains and a group of ``clk_ahb`` spares near the AHB registers, the array's column straps from the columns' outer edges, and power, drop and EM judged at the fast and slow corners.

Runs
----

Each run is a fresh clone on an empty build folder beside the locked limits, at eight threads:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``a1866d1``, which wrote ``runs/signoff.csv``. It ended with exit 0 after 2,432 s.
- ``make signoff`` in a clone of ``ebea56e``, which differs from ``a1866d1`` only by documents and that file. It ended with exit 0 after 2,802 s.
- ``make signoff SIGNOFF_FLAGS=--release`` in another clone of ``ebea56e``, run alongside. It ended with exit 0 after 2,829 s.

Both levels end SIGNOFF PASS in all three runs, with the release bars too, ``signoff/pending`` is empty, and every own check passed in each. In the runs of ``ebea56e`` the record check passed on the figures of ``a1866d1``::

    SIGNOFF PASS t1d_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS t1d_array: 32 passed; not applicable: frozen, rebuilt

All three clones built the same final DEFs (lane ``8879d70b…``, array ``7c03b579…``), so each of the two later runs is a fresh clone's ``make gds`` rebuilding the record run's layouts byte for byte.

In the record run, before ``runs/signoff.csv`` held these figures::

    SIGNOFF PASS t1d_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS t1d_array: 31 passed; not applicable: frozen, rebuilt, record

``make signoff-slow`` ran each level's ``_slow`` configuration with ``--only power,ir``, which ends SIGNOFF PARTIAL by design, both groups passing. Every own check of ``make signoff`` passed in it: ``sims`` (scan flush through 21 chains and 3,881 shift edges, BIST, four-state reset, ``BLOCK_DONE`` and the crossing bounds on the final netlist, the lane bench in four states), ``physical`` (flat timing, the supply checks and idle power at fast and slow, clock trunks and report, revision ties, spare cells), ``supply-peak`` at both corners, ``port-references``, ``views-check`` and both floorplan checks. A first record run, of ``9f2eed6``, ended with the array's ``slack`` failing on the lanes' minimum period (7.430 ns against 7.407 ns, from the lane's view) and every other check passing; the lane's tree then took at most 150 um between its cells (record "Lane: clock skew", section "Release 2.0: with the spares in the scan chains, and the array's tree").

Timing
------

Sign-off's figures of the record run, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - array
     - release 1.3
   * - setup at slow, worst of every mode
     - +0.136 (``func`` and ``bist``)
     - +0.919
     - +0.085 and +0.216
   * - hold at fast, worst of every mode
     - +0.109
     - +0.171
     - +0.092 and +0.167
   * - capture mode, setup at slow
     - +1.851
     - +4.793
     - +1.650 and +4.714
   * - clock skew (sign-off's ``clock_skew_ns``)
     - 0.158
     - 0.161
     - 0.648 and not read
   * - flat across both levels, setup at slow and hold at fast
     - +0.136 and +0.110
     -
     - +0.083 and +0.046

The lane's worst setup path runs through its decode loop, from ``u_ctx/c_sig[2]`` to ``u_ctx/win_r[28]``. The lane's own check reads its skew at 0.135 ns over all 5,092 flip-flops (gated 0.135, free-running 0.044), and ``make array-skew`` reads the array's ``clk_core`` flip-flops at 0.325 ns and its ``clk_ahb`` flip-flops at 0.028 ns, run by hand in the record run's clone after it ended.

Final layouts
-------------

The final DEFs of the release are the start of the next change in metal alone, which the metal stage checks against this table:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/t1d_lane/6_final.def``
     - ``8879d70b0a86088e7551b488b94afbb898e2eebf02534a01cc25791de31915da``
   * - ``build/t1d_array/6_final.def``
     - ``7c03b579c160082a6be6257dc287c6f426e32eed0abec9be60b8ce80d688c9b9``

``make gds`` rebuilds them byte for byte from a checkout on an empty build folder, on eight threads (``THREADS`` in ``tools/tools.mk``).

A change in metal alone on this base
------------------------------------

``eco/revision_11`` takes the revision from 0x10 to 0x11: bit 0 moves to its high tie cell, and the testbench expects ``ID`` 0x54314411. It is not part of the release, and ``make gds`` does not apply it. It was built once on the base that ``make gds`` rebuilt from ``a1866d1`` at eight threads, in a working copy whose build held that commit's stamps, by::

    make metal-array gds-metal mask-list ECO=revision_11 THREADS=8 BASE_RECORD=<this record>

The metal stage found the base's final DEF equal to the table above (``7c03b579…``), applied both patches to its copy of the RTL and testbench without fuzz, and moved the net ``u_regs/_0080_`` from ``u_regs/u_revision_0/u_cell`` to ``revision_high_0``. The patch takes no spare flip-flop or gate, so every scan chain keeps its length. One net was rerouted, with the other 5,479 held, and the masks remade are Metal1 to Metal3, Via1 and Via2 (``runs/revision_11_masks.txt``, from ``make mask-list``). The stage's own timing passed in every mode at both corners, with setup +0.766 ns at slow and hold +0.143 ns at fast, the base's own figures, and no patch path, since a tie cell's output is constant.

The change's own configuration, ``signoff/t1d_array_eco.toml``, was then run with ``--only frozen,structure,equiv,rtl,routing,antenna,bench,faults``. Every group passed: ``frozen`` 7 of 7 (``base_layers``, ``pins``, ``outline`` and TopVia1 to TopMetal2, 0 changes each), the change's testbench 16 of 16 runs with ``ID`` 0x54314411, and both faults (the 2 mm detour fails the stage's timing, and the mask fault in the patched copy fails the bench). The other groups of that configuration were not run on the change, and none of the project's own checks reads the change's layout.

Selftests and checks by hand
----------------------------

In the record run's clone, after it ended, these targets ran one after another and each ended with exit 0, every check failing on each of its bad inputs: ``lane-skew``, ``array-skew``, ``lane-skew-selftest`` (a 0.05 ns bound, a missing extraction, the routing stage's extraction), ``revision-flow-selftest`` (revision 0x11 stops the placement of the revision cells), ``revision-ties-selftest`` (a folded tie, bits 2 and 3 crossed, bits 0 and 4 tied the wrong way, the wrong revision, a moved spare), ``spare-cells-selftest`` (among others a spare flip-flop out of its chain at each level, the ``clk_ahb`` spares moved away, an unbalanced chain), ``supply-em-selftest``, ``ir-total-selftest``, ``tap-currents-selftest``, ``lane-straps-selftest`` and ``idle-power-selftest`` at both supply corners, ``port-references-selftest``, ``base-check-selftest``, ``sims-selftest``, ``flat-timing-selftest``, ``clock-trunks-selftest`` and ``clock-report-selftest``. ``make worst-paths`` and ``make spare-list`` wrote ``runs/worst_paths.rst`` and ``doc/spare_groups.rst`` from that run. ``make block-count-wrap`` on the RTL ended BENCH PASS in the same clone. The stricter antenna deck of the sign-off guide was not run on release 2.0's layouts.

``.ci/run`` in a fresh clone of ``a1866d1`` with an empty ``HOME`` ended with exit 0 after 963 s, run beside the record run: the reference model's self-test, the lane bench in four states and its selftest, the placed lane's floorplan, spare and proof checks, the early checks of both levels, and both levels' bench, mutants and coverage under sign-off.

``.ci/run`` in a fresh clone of ``9129fb1``, which holds the release commit's flow and these records, with an empty ``HOME``, ended with exit 0 after 871 s.
