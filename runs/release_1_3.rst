Both levels: release 1.3
========================

Release 1.3 adds ``ERR[4]``, ``BLOCK_DONE``, with its enable ``IRQ_EN[4]``, and sets the metal revision in ``ID[7:0]`` to 0x01, so that ``ID`` reads 0x54314401. It is the first change made in metal alone on release 1.2's base. The array's layers up to and including the contacts, its supply on TopMetal1 and TopMetal2, its pins and its outline are release 1.2's; the lane is unchanged, and its final DEF is release 1.2's byte for byte.

Fresh clones were built on empty build folders beside the locked limits, so that sign-off's ``lock`` check compared them, each with eight threads for the layout.

A first round of three runs found that the metal stage did not make the same patch twice:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``e22abc7`` (3,318 s, exit 2). Both levels ended SIGNOFF OPEN on the lane's ``frozen`` row alone, and the own checks passed but for ``views-check``: its step ``views-model`` stopped on a line of the flat session that it could not read, ``FLAT ahb_hready clk_ahb hold -5e-5``, a figure that the timer wrote in exponent form. ``d6e73fb`` reads that form.
- ``make signoff`` and ``make signoff SIGNOFF_FLAGS=--release`` in two clones of ``d6e73fb``, side by side. The three runs gave three different final array DEFs. In the release run the patch took spares of groups 02 and 04, up to 1,000 um south of the AHB registers, and sign-off's ``slack`` failed at the array: setup -1.255 ns from ``ahb_hwdata[4]`` to ``u_regs/ahb_irq``.

The metal stage walked the solver's equal nets in the order of a Python set, which follows the interpreter's hash seed, so the cuts, the solver's patterns and the spares changed from run to run. Two faults of placement then made the miss: a gate with no placed neighbour yet was given the spare nearest to the die's origin, and a cut took the first equal net proved, not the nearest. ``6d1c009`` sorts every list that the stage walks, places such a gate and chooses such a cut by the changed registers, and fixes the hash seed in the Makefile. Run with three hash seeds, the analysis wrote the same ``patch.json`` and the assignment the same ``patch.tcl``. The results of the first round stand in the table of runs; none of its layouts is release 1.3's.

The second round:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``6d1c009``, which wrote ``runs/signoff.csv``. It ended with exit 0 after 2,780 s, and every own check passed. Its final array DEF equals byte for byte that of a build of the same commit in the working copy.
- ``make signoff`` in a clone of ``ed396ad``, which differs from ``6d1c009`` only by documents and ``runs/signoff.csv``. It ended with exit 0 after 3,468 s, with both levels SIGNOFF OPEN and every own check passed.
- ``make signoff SIGNOFF_FLAGS=--release`` in another clone of ``ed396ad``, run alongside. It ended with exit 2 after 3,430 s: with the release bars the lane's open ``frozen`` row and the array's ``levels`` count as failures. Every own check passed.

The three runs of the second round gave the same final DEFs at both levels, the lane's release 1.2's (``74e3d438…``) and the array's ``15460435…``. In both runs of ``ed396ad`` the record check passed at each level (22 of 22 figures at the lane and 19 of 19 at the array, against ``runs/signoff.csv``), and the lock check compared the locked limits and passed (2 of 2). ``runs/worst_paths.rst`` and the pictures in the README were made in the clone of the plain run, from its build (``make worst-paths picture-array picture-lane``).

Verdicts
--------

Second round:

.. list-table::
   :header-rows: 1

   * - level
     - ``--record`` (``6d1c009``)
     - ``make signoff`` (``ed396ad``)
     - ``--release`` (``ed396ad``)
   * - ``t1d_lane``
     - SIGNOFF OPEN, 29 passed, open: ``frozen``
     - SIGNOFF OPEN, 30 passed, open: ``frozen``
     - SIGNOFF FAIL, 30 passed, failed: ``frozen``
   * - ``t1d_array``
     - SIGNOFF OPEN, 30 passed, open: ``levels``
     - SIGNOFF OPEN, 31 passed, open: ``levels``
     - SIGNOFF FAIL, 31 passed, failed: ``levels``

