Runs
====

One row a run, in the order they were made. WNS and TNS are setup at the slow corner, hold is the worst hold slack at the fast corner; before the clock tree hold is not repaired and not listed. Area is OpenROAD's design area (cells and macros; at the array the lanes count whole). Overflow is that of global routing, DRC the router's count after detailed routing. Records of the runs that decided something are in the files beside this one.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis of the lane
     - lane
     - synthesis
     - -1.38 (estimate)
     -
     -
     -
     -
     - 429,675 (cells)
     - ``lane_first_synthesis``
   * - plan's strip height, 112 rows
     - lane
     - placement
     - -0.917
     - -988.3
     -
     -
     -
     - 768,714
     - ``lane_first_placement``
   * - strip height for a 3:2 array, 128 rows
     - lane
     - placement
     - -0.697
     - -729.6
     -
     -
     -
     - 750,281
     - ``lane_first_placement``
   * - first array on the placed lane's views
     - array
     - placement
     - +0.931
     - 0
     -
     -
     -
     - 5,463,556
     -
   * - SRAM lead read before the tree counted as built
     - lane
     - clock tree
     - -0.149
     - -1.5
     - +0.101
     -
     -
     -
     - ``sram_early_clock``
   * - SRAM lead measured, three delay cells
     - lane
     - routing
     - +0.177
     - 0
     - +0.102
     - 0
     - 0
     - 808,331
     - ``sram_early_clock``
   * - array on the routed lane's views
     - array
     - routing
     - +0.842
     - 0
     - +0.120
     - 0
     - 56
     - 5,788,146
     - ``array_supply_jumpers``
   * - jumpers overlapping their straps
     - array
     - routing
     - +0.210
     - 0
     - +0.112
     - 0
     - 0
     - 5,788,146
     - ``array_supply_jumpers``
   * - sign-off of the routed lane with the delay chains
     - lane
     - sign-off
     - -0.218
     - -1.24
     - 
     - 0
     - 0
     - 
     - ``sram_early_clock``, ``lane_reset_tree``
   * - reset trees, reset delays from the clock edge, chains ahead of the gate
     - lane
     - routing
     - -0.054
     - -0.054
     - +0.109
     - 0
     - 0
     - 
     - ``lane_reset_tree``
   * - repair on extracted parasitics after routing (sign-off: slack passes, 4 clock pins over the slew limit)
     - lane
     - sign-off
     - +0.130
     - 0
     - +0.053
     - 0
     - 0
     - 
     - ``lane_signoff``
   * - RTL of ``46e6aad`` (42,510 cells), a buffer after the delay chains
     - lane
     - routing
     - +0.296
     - 0
     - +0.109
     - 0
     - 0
     - 983,032
     - 
   * - array on those views
     - array
     - routing
     - +1.152
     - 0
     - +0.128
     - 0
     - 0
     - 6,877,979
     - 
   * - RTL with ``WINDOW_COLS`` = 8, sign-off (rtl fails: 548 registers unmatched)
     - lane
     - sign-off
     - +0.179
     - 0
     - +0.079
     - 0
     - 0
     - 979,026
     - ``lane_signoff``
   * - array sign-off, first
     - array
     - sign-off
     - +1.146
     - 0
     - +0.055
     - 0
     - 0
     - 6,877,979
     - ``array_signoff``
   * - wide column straps, lane port diodes, clk_ahb root split
     - array
     - sign-off
     - +1.244
     - 0
     - +0.085
     - 0
     - 0
     - 6,879,263
     - ``array_signoff``
   * - CI flow from an empty folder (proof of the placed lane: no answer)
     - lane
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ci_flow``
   * - CI in a fresh clone, the proof in two steps (RTL to synthesis gives no answer in 600 s)
     - lane
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ci_flow``
   * - lane views with their clock latency, trunk rule on clk_ahb
     - array
     - sign-off
     - +0.955
     - 0
     - +0.088
     - 0
     - 0
     - 
     - ``flat_clock_balance``
   * - lane of ``390672b``, top balanced to the lanes by measure
     - array
     - sign-off
     - +0.220
     - 0
     - +0.058
     - 0
     - 0
     - 
     - ``flat_clock_balance``
   * - 6 um TopMetal2 straps over the lanes' VDD straps
     - array
     - sign-off
     - +0.466
     - 0
     - +0.088
     - 0
     - 0
     - 
     - ``flat_clock_balance``
   * - array hold repaired to 0.2 ns
     - array
     - sign-off
     - +0.474
     - 0
     - +0.149
     - 0
     - 0
     - 
     - ``flat_clock_balance``
   * - rebuilt from an empty folder, array bits named as the RTL check reads them
     - lane
     - sign-off
     - +0.106
     - 0
     - +0.079
     - 0
     - 0
     - 975,089
     - ``rebuilt_signoff``
   * - the same, output hold repaired 0.15 ns later
     - array
     - sign-off
     - +0.297
     - 0
     - +0.159
     - 0
     - 0
     - 6,807,357
     - ``rebuilt_signoff``
   * - ``make signoff`` from a fresh clone: test_mode repaired, two columns of VSS cuts
     - lane
     - sign-off
     - +0.180
     - 0
     - +0.007
     - 0
     - 0
     - 967,759
     - ``rebuilt_signoff``
   * - ``make signoff`` from a fresh clone
     - array
     - sign-off
     - +0.455
     - 0
     - +0.131
     - 0
     - 0
     - 6,803,884
     - ``rebuilt_signoff``
   * - ECO stage on the routed database, extracted with the LEF's cut resistances and sign-off's corner capacitance
     - lane
     - sign-off
     - +0.180
     - 0
     - +0.107
     - 0
     - 0
     - 968,272
     - ``eco_stage``
   * - the same, on the lane's new views
     - array
     - sign-off
     - +0.477
     - 0
     - +0.179
     - 0
     - 0
     - 6,802,764
     - ``eco_stage``
   * - ``make signoff`` and with ``--release`` from fresh clones of ``c55af2e``, eight threads
     - lane
     - sign-off
     - +0.180
     - 0
     - +0.107
     - 0
     - 0
     - 968,272
     - ``release``
   * - the same
     - array
     - sign-off
     - +0.477
     - 0
     - +0.179
     - 0
     - 0
     - 6,802,764
     - ``release``
   * - port budgets resolved at one corner in the layout's repair, sign-off's timing alone, four threads
     - lane
     - sign-off
     - +0.154
     - 0
     - +0.098
     -
     - 0
     - 969,011
     - ``port_budgets``
   * - the same
     - array
     - sign-off
     - +0.333
     - 0
     - +0.153
     -
     - 0
     - 6,804,288
     - ``port_budgets``
   * - a buffer fixed beside each clock port (sign-off: timing and layout groups only)
     - lane
     - sign-off
     - +0.120
     - 0
     - +0.097
     - 0
     - 0
     - 975,203
     - ``clock_trunk_ports``
   * - the same
     - array
     - sign-off
     - +0.246
     - 0
     - +0.169
     - 0
     - 0
     - 6,803,104
     - ``clock_trunk_ports``
   * - supply taps led out to the edges, VDD straps joined to their bars through cuts, ``7acd123``, four threads
     - array
     - ECO stage
     - +0.108
     - 0
     - +0.145
     - 7 edges over the adjusted capacity
     - 0
     - 6,801,331
     - ``supply_taps``
   * - trunk rule at the layers' own spacing, a balance cell kept only if it brings the top nearer the lanes (sign-off: timing and layout groups only)
     - lane
     - sign-off
     - +0.099
     - 0
     - +0.104
     - 0
     - 0
     - 963,007
     - ``clock_trunk_ports``
   * - the same
     - array
     - sign-off
     - +0.411
     - 0
     - +0.186
     - 0
     - 0
     - 6,803,907
     - ``clock_trunk_ports``
   * - release 1.1, ``make signoff --record`` in a fresh clone of ``b78d010``, eight threads
     - lane
     - sign-off
     - +0.099
     - 0
     - +0.104
     - 0
     - 0
     - 963,007
     - ``release_1_1``
   * - the same
     - array
     - sign-off
     - +0.354
     - 0
     - +0.180
     - 0
     - 0
     - 6,804,924
     - ``release_1_1``
   * - release 1.1, ``make signoff`` and ``make signoff --release`` in two fresh clones of ``06ddcca``, eight threads
     - lane
     - sign-off
     - +0.099
     - 0
     - +0.104
     - 0
     - 0
     - 963,007
     - ``release_1_1``
   * - the same
     - array
     - sign-off
     - +0.354
     - 0
     - +0.180
     - 0
     - 0
     - 6,804,924
     - ``release_1_1``
   * - the lane's TopMetal1 straps at 1.25 times peak (``make lane-straps``) on release 1.1's plain sign-off run of ``06ddcca``, with the lane run's strap loads
     - array
     - sign-off
     - +0.354
     - 0
     - +0.180
     - 0
     - 0
     - 6,804,924
     - ``lane_straps``
   * - the port buffer and the port budgets merged, ``76976aa``, the old trunk spacing (sign-off: timing group only), four threads
     - lane
     - sign-off
     - +0.104
     - 0
     - +0.104
     - 30 edges over the adjusted capacity
     - 0
     - 963,010
     - ``lane_clock_skew``
   * - spare cell groups, 27 in the lane and 16 in the array, ``signoff run --only timing``, six threads
     - lane
     - sign-off
     - +0.128
     - 0
     - +0.108
     - 0
     - 0
     - 982,751
     - ``spare_cells``
   * - the same
     - array
     - sign-off
     - +0.292
     - 0
     - +0.076
     - 0
     - 0
     - 6,809,309
     - ``spare_cells``
   * - main at ``55bceb1``, with the metal revision and no spares, rebuilt for comparison, ``signoff run --only timing``
     - array
     - sign-off
     - +0.285
     - 0
     - +0.117
     - 0
     - 0
     - 6,802,113
     - ``spare_cells``
   * - spare groups after the plan's review, 30 in the lane and 17 in the array with their flip-flops on the clocks near them, ``signoff run --only timing``, six threads
     - lane
     - sign-off
     - +0.101
     - 0
     - +0.105
     - 0
     - 0
     - 999,937
     - ``spare_cells``
   * - the same
     - array
     - sign-off
     - +0.191
     - 0
     - +0.187
     - 0
     - 0
     - 6,814,634
     - ``spare_cells``
   * - the same with every clock gate cell held in place while the tree is built, not committed
     - array
     - sign-off
     - +0.221
     - 0
     - +0.164
     - 0
     - 0
     - 6,813,110
     - ``spare_cells``
   * - release 1.2, ``make signoff --record`` in a fresh clone of ``e774b64``, eight threads
     - lane
     - sign-off
     - +0.085
     - 0
     - +0.092
     - 0
     - 0
     - 990,457
     - ``release_1_2``
   * - the same
     - array
     - sign-off
     - +0.221
     - 0
     - +0.164
     - 0
     - 0
     - 6,813,110
     - ``release_1_2``
   * - release 1.2, ``make signoff`` and ``make signoff --release`` in two fresh clones of ``8ef26cb``, eight threads
     - lane
     - sign-off
     - +0.085
     - 0
     - +0.092
     - 0
     - 0
     - 990,457
     - ``release_1_2``
   * - the same
     - array
     - sign-off
     - +0.221
     - 0
     - +0.164
     - 0
     - 0
     - 6,813,110
     - ``release_1_2``
   * - release 1.3, first round: ``make signoff --record`` in a fresh clone of ``e22abc7``, eight threads; the lane rebuilt unchanged
     - lane
     - sign-off
     - +0.085
     - 0
     - +0.092
     - 0
     - 0
     - 990,457
     - ``release_1_3``
   * - the same; the array patched in metal alone on release 1.2's routed DEF, 97 nets rerouted
     - array
     - sign-off
     - +0.218
     - 0
     - +0.167
     - 0
     - 0 (281 in the router's scratch layout)
     - 6,813,110
     - ``release_1_3``
   * - release 1.3, first round: ``make signoff`` in a fresh clone of ``d6e73fb``; another patch, 97 nets rerouted
     - array
     - sign-off
     - +0.214
     - 0
     - +0.167
     - 0
     - 0
     - 6,813,110
     - ``release_1_3``
   * - release 1.3, first round: ``make signoff --release`` in a fresh clone of ``d6e73fb``; another patch, with gates in groups 02 and 04, 90 nets rerouted
     - array
     - sign-off
     - -1.255
     - -1.255
     - +0.167
     - 0
     - 0
     - 6,813,110
     - ``release_1_3``
   * - release 1.3: ``make signoff --record`` in a fresh clone of ``6d1c009``, the metal stage made deterministic; the lane rebuilt unchanged
     - lane
     - sign-off
     - +0.085
     - 0
     - +0.092
     - 0
     - 0
     - 990,457
     - ``release_1_3``
   * - the same; the array patched in metal alone, 89 nets rerouted
     - array
     - sign-off
     - +0.216
     - 0
     - +0.167
     - 0
     - 0 (281 in the router's scratch layout)
     - 6,813,110
     - ``release_1_3``
   * - release 1.3: ``make signoff --release`` in a fresh clone of ``23de8e4``, the lane's ``[frozen]`` withdrawn; both levels SIGNOFF PASS
     - lane and array
     - sign-off
     - +0.085 and +0.216
     - 0
     - +0.092 and +0.167
     - 0
     - 0
     - 990,457 and 6,813,110
     - ``release_1_3``
   * - the metal stage's timing step on release 1.3's array, the slow extraction given a 2 mm Metal2 detour on the tightest patch net (``make metal-timing-selftest``, clone of ``324dbfd``); the step fails as it must
     - array
     - metal stage, timing
     - -1.893
     - not read
     - +0.130
     - not run
     - not run
     - 6,813,110
     - ``release_1_3``
   * - release 1.3 signed off: ``make signoff`` and ``make signoff --release`` in two fresh clones of ``324dbfd``, side by side; both levels SIGNOFF PASS in both, the final DEFs of ``ed396ad``
     - lane and array
     - sign-off
     - +0.085 and +0.216
     - 0
     - +0.092 and +0.167
     - 0
     - 0
     - 990,457 and 6,813,110
     - ``release_1_3``
   * - release 1.3 again: ``make signoff --release`` in a fresh clone of ``4712395`` on a replaced machine, empty cache, 1,650 s; both levels SIGNOFF PASS, the final DEFs of ``ed396ad``
     - lane and array
     - sign-off
     - +0.085 and +0.216
     - 0
     - +0.092 and +0.167
     - 0
     - 0
     - 990,457 and 6,813,110
     - ``release_1_3``
   * - release 2.0 from the RTL: ``make gds-lane abstract-lane`` and ``make eco-array`` with the flow of ``eaf3d88``, revision 0x10, spare flip-flops in the chains; the flow's final reports
     - lane and array
     - repair after routing
     - -0.148 and +0.350
     - -4.191 and 0
     - +0.104 and +0.122
     - not read
     - 0 and 0
     - 978,005 and 6,822,293
     - ``release_2_0_array``
   * - metal stage on make's rebuilt base, shown on a stand-in: release 1.3's array as the base and ``eco/release_1_3_revision_03`` (revision bit 1 high), ``THREADS=8``; one net rerouted, masks Metal1 to Metal3, Via1 and Via2; sign-off ``frozen`` 7 of 7
     - array
     - metal stage and its timing
     - +0.077
     - 0
     - +0.130
     - not read
     - 283 in the scratch layout, at port pins against blockages; 0 in sign-off's ``routing``
     - 6,813,110
     - ``metal_stand_in``
   * - ``eco/revision_11`` on a copy of release 2.0's build (branch array, ``5f749e2``) in a scratch clone, against a record written for the trial, ``THREADS=8``; one net rerouted, masks Metal1 to Metal3, Via1 and Via2; sign-off ``frozen`` 7 of 7, ``equiv``, ``rtl``, ``bench`` and ``faults`` pass
     - array
     - metal stage and its timing
     - +0.350
     - 0
     - +0.122
     - not read
     - not read
     - not read
     - ``metal_stand_in``
   * - release 2.0 record run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``a1866d1``, 2,432 s; both levels SIGNOFF PASS, every own check passed at both supply corners, lane skew 0.135 ns
     - lane and array
     - sign-off
     - +0.136 and +0.919
     - 0
     - +0.109 and +0.171
     - 0
     - 0
     - 995,660 and 6,813,201
     - ``release_2_0``
   * - ``eco/revision_11`` on release 2.0's base (``a1866d1``, ``THREADS=8``), against the release record; one net rerouted, masks Metal1 to Metal3, Via1 and Via2; the change's ``frozen`` 7 of 7, ``bench`` and ``faults`` pass
     - array
     - metal stage and its timing
     - +0.766
     - 0
     - +0.143
     - not read
     - 0 in sign-off's ``routing``
     - 6,813,201
     - ``release_2_0``
   * - release 2.0 signed off: ``make signoff`` and ``make signoff --release`` in two fresh clones of ``ebea56e``, side by side, 2,802 and 2,829 s; both levels SIGNOFF PASS in both, the record run's final DEFs
     - lane and array
     - sign-off
     - +0.136 and +0.919
     - 0
     - +0.109 and +0.171
     - 0
     - 0
     - 995,660 and 6,813,201
     - ``release_2_0``
   * - release 3.0, lane with a map of columns awaiting a first refinement, at 53% (``55287ef``)
     - lane
     - floorplan
     - not read
     -
     -
     -
     -
     - die 3,120.0 x 555.7 um, over the outline
     - ``release_3_0``
   * - the same at 55% and a placement density of 0.60 (``e003bc4``); CI's floorplan check failed 62.1% against 55%, and the first record run's lane bench failed on an assertion inside the lane
     - lane and array
     - repair after routing
     - +0.047 and +0.103
     - 0
     - +0.111 and +0.138
     - not read
     - not read
     - not read
     - ``release_3_0``
   * - no map, the lane's outline at its limit (``9a465b3``); the lane's recovery to ``u_ctx/kind_sig`` gave the array a minimum period of 7.42 ns
     - lane and array
     - repair after routing
     - -0.013 and +0.705
     - -0.042
     - +0.121 and +0.135
     - not read
     - not read
     - not read
     - ``release_3_0``
   * - the pass kind and subband registers without reset (``94aae3e``); 3 of 471 random sparse blocks over their budgets, up to 100.9%
     - lane and array
     - repair after routing
     - +0.100 and +0.514
     - 0
     - +0.112 and +0.160
     - not read
     - not read
     - not read
     - ``release_3_0``
   * - the refinement pass fetching its own columns alone (``3e3ead0``); lane skew 0.214 ns over its 0.2 ns
     - lane and array
     - repair after routing
     - +0.003 and +0.410
     - 0
     - +0.101 and +0.148
     - not read
     - not read
     - not read
     - ``release_3_0``
   * - release 3.0 record run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``060ad68``, 2,788 s; the lane's tree built with a skew bound of 0.15 ns; both levels SIGNOFF PASS, every own check passed at both supply corners, lane skew 0.182 ns
     - lane and array
     - sign-off
     - +0.140 and +0.691
     - 0
     - +0.108 and +0.139
     - 0
     - 0
     - 1,020,971 and 6,831,341
     - ``release_3_0``
   * - release 3.0 signed off: ``make signoff`` and ``make signoff --release`` in two fresh clones of ``966f1ec``, side by side, 2,922 s each; both levels SIGNOFF PASS in both, the record run's final DEFs
     - lane and array
     - sign-off
     - +0.140 and +0.691
     - 0
     - +0.108 and +0.139
     - 0
     - 0
     - 1,020,971 and 6,831,341
     - ``release_3_0``
   * - release 4.0, the scan taking the rows next to the stripe (``e0d18ab``); the array's ``min_period`` at the lanes failed by 0.085 ns, on the lane view's 7.492 ns, and sign-off's lane slack was +0.011 ns
     - lane and array
     - repair after routing
     - -0.086 and +0.147
     - -1.462
     - +0.111 and +0.156
     - not read
     - not read
     - not read
     - ``release_4_0``
   * - the lane's repair on global routes aiming 0.4 ns ahead (``a0f6187``); sign-off's slack +0.140 and +0.842 ns, own check ``clock-trunks`` failed on a 4.34 um stray taper of one lane trunk
     - lane and array
     - repair after routing
     - +0.051 and +0.699
     - 0
     - +0.115 and +0.153
     - not read
     - not read
     - not read
     - ``release_4_0``
   * - release 4.0 record run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``e586729``, 2,089 s; stray tapers of the clock trunks routed again beside a blockage; both levels SIGNOFF PASS, every own check passed at both supply corners, lane skew 0.160 ns
     - lane and array
     - sign-off
     - +0.140 and +0.280
     - 0
     - +0.115 and +0.150
     - 0
     - 0
     - not read
     - ``release_4_0``
   * - release 4.0 signed off: ``make signoff`` and ``make signoff --release`` in two fresh clones of ``9ed54e9``, side by side, 2,667 and 2,679 s; both levels SIGNOFF PASS in both, the record run's final DEFs
     - lane and array
     - sign-off
     - +0.140 and +0.280
     - 0
     - +0.115 and +0.150
     - 0
     - 0
     - not read
     - ``release_4_0``
   * - release 5.0's first trial: the scan's addresses to ``u_state`` within the cycle, with every SRAM clock leading by 1.2 to 1.8 ns; the address and enable paths missed setup
     - lane
     - repair after routing
     - -0.615
     - -149.875
     - not read
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - ``u_state``'s clock at a lead of 1.0 ns; the decode loop missed, through a second mux of the queue head's word
     - lane
     - repair after routing
     - -0.317
     - -65.435
     - not read
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - the head's mux taken out; the last-row term read the window's neighbour sums
     - lane
     - repair after routing
     - -0.152
     - -18.815
     - +0.120
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - the last-row term left out, for comparison
     - lane
     - repair after routing
     - +0.005
     - 0
     - +0.106
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - the last-row term from registers alone (``0946805``); ``make lane-skew`` 0.218 ns against 0.2
     - lane
     - repair after routing
     - +0.055
     - 0
     - +0.115
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - leaf clusters of 60 um; skew 0.142 ns
     - lane
     - repair after routing
     - +0.052
     - 0
     - +0.116
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - leaf clusters of 40 um; skew 0.162 ns
     - lane
     - repair after routing
     - -0.043
     - -0.671
     - +0.107
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - the readout on port B (``102a2eb``), leaf clusters of 60 um; skew 0.250 ns
     - lane
     - repair after routing
     - -0.117
     - -6.406
     - not read
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - inverters of size 8 and 16 alone, clusters of 60 um; skew 0.165 ns, sign-off's slack +0.008 ns, 64.6 mW
     - lane
     - repair after routing
     - -0.058
     - -0.772
     - +0.113
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - inverters of size 4 to 16, clusters of 40 um; skew 0.277 ns
     - lane
     - repair after routing
     - -0.079
     - -2.381
     - not read
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - inverters of size 8 and 16 alone, clusters of 40 um (``b3f9c94``); skew 0.136 ns, 71.3 mW at the workload, 24.3 mW of it in the clock tree
     - lane
     - repair after routing
     - +0.032
     - 0
     - not read
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - leaf drivers of size 4 (``9524779``), clusters of 40 um; skew 0.126 ns, sign-off's slack +0.128 ns, 66.2 mW
     - lane
     - repair after routing
     - +0.061
     - 0
     - +0.120
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - the same with clusters of 60 um; skew 0.161 ns, sign-off's slack -0.001 ns, 61.2 mW
     - lane
     - repair after routing
     - -0.078
     - -3.858
     - +0.111
     - not read
     - not read
     - not read
     - ``boundary_budget_tests``
   * - release 5.0 record run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``c40667f``, 2,886 s; the lane SIGNOFF PASS, the array SIGNOFF FAIL on its mutant check alone (25 of 30), every own check passed at both supply corners, lane skew 0.126 ns
     - lane and array
     - sign-off
     - +0.128 and +0.802
     - 0
     - +0.118 and +0.146
     - 0
     - 0
     - 805,514 and 93,075 (cells)
     - ``release_5_0``
   * - release 5.0: ``make signoff`` in a fresh clone of ``21d690f``, 2,832 s; the lane SIGNOFF PASS, the array SIGNOFF OPEN on its mutant row, every own check passed, the record run's final DEFs
     - lane and array
     - sign-off
     - +0.128 and +0.802
     - 0
     - +0.118 and +0.146
     - 0
     - 0
     - 805,514 and 93,075 (cells)
     - ``release_5_0``

The lane's RTL moved during these runs (``064981c`` for the first two rows, ``fea7324`` and later for the next, ``46e6aad`` with eight window columns for the last), so rows compare the flow, not one netlist. Sign-off rows give sign-off's own figures, and the row of ``supply_taps`` the ECO stage's report.

In the rows of release 1.3 the array's cells and places are release 1.2's, so its area is release 1.2's. The metal stage routes the touched nets in a scratch layout in which every other wire of the base stands as a blockage; global routing there left no overflow, and the router's own last count there is 281 markers on Metal3, every one at a port's pin on the die's edge against a blockage that stands for the base's wiring there. The spliced final layout has none: sign-off's ``routing`` found 0 shorts and 0 rule violations, and its ``drc`` no marker.