::

    SIGNOFF FAIL t1d_lane (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL t1d_array (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults
    make signoff: failed: t1d_lane t1d_array

These are the last lines of the sign-off runs with ``--release``. The record run's check counts are one lower, its record check not applicable while it wrote the figures.

Neither level is signed off. At the lane, the ``frozen`` check does not run: the sign-off command stops it with ``frozen.start is the final layout itself`` when the start file holds the same bytes as the final DEF, and the unchanged lane's final DEF holds exactly release 1.2's bytes, which is what the check is to show. The row ``t1d_lane:frozen`` in ``signoff/pending`` lists this as a fault of the tool. The array's ``levels`` check reads the lane's verdict and is open for the same row. Every other check of both levels passed.

Standing in for the lane's ``frozen`` check, ``make base-lane`` (part of ``make gds``) requires both the committed copy of release 1.2's lane DEF and the rebuilt lane's final DEF to have the SHA-256 that the release 1.2 record gives, ``74e3d438…``, and both did in all six runs of the two rounds. ``make base-check-selftest`` fails that check on the patched array's DEF and on a name that the record does not give. As a probe of the tool, and not part of sign-off, the lane's ``[frozen]`` was run once in a scratch checkout (``signoff run signoff/t1d_lane.toml --only frozen``) with a start file that differed from release 1.2's DEF by one comment line at its head: the check then ran, and all 9 of its items passed with no change. That copy is not used for sign-off, since it would only step round the tool's test of the start file.

The lane's ``[frozen]`` and its pending row were withdrawn after these runs. The lane does not change in release 1.3, so the check has nothing to compare and was never needed there. The refusal was not a fault of the sign-off command, and the row's 'tool:' reason was wrong. Without it the lane is signed off as in release 1.2, and ``make base-lane`` is the evidence that its layout is release 1.2's. The section "Sign-off of the unchanged layouts" below gives the runs that followed.

The changed level: ``frozen`` at the array
------------------------------------------

The array's ``[frozen]`` starts from release 1.2's final array DEF, as committed in ``base/release_1_2/`` and checked against the SHA-256 of the release 1.2 record by the metal stage. It keeps ``base_layers``, ``pins`` and ``outline``, and allows changes on Metal1 to Metal5 and Via1 to Via4. It passed 7 of 7 items in the record run of ``6d1c009``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 1
   * - ``cells_removed``
     - 1
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 89
   * - changes on ``base_layers``, ``pins``, ``outline``, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 each

The cell added and the cell removed are the revision's tie cells of bit 0 as the final netlist names them: the bit's net now leaves from ``revision_high_0`` (``sg13g2_tiehi``), and ``u_regs/u_revision_0/u_cell`` (``sg13g2_tielo``) stays in its place with its output open. Both cells are in the base's components, each at its place, so the DEFs' component sections are the same.

The masks that the change remakes
---------------------------------

``make mask-list`` (``flow/mask_diff.py``) compares the base's DEF with the final DEF of the array, section by section and, for each net, wire piece by wire piece and via by via, and writes ``runs/release_1_3_masks.txt``. For the layout of ``6d1c009``:

::

    masks: diearea: the same (1 and 1 statements)
    masks: row: the same (1192 and 1192 statements)
    masks: components: the same (51757 and 51757 statements)
    masks: pins: the same (311 and 311 statements)
    masks: specialnets: the same (2 and 2 statements)
    masks: nets: 89 of 5500 with other wiring, 29 added or removed
    masks: layers with other shapes: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The change remakes nine masks: Metal1 to Metal5 and Via1 to Via4, with 472, 1,745, 1,153, 394 and 80 changed wire pieces on Metal1 to Metal5 and 236, 412, 141 and 45 changed vias on Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2, the contacts and every layer below them stay as they are. Of the 89 nets with other wiring, 29 are new nets of the patch and 60 are nets of the base whose pins the patch moved or added to; two of them, ``net516`` and ``u_regs/_0160_``, were routed again because their wiring covered a spare's pin. The names of the 89 nets, each marked new or rerouted, are in ``runs/release_1_3_masks.txt``. The comparison fails when a component, a pin, the supply's wiring, a row or a blockage differs: ``make mask-list-selftest`` moves one base cell by a site and sees it exit 1, with the components reported as different, as it did when run by hand on the first round's record build.

Spare cells used
----------------

The patch took six spare flip-flops and 23 spare gates from groups 01, 05 and 06 of the west column, 29 cells in all, within the sizing case of 8 registers and 40 gates. The plan's ECO section names each, with the nets that the patch taps and cuts and each flip-flop's reset and scan enable; ``doc/spare_groups.rst`` marks them as used. Counted by the role each plays:

- flip-flops: ``count_prior[1:0]`` on ``spare_05_sdfrbpq_1`` and ``_2``, ``count_seen[1:0]`` on ``spare_01_sdfrbpq_1`` and ``_2``, ``irq_en[4]`` and ``err[4]`` on ``spare_06_sdfrbpq_1`` and ``_2``, all on ``clk_ahb`` and the AHB domain's reset after its test bypass;
- gates: five ``a22oi``, four ``a21oi``, three ``o21ai``, three ``nor2``, three ``inv``, two ``nand2`` and two ``xor2`` for the 22 gates that synthesis mapped, three of them (an ``o21ai`` as a NAND, a ``nor2`` and an ``a21oi`` as inverters) with their other inputs left on their tie cells, and ``spare_06_buf_1`` (``sg13g2_buf_8``) as the port buffer of ``ahb_hwdata[4]``, which only the patch reads.

The six flip-flops joined scan chain 20 of ``clk_ahb`` in metal, between ``u_ahb_reset/stage2`` and ``u_regs/ahb_irq``, which lengthens it from 125 to 131 flip-flops and its wire by 614.3 um. ``scan-flush`` shifted all 21 chains on the final netlist (3,770 shift edges) and the floorplan check read the new chain length.

``spare-cells`` judged the spares that remain: 562 in the array's 17 groups, every logic cell within 270.4 um of a whole group (against 300 um), every remaining spare in its place with inputs tied and outputs open. Five spare flip-flops on ``clk_ahb`` remain, and the fewest of them within 600 um of one of its 176 design flip-flops is 2. ``revision-ties`` read revision 0x01: bit 0 from ``revision_high_0``, bits 1 to 7 from their ``sg13g2_tielo``, each reaching its ``ahb_hrdata`` register.

Timing before and after the patch
---------------------------------

Sign-off's figures are release 1.2's record (Both levels: release 1.2) and the record run of ``6d1c009``; the flow's are the metal stage's, on release 1.2's routed database and on the patched one, both under release 1.3's constraints and the flow's own extraction. Slack in ns, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - before the patch
     - after the patch
   * - array setup, sign-off, every mode
     - +0.221 (release 1.2)
     - +0.216
   * - array hold, sign-off, every mode
     - +0.164 (release 1.2)
     - +0.167
   * - array setup, the flow's final report
     - +0.089
     - +0.077
   * - array hold, the flow's final report
     - +0.129
     - +0.130
   * - flat timing across both levels, setup and hold
     - +0.083 and +0.045 (release 1.2)
     - +0.083 and +0.046
   * - lane, sign-off
     - +0.085 and +0.092
     - +0.085 and +0.092, the same layout

The array's worst setup path is still ``coef_ready`` to ``u_gather/coef_data[20]`` and owes nothing to the patch; its worst hold path is ``scan_in[17]`` to ``u_feeder/beat_data[48]``, as in release 1.2. Sign-off times the capture mode, new in this release, at both levels: setup +1.650 ns at the lane and +4.714 ns at the array, hold as in the other modes. Every constraint of release 1.2 stands, the capture mode was added and none was eased.

Paths through the patch
~~~~~~~~~~~~~~~~~~~~~~~

The metal stage writes the worst path through each pin of the patch (``metal/patch_paths.txt`` in the build), at the slow corner for setup and the fast corner for hold. For the layout of ``6d1c009``:

.. list-table::
   :header-rows: 1

   * - check
     - worst slack
     - path
   * - setup
     - +0.958
     - ``ahb_haddr[8]`` through ``spare_01_a22oi_2`` to ``u_regs/ahb_hrdata[4]``
   * - setup
     - +1.839
     - ``ahb_hwdata[4]`` through ``spare_06_buf_1`` and ``spare_06_a22oi_3`` to ``u_regs/ahb_hrdata[4]``
   * - setup
     - +1.942
     - ``ahb_hwdata[4]`` through ``spare_01_a21oi_2`` and ``spare_01_nand2_1`` to ``u_regs/ahb_irq``
   * - setup
     - +4.971
     - ``u_mbist/fail[4]`` to ``u_regs/ahb_hrdata[4]``
   * - setup
     - +6.692
     - from the new flip-flops (``spare_05_sdfrbpq_1``) to ``u_regs/ahb_hrdata[4]``
   * - hold
     - +0.188
     - ``spare_06_sdfrbpq_1`` to ``spare_06_sdfrbpq_2``, along the scan chain
   * - hold
     - +0.389
     - ``u_regs/u_event_sync/q[4]`` (``core_alive_sync``) through ``spare_01_a22oi_1`` and ``spare_01_inv_2`` to ``spare_06_sdfrbpq_2`` (``err[4]``)

Every pin of the patch lies on a timed path. The paths from the AHB ports are the patch's tightest; ``ahb_hwdata[4]``, whose pin is at the die's south-west corner, reaches the new logic through the spare buffer. In the first round's release run, whose patch placed two gates in groups 02 and 04, the same port's path to ``u_regs/ahb_irq`` had -1.214 ns in this report and -1.255 ns in sign-off.

Supply after the patch
----------------------

The supply checks ran as before, on the record run of ``6d1c009``. The patch changes the array's power by less than the figures' last digit.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
   * - sign-off ``power``, ``ir``
     - array 201.88 mW and lane 48.56 mW, as in release 1.2; static drop with ideal supplies 0.382% at the array and 0.071% at the lane
   * - ``supply-em``, ``ir-total``, ``tap-currents`` at the workload
     - worst EM 0.830 of the bound (array Metal1 VSS rail at x 235.6 um, y 1,191 um), drop 0.375% on VDD and 0.454% on VSS with lane and top added, taps 0.439 of their bound
   * - ``supply-peak`` at 1.25 times peak
     - worst EM 0.881 of the bound (the same rail), drop 0.495% on VDD and 0.598% on VSS against 2%, taps 0.467, lane TopMetal1 straps 0.729 where the VSS jumper at x 1,761.36 um lands
   * - ``idle-power``
     - 1.67% of full load (3.22 mW)

These are release 1.2's figures but for the drop on VSS at peak, 0.598% against 0.599%: the patch's 29 cells had drawn leakage and clock power as spares, and the new logic's toggling adds too little to show.

The project's own checks
------------------------

Every own check in ``make signoff`` passed in the record run of ``6d1c009``, whose figures these are.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``spare-cells``
     - lane 30 groups and 1,140 spares, farthest logic cell from a whole group 276.8 um; array 17 groups and 562 spares left after the 29 that the patch uses, 270.4 um; every spare in its place, inputs tied, outputs open, each flip-flop on its clock
   * - ``revision-ties``
     - given revision 0x01: 8 of 8 bits driven by the tie cell of their value and reaching their own ``ahb_hrdata`` register; ``make revision-ties-selftest`` fails it on the base, revision 0x00
   * - ``flat-timing``
     - setup +0.083 ns at slow, hold +0.046 ns at fast, every mode, capture included
   * - ``scan-flush``, ``bist-netlist``, ``block-done-netlist``, ``xcheck``, ``lane-xcheck``
     - 21 chains, 3,770 shift edges, chain 20 at 131 flip-flops; BIST on the final netlist; the four ``BLOCK_DONE`` tests on the final array netlist; no unknown control output after reset, RTL and routed netlist; 12 of 12 lane runs in four states
   * - supply checks
     - as in the section above
   * - ``clock-trunks``, ``clock-report``
     - no tapered trunk wire outside a pin's access at either level
   * - ``port-references``
     - in every mode of both levels but the array's capture mode, which the check leaves out (``checks/physical.mk``), the layout's register at each corner is sign-off's
   * - ``views-check``
     - every written SDC times as its sources, capture mode included; the timing model within 14.8 ps of flat timing; every supply pin shape of both abstracts reaches the outline in the clear
   * - floorplan checks
     - lane 59.3% and array 52.2% of the core, pin sides, macros, chains and layers as planned, on the array's final DEF

DRC, LVS and antennas
---------------------

DRC and LVS are clean at both levels in the record run of ``6d1c009``, with the kit's extra rules left out at the lane and run at the array. Sign-off's ``routing`` found no short, open or rule violation in the patched array. The router's own last count in the metal stage's scratch layout, where every wire of the base stands as a blockage, is 281 markers on Metal3 after the second round of routing (the first round, which found the two base nets that block a spare's pin, left 285), every one at a port's pin on the die's edge against such a blockage; they are not in the spliced layout, and the stage does not judge that count. LVS compared the array with the lane as a black box, which the lane's own run passed. Sign-off's ``antenna`` check passed at both levels.

The stricter copy of the kit's antenna deck in the sign-off guide's closing notes, which counts no diode that only a higher metal joins, ran on the final array GDS of the record run of ``6d1c009`` in a run of its own (KLayout, one core, 6,723 s, exit 0). It found no marker in any of its 31 categories (Ant.a to Ant.i), on 51,625,982 polygons. The GDS files of the plain and release runs differ from it in their bytes but not in their layout: KLayout's ``strmcmp`` found no difference between the record run's GDS and the plain run's. The same deck on the first round's record GDS (``e22abc7``) found no marker either.

Tests of the change
-------------------

The record "Release 1.3: tests of ERR.BLOCK_DONE" gives the tests. In the record run of ``6d1c009`` the array's ``bench`` passed 16 of 16 items, with the twelfth run ``+test=regs,block_done,block_done_pairs,block_done_resets,block_done_irq``, ``gatesim`` passed 24 of 24, and ``rtl`` and ``equiv`` proved the final array netlist against the RTL and against its new synthesis. ``block-done-netlist`` ran the four ``BLOCK_DONE`` tests on the final array netlist and passed (153 blocks checked, 0 errors). The mutant bar held at the array: 26 of 30 in all modules and 19 of 20 in control, on sign-off's own draw; no survivor lies in the new logic. At the lane it is 26 of 30 and 16 of 20.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``1a27a54``, which holds the flow of the release commit and these records but for this section, with an empty ``HOME``, ended with exit 0 after 1,025 s (17 min 5 s), beside the stricter antenna deck on one core. Both levels' bench, mutants and coverage passed in it, and ``spare-cells`` passed on the placed lane. A first CI run, of ``66e2315`` before the metal stage's fix, ended with exit 0 after 1,673 s beside the first round's two release runs.

From the review of release 1.2
------------------------------

- ``scan_en`` is timed in the new ``capture`` mode at both levels (record "Both levels: scan_en timed as the tester drives it"). In the record run of ``6d1c009`` the flow's final reports give ``scan_en`` in capture mode +12.477 ns of setup and +0.293 ns of hold at the array, on the patched layout, and +32.744 and +0.255 ns at the lane; the array's report has no failing path, its worst setup +0.077 ns on ``coef_ready``. Sign-off's capture mode reads setup +4.714 ns at the array and +1.650 ns at the lane, with hold as in the other modes, and its ``electrical`` check passed in every mode once each new flip-flop took the nearest scan enable with room. The base layers are release 1.2's at both levels.
- The lane testbench's checks of unknown values now run in a four-state simulation of every bench run, own check ``lane-xcheck``, which passed 12 of 12 runs in the record run, and its selftest injects two unknowns that must fail it (record "Lane: the testbench's checks of unknown values"). The lane's mutant bar held at 26 of 30 and 16 of 20.
- The lane's clock skew of 0.648 ns stays, since it lies in the base layers. The README keeps it as a known weakness for the next revision of all layers.

Sign-off of the unchanged layouts
---------------------------------

With the lane's ``[frozen]`` and its pending row withdrawn, ``signoff/pending`` is empty. The metal stage gained its own timing step, the interface's crossing bounds were corrected and tested with each synchronizer early and late, and two tests of ``BLOCK_DONE`` and two faults for sign-off to plant were added (record "Release 1.3: tests of ERR.BLOCK_DONE"). No cell, wire or constraint of either layout changed. Three runs followed, each in a fresh clone on an empty build folder beside the locked limits, eight threads for the layout:

- ``make signoff SIGNOFF_FLAGS=--release`` in a clone of ``23de8e4``, which only withdrew the lane's ``[frozen]``, started early as a probe (3,093 s, exit 0). Both levels ended SIGNOFF PASS with the release bars.
- ``make signoff`` in a clone of ``324dbfd`` (3,000 s, exit 0).
- ``make signoff SIGNOFF_FLAGS=--release`` in another clone of ``324dbfd``, run alongside (2,946 s, exit 0).

No figure moved past the record's bounds, so no run was made with ``--record``: the record check passed 22 of 22 items at the lane and 19 of 19 at the array in every run, on the figures of ``6d1c009``, and the lock check 2 of 2 at each level.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (``324dbfd``)
     - ``--release`` (``324dbfd``)
   * - ``t1d_lane``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``t1d_array``
     - SIGNOFF PASS, 33 passed
     - SIGNOFF PASS, 33 passed

::

    SIGNOFF PASS t1d_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  faults       2 of 2 items passed, 96 s
    SIGNOFF PASS t1d_array: 33 passed; not applicable: rebuilt

These are lines of the run with ``--release``. Every own check of ``make signoff`` passed in both runs of ``324dbfd``. All three runs gave the final DEFs of the record, lane ``74e3d438…`` and array ``15460435…``, so the layouts are byte for byte those of ``ed396ad``, and ``make base-lane`` passed in each.

The array's sign-off figures are those of ``ed396ad``: setup +0.216 ns and hold +0.167 ns over every mode, ``frozen`` 7 of 7 against release 1.2, bench 16 of 16 items with 22.4 s of simulation for its twelve runs, gate-level runs 24 of 24, coverage 99.6% of lines and 98.9% of branches, mutants 26 of 30 and 19 of 20. The lane's are those of release 1.2, with mutants 26 of 30 and 16 of 20. Sign-off's ``faults`` check planted both of the array's faults and each was caught:

- ``metal_detour``: the metal stage's timing, given 2 mm of Metal2 on the tightest patch net in the slow extraction, exited with 2 and printed ``negative setup slack``.
- ``alive_seen_mask``: with the ``core_alive_seen`` half of the mask removed, the twelfth bench run failed.

The metal stage's timing step passed in both runs, on the same figures:

::

    metal-timing: func     slow  setup   0.077 ns, hold   0.285 ns
    metal-timing: func     fast  setup   2.116 ns, hold   0.130 ns
    metal-timing: shift    slow  setup   2.078 ns, hold   0.285 ns
    metal-timing: shift    fast  setup   5.345 ns, hold   0.130 ns
    metal-timing: bist     slow  setup   0.077 ns, hold   0.285 ns
    metal-timing: bist     fast  setup   2.116 ns, hold   0.130 ns
    metal-timing: capture  slow  setup   4.641 ns, hold   0.285 ns
    metal-timing: capture  fast  setup   6.157 ns, hold   0.130 ns
    metal-timing: 1226 patch paths, none negative; report in build/t1d_array/metal/timing.txt

The patch's tightest setup path there is +0.527 ns in func and bist at slow, from ``ahb_haddr[8]`` through ``spare_01_o21ai_2``, ``spare_01_a21oi_1``, ``spare_01_o21ai_1``, ``spare_06_a21oi_1`` and ``spare_06_inv_2`` to ``u_regs/ahb_hrdata[4]``, and its tightest hold path +0.188 ns at fast, along the scan chain from ``spare_06_sdfrbpq_1`` to ``spare_06_sdfrbpq_2``. The table of paths through the patch above gives +0.958 ns for setup, from the stage's older list, which keeps the first path that the timer returns for each pin and not the worst.

``block-done-netlist`` ran the seven tests of ``BLOCK_DONE`` and the crossings on the final array netlist and passed, with every pair of ``sync_bounds`` at its bound when late and one edge earlier when early; ``block-count-wrap`` passed on the RTL. ``port-references`` printed, at the array:

::

    capture: left out, because the layout repairs nothing against it, and with clk_ahb's edge at 20 ns the session with slow and fast loaded takes another clk_ahb register than a session at one corner, up to 22 ps of AHB port slack (record Both levels: scan_en timed as the tester drives it)

In the plain run's checkout, after the run, ``make metal-timing-selftest port-references-selftest base-check-selftest sims-selftest`` ended with exit 0, every check failing on its bad input:

::

    metal-timing-selftest: detour failed on the bad input: PASS
    metal-timing-selftest: unknown-pin failed on the bad input: PASS
    metal-timing-selftest: no-extraction failed on the bad input: PASS
    metal-timing-selftest: base-extraction failed on the bad input: PASS
    port-references-modes: failed on the bad input: PASS
    port-references: failed on the bad input: PASS
    base-check-selftest: both bad inputs failed
    scan-flush-selftest: both bad inputs failed on their own chains
    bist-netlist-selftest: the stuck bit failed the run with FAIL bit 11
    block-done-netlist-selftest: release 1.2's netlist failed the test
    block-count-wrap-selftest: the run without a deposit failed
    xcheck-selftest: the missing reset of skid_valid failed the check
    lane-xcheck-selftest: the missing reset of state[0] and the unknown reads both failed the check

The detour there was the fault's own:

::

    spef_detour: 2000 um of Metal2 (1030 ohm, 186.0 fF) on net *1207 after spare_01_a21oi_1/Y, in build/t1d_array/metal/selftest/detour_slow.spef
    metal-timing: negative setup slack -1.893 ns in func at slow, ahb_haddr[3] -> u_regs/ahb_hrdata[4]$_DFF_PP0_/D

``.ci/run`` in a fresh clone of ``4712395``, which holds the flow of ``324dbfd`` and these records but for this paragraph, with an empty ``HOME``, ended with exit 0 after 819 s, beside a release run. That run is the next paragraph.

``make signoff SIGNOFF_FLAGS=--release`` in another fresh clone of ``4712395`` on an empty build folder, eight threads for the layout, on a replaced machine whose cache held nothing, ended with exit 0 after 1,650 s. Both levels ended SIGNOFF PASS: lane 30 passed, array 33 passed, with ``faults`` 2 of 2, record 22 of 22 and 19 of 19, and lock 2 of 2 at each level. Every own check passed, the metal stage's timing gave the figures above, and the final DEFs were lane ``74e3d438…`` and array ``15460435…``.

The start of the next change
----------------------------

The final DEFs of release 1.3 are the start of the next change in metal alone:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/t1d_lane/6_final.def``
     - ``74e3d438ec43a381b1f58dfbb3dbf766319eb6d388cb6cf697ce6f47a95b315e``
   * - ``build/t1d_array/6_final.def``
     - ``154604352d6dd7efa15f32a3ac5063d7503902268d60f901d05706e780149e6c``

``make gds`` rebuilds them byte for byte from a checkout of the release commit on an empty build folder, eight threads, from the committed release 1.2 base. The lane's is release 1.2's.
