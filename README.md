# Lachute-T1D

Lachute-T1D is the JPEG 2000 tier-1 (EBCOT) code-block decoder array of a cinema media-block decoder, on IHP SG13G2 at 135 MHz. It takes code-blocks from the tier-2 parser on a 64-bit AXI4-Stream port, decodes them in four identical lanes, each with two MQ decisions a cycle and four SRAMs, and hands four 20-bit coefficients a cycle to the wavelet stage. An AHB-Lite port holds its registers and starts its memory BIST. The lane `t1d_lane` is hardened once and placed four times in the top `t1d_array`.

![routed array](runs/t1d_array.png)

![routed lane](runs/t1d_lane.png)

Both pictures are made by `make picture-array picture-lane` (`flow/picture.tcl`) from the final DEF of each level. In the array the lanes are shown by their abstracts. The lane shows its four SRAMs along the north edge, the logic below them and the TopMetal1 supply straps.

**Status: release 5.0, not signed off: the array's mutant bar is one mutant short.** Release 5.0 lays out both levels again from the RTL. The lane's significance pass codes the candidates below a last-row significance in every case, and its scan reads two state words a cycle, two cycles ahead, so every block of the budget runs, case `searched` among them, decodes within the decode budget. `ID` reads 0x54314440. In a fresh clone of `21d690f`, `make signoff` ends SIGNOFF PASS at the lane and SIGNOFF OPEN at the array, whose mutant check catches 25 of 30 against 26, with every own check passed at both supply corners (record "Both levels: release 5.0" in `runs/release_5_0.rst`). The five survivors change no output that a port test of the array can see, and the sign-off's proofs of them give no answer; they stand in `signoff/pending`, so the release bars cannot pass, and `make signoff SIGNOFF_FLAGS=--release` was not run. Every mask is new, and the release record gives the SHA-256 of both final DEFs, the base of the next change in metal alone.

## Targets and results

Figures come from `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of `c40667f` (record "Both levels: release 5.0" in `runs/release_5_0.rst`), unless the row names another record in `runs/`. The supply rows give the fast and the slow corner.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C with 5% OCV, every mode | 7.407 ns, slack >= 0 | lane +0.128 ns, array +0.802 ns (release 4.0: +0.140 and +0.280 ns) | sign-off `slack` | yes |
| hold at slow, typical and fast, every mode | slack >= 0 | lane +0.118 ns, array +0.146 ns | sign-off `slack` | yes |
| timing flat across both levels, every mode | slack >= 0 | setup +0.128 ns (slow), hold +0.118 ns (fast) | own check `flat-timing` | yes |
| lane clock skew over all flip-flops, spares included, after routing at slow | at most 0.2 ns | 0.126 ns (mean arrival 3.278 ns); sign-off's `clock_skew_ns` 0.160 ns | `make lane-skew`, `runs/boundary_budget_tests.rst` | yes |
| block budget, D/1.5 + 64 cycles a pass | at most 100% | array 97.58%, lane 97.54%, both block `abb5` of case `searched` (release 4.0: 104.1%); case `boundary` 77.7% at worst | testbench `budget` runs, `runs/boundary_budget_tests.rst` | yes, on every block run |
| codestream rate, sustained workload | at least 250 Mbit/s | 448.6 Mbit/s | array testbench `workload` run | yes |
| outline, lane | at most 1.685e6 um2 | 3,073.9 x 548.1 um, 1.68482e6 um2; 53.8% starting utilization, held to 53% within 1% | sign-off `goals`, floorplan check | yes |
| outline, array | at most 8.0e6 um2, about 3:2 | 3,458.9 x 2,305.8 um (1.50:1), 7.975e6 um2 | sign-off `goals` | yes |
| channels between lanes | at most 25 um | 19.7 um | floorplan check | yes |
| edges, macro order and orientation, scan chains, layers | as planned | as planned | floorplan check | yes |
| static IR drop per rail at 1.25 times peak | 2% | fast 0.624%, slow 0.626% (worse rail, lane and top added) | own check `supply-peak` | yes |
| supply EM at 1.25 times peak | 70% of 60% of the LEF's DC figure | fast 0.903, slow 0.728 of that bound at worst (a lane's TopMetal1 strap); busiest tap fast 0.578, slow 0.466 | own checks `supply-peak`, `tap-currents`, `lane-straps` | yes |
| static IR drop and EM at the workload | 1.6% and 0.336 of the DC figure | fast 0.472% and 0.850, slow 0.474% and 0.685 | own checks `ir-total`, `supply-em` | yes |
| power at the workload | reported | lane 66.19 mW fast, 43.67 mW slow; array 275.0 mW fast and 181.3 mW slow, with each lane at 66.9 and 44.1 mW | sign-off `power`, `make signoff-slow` | yes |
| supply taps reachable from outside the outline | every tap | 12 of 12 on TopMetal2, clear to the edge in the abstract | own check `views-taps`, `runs/supply_taps.rst` | yes |
| clock trunks | twice minimum width from the port, tapered only at pins | every trunk of both levels | own check `clock-trunks`, `runs/clock_trunk_ports.rst` | yes |
| idle power | at most 15% of full load | fast 1.14% (2.93 mW), slow 1.21% (2.06 mW) | own check `idle-power` | yes |
| DRC and LVS | no marker | clean at both levels | sign-off `drc`, `lvs` | yes |
| RTL and equivalence | proved | both levels pass sign-off's `rtl` and `equiv` | sign-off | yes |
| proof in CI | proved | RTL against synthesized and synthesized against placed lane, both proved | `make ci-flow`, `runs/ci_flow.rst` | yes |
| mutants, all modules | 26 of 30 | lane 26 (its own testbench), array 25: its five survivors change no output that a port test of the array can see | sign-off `mutants`, `runs/release_5_0.rst`, `signoff/pending` | no: the array |
| mutants, control | 14 of 20 | lane 17, array 18 | sign-off `mutants` | yes |
| coverage | 90% of lines and branches | lane 99.8% and 99.3%, array 99.6% and 99.0% | sign-off `coverage` | yes |
| scan shift through all 21 chains, BIST and four-state reset on the final netlist | pass | pass, 3,899 shift edges; every spare flip-flop in its chain | own checks `scan-flush`, `bist-netlist`, `xcheck` | yes |
| lane testbench in four states, every run | pass | 12 of 12 runs pass | own check `lane-xcheck`, `runs/lane_xchecks.rst` | yes |
| array timing model against flat timing | within 25 ps | within 13.6 ps on every arc | own check `views-model` | yes |
| spare groups for changes in metal alone | a whole group within 300 um of every logic cell, inputs tied, outputs open, places kept from insertion | lane 29 groups, array 16, every logic cell within 280 um of a whole group; all kept | own check `spare-cells`, `runs/spare_cells.rst` | yes |
| spare flip-flops on `clk_ahb` near the AHB registers | at least 12 within 600 um of every AHB flip-flop (the plan's ECO section) | 16 on `clk_ahb`, at least 12 within 600 um (release 4.0: 16 and 12) | own check `spare-cells` | yes |
| spare flip-flops in the scan chains from the start | every one, chains of a clock within one flip-flop | lane 145 of 145 (chains of 1,279), array 64 of 64 (chains 138, 138, 138, 139 and 149) | own checks `spare-cells`, `scan-flush` | yes |
| metal revision in `ID[7:0]` | one tie cell a bit, of the revision's value, driving the `ID` read logic in the final netlist | revision 0x40: 8 of 8, bit 6 from its high cell, each with the cell of the other value 1.92 um away | own check `revision-ties` | yes |
| a change in metal alone on release 2.0's base | the stage's timing passes and sign-off's `frozen` in the change's own configuration | `eco/revision_11`: 1 net rerouted, Metal1 to Metal3, Via1 and Via2; timing as the base's; `frozen` 7 of 7; not built on releases 3.0, 4.0 and 5.0 | metal stage at `e611654`, `signoff/t1d_array_eco.toml`, `runs/release_2_0.rst` | yes, on release 2.0 |
| cycle bounds across the crossings with each synchronizer early and late | within the interface's bounds | every pair within its bound, the late run one `clk_ahb` edge behind the early one | testbench `sync_bounds`, `runs/block_done_tests.rst` | yes |
| `BLOCK_DONE` and crossing-bound tests on the RTL and the final array netlist | pass | pass, and fail on a netlist without `BLOCK_DONE` or with the mask's `core_alive_seen` half removed | sign-off `bench` and `faults`, own checks `block-done-netlist` and `block-count-wrap`, `runs/block_done_tests.rst` | yes |
| `scan_en` timed as the tester drives it, at both levels | slack >= 0 | capture mode: setup lane +1.580 ns, array +4.142 ns; hold as in the other modes | sign-off `slack`, `runs/scan_enable_timing.rst` | yes |
| BIST enable timed as data at the core clock, at both levels and flat | every path timed, slack >= 0 | every path from the sequencer's register to each lane's `bist_en` and on to the clock gate and every `*_BIST_EN` pin; flat setup +0.369 ns (slow), hold +0.214 ns (fast) at worst | own check `bist-enable-timing`, `runs/bist_enable_timing.rst` | yes |
| AHB transfers across an AHB reset, and the first read after it | carried out, a read returns a value its register held | tests `ahb_reset_bus`, `ahb_reset_cut` and `ahb_reset_first_read` pass, and failed on release 2.0 | array testbench `reset_ahb` run, `runs/sparse_and_ahb_reset_tests.rst` | yes |

## Closed and open

Closed for release 5.0, each with its record in `runs/`:

- A sample that became significant in the last row of a stripe during a significance propagation pass left its neighbours in the first row of the stripe below uncoded when the scan, in the cycle of that decision, stood at the start of the stripe below with nothing there to fetch, and every later decision of the block went wrong: block 0xE0CB decoded its second beat as [-23, 0, -55, -15]. The last row of the column in decode now counts as significant for the scan until the pass has coded it. Case `boundary` (40 blocks, that block first) is in both budget runs; 27 of its blocks decoded wrong on release 4.0 and none does now (`boundary_budget_tests.rst`).
- The decode budget is met on every block that the budget runs and a search took, case `searched` among them. The scan sends its addresses to the state memory in the cycle that picks the columns and reads a second column through port B, and the readout reads port B between write-backs. Block `abb5` of `searched` takes 97.58% of its budget at the array (was 104.1%), and it is the worst block of both budget runs, which now take `searched` and `boundary` too (`boundary_budget_tests.rst`). The state memory's clock leads the flip-flops by 1.0 ns for the new address path, and the lane's tree, built of inverters of size 8 and 16 with leaf clusters of at most 40 um behind inverters of size 4, keeps its flip-flops within 0.126 ns after routing (`make lane-skew`) and draws 66.19 mW at the workload at fast, against 58.96 mW in release 4.0.
- Both levels are laid out again, and `ID` reads 0x54314440 (build 4 of all layers, `release_5_0.rst`). A review of the plan's changes found five faults, rows S1 to S5 of `doc/design_review.rst`, each fixed or answered.

Open for release 5.0:

- The array's mutant check catches 25 of 30 mutants over all modules, against the bar of 26. Mutants 16 (a codeword read register's bit set while it holds), 21 (a bit of a refinement context that is always 0) and 26 (a wrap of the context stage's queue pointer that it never reaches) are equivalent, mutant 15 leaves the top datapath's clock running when it could stop, and mutant 19 lets lane 0 leave reset an edge early while every input that it has comes from top logic still in reset. No port test can see them, and the sign-off's proofs of all five gave no answer, also with `patience = 4`. Release 4.0's draw held 15, 16, 19 and 21 too; mutant 26 comes with the new queue fill. The row stands in `signoff/pending`, so the array ends SIGNOFF OPEN and the release bars cannot pass (`release_5_0.rst`, section "Mutants at the array").

Closed for release 4.0, each with its record in `runs/`:

- The lane's significance pass fetched every column whose stripe, or the stripe above or below, held a significant sample anywhere, and the cleanup pass sent a second column with the first only where neither stripe beside it held one in that column, so a block whose samples lie in row 1 or 2 of some stripes spent a cycle on every column of the stripes beside them: 113.8% of its budget for the LH block with 2047 in every column of row 1 of stripes 1, 4 and 7. Both now take the last row of the stripe above and the first row of the stripe below from the row maps, the only rows of those stripes that border the stripe, with a significance just decided forwarded until the map holds it. Case `stripes` (34 blocks, that block first) is in both budget runs; on release 3.0 it failed them with 17 blocks over their budget, and now its worst block takes 91.3% and its first 76.0% at the array (`stripes_budget_tests.rst`).
- Both levels are laid out again and signed off with the release bars, and `ID` reads 0x54314430 (build 3 of all layers). The lane's repair on global routes aims 0.4 ns ahead for what the decode loop loses to the routed wires, the repair after routing routes again a clock trunk that the router tapered away from its pins, and the array's stages take the lanes' timing views as inputs (`release_4_0.rst`).

Open for release 4.0, closed in release 5.0:

- The decode budget was not met for every block: the four blocks of case `searched` took 100.4% to 104.1% of their budgets, and no sign-off run took them (`stripes_budget_tests.rst`).

Closed for release 3.0, each with its record in `runs/`:

- A lane pass read the state word of every column that held a significant sample or had been visited, with both neighbours of every column with work, one read a cycle, so a 32x32 block with one sample of full magnitude in every third column of each stripe decoded in 108.5% of its budget. The refinement pass now fetches and reads only its own columns, and a first refinement takes the rows beside it from the window or, where the neighbour column holds no significant sample, from two row-map bits that the column carries; the cleanup pass no longer reads a column that it needs only as a neighbour and that holds no significant sample. The report's block decodes in 90.3% of its budget, the worst block of the budget runs, case `isolated` included, in 96.3%, and the worst of 471 random sparse blocks in 97.1% (`sparse_and_ahb_reset_tests.rst`).
- The AHB port keeps an address phase that the bus takes while the AHB domain is in reset and carries it out when the domain leaves reset, with its data phase held until then. A transfer whose data phase the reset cuts ends as if it had been carried out before the reset (a write, whose value the reset clears) or after it (a read, which returns what its register holds then). `ahb_hreadyout` rises on the sixth `clk_ahb` edge after `rst_ahb_n` rises, once the `STATUS` and `BLOCK_COUNT` synchronizers hold the core's values even when they resolve a cycle late, so the first read after an AHB reset returns them. Tests `ahb_reset_bus`, `ahb_reset_cut` and `ahb_reset_first_read` failed on release 2.0 and pass (`sparse_and_ahb_reset_tests.rst`).
- The BIST enable is timed as data in every mode at both levels, in flat timing and in the metal stage's timing: no mode holds the lanes' `bist_en` or the SRAMs' `*_BIST_EN` by case analysis, and each `*_BIST_EN` pin, which the SRAMs' Liberty leaves without a check, has a data check of its own. Own check `bist-enable-timing` finds every such path timed in the core clock's modes and failed on release 2.0's constraints (`bist_enable_timing.rst`).
- The interface and the integration notes state the counts that a reader had to guess, from the RTL: the lane enables' bound, the windows in which an event may be lost, the BIST bound from the later of the `START` write and the last beat waited for, `ahb_irq`'s edge, the edges of `FEEDER_BUSY`, `LANE_BUSY`'s dip, the codestream rate, an empty last beat, and a block whose `R` exceeds `L`.
- Both levels are laid out again and signed off with the release bars, and `ID` reads 0x54314420 (build 2 of all layers). The lane keeps the outline of its frozen RTL, widened to its outline limit, and the floorplan check holds its starting utilization to 53% within 1% (53.8%).

Nothing is open for release 3.0.

Closed for release 2.0, each with its record in `runs/`:

- Both levels are built from the RTL through every stage by `make gds`, and every mask is new. Release 2.0 is signed off at both levels with the release bars (`release_2_0.rst`). The array's `[frozen]` table and the committed routed DEFs of release 1.2 are gone; release 1.3 is rebuilt from its own commit (below).
- Power, drop, EM and idle power are judged at the fast corner, which draws the most current, in each level's own configuration, and at the slow corner in a `_slow` configuration of each level (`make signoff-slow`), with the lanes counted at the array at their own figure at that corner. The own supply checks read one corner at a time, fail on a run taken at another corner, and failed on bad inputs at both corners. Release 1.3's layouts met every supply target at both corners (`supply_corners.rst`). Release 2.0's first build missed EM at 1.25 times peak at fast, 1.025 of the bound at a flip-flop's pin shape that carried both `clk_ahb` port buffers' current to a VSS strap 30 um away; the columns' straps now start at their outer edges (design review row R11, the plan's supply section).
- `ID` read 0x54314410 in release 2.0. `REVISION[7:4]` counts builds of all layers and `REVISION[3:0]` changes in metal alone on the current build, so software still finds `ERR[4]` by a revision other than 0x00 (`doc/interface.rst`). The placement stage and own check `revision-ties` take a tie cell of either value for each bit from `REVISION` in `flow/settings.mk`, and both failed on a bit tied the wrong way (`make revision-flow-selftest`, `make revision-ties-selftest`).
- The metal stage starts from make's own rebuild of the released array at eight threads, checked against the release record's SHA-256, and builds each change from a folder of patches in `eco/` applied to a copy of the RTL and testbench, with its own sign-off configuration (`signoff/t1d_array_eco.toml`). `eco/revision_11` was built once on release 2.0's base, and its timing and `frozen` passed (`release_2_0.rst`, section "A change in metal alone on this base"; `metal_stand_in.rst`).
- The lane's clock skew is 0.135 ns over all its flip-flops after routing at slow, against 0.648 ns. The free-running flip-flops hang on a branch of their own, delayed to the gated flip-flops' mean, and the gated tree is built of inverters of size 4 to 16 with at most 150 um between cells (`lane_clock_skew.rst`). `make lane-skew` measures it and failed on three bad inputs. The array's tree was read the same way (`make array-skew`): its `clk_core` flip-flops spread 0.325 ns between its two columns, `clk_ahb` 0.028 ns.
- Spare flip-flops sit in the scan chains from the start at both levels, so a change in metal alone keeps every chain's length, and the array's groups hold 8 flip-flops, half of them on `clk_ahb` near the AHB registers: 21 in all and at least 17 within 600 um of every AHB register, against the 12 that the plan's ECO section derives from two changes of release 1.3's size. Own check `spare-cells` holds both and failed on the bad inputs.
- Setup margins rose above release 1.3's (lane +0.136 ns, array +0.919 ns, flat hold +0.110 ns). The mutant bars hold on sign-off's draw (lane 26 of 30 and 16 of 20, array 26 and 19). The plan's changes had one review before the layout work (`doc/design_review.rst`, rows R1 to R11).

Nothing is open for release 2.0.

Closed for release 1.3, each with its record in `runs/`:

- Release 1.3 is signed off at both levels with the release bars, its layouts unchanged from `ed396ad` (`release_1_3.rst`). The lane's `[frozen]` and its pending row are withdrawn: the lane does not change in this release, so the check has nothing to compare and was never needed, and the row's 'tool:' reason was wrong. `make base-lane` is the evidence that the lane is release 1.2's.
- The metal stage's last step times the patched array in every sign-off mode at the slow and fast corners, one corner a session, writes the patch's own paths to `metal/timing.txt` in the change's build folder and fails on a negative slack or an input that it cannot read. A 2 mm detour on the tightest patch net fails it, in `make metal-timing-selftest` and as a fault that sign-off plants in every run (doc/design_review.rst, row M14).
- Every cycle bound of the interface that rests on a synchronizer now holds when the synchronizer resolves a cycle late. `ERR`'s error bits read 1 from the fifth `clk_ahb` edge after the `clk_core` edge that raises them, a change of `STATUS` or `BLOCK_COUNT` shows from the fourth, and `BLOCK_COUNT` reads 0 from the fourth edge after a core reset. `ERR.BLOCK_DONE`'s fifth edge and `BIST_BUSY`'s 8 cycles already held. Testbench `sync_bounds` runs each bound with its synchronizer early and late (row M15).
- The `core_alive_seen` half of `BLOCK_DONE`'s mask is told apart by `block_done_alive`, and sign-off's `faults` check plants a fault that removes it in every run (row M16). The count's step from 0xFFFFFFFF to 0 is tested by `block_count_wrap` on the RTL and the final netlist (row M17).
- Own check `port-references` states on every run the modes that it leaves out, the array's capture mode with its reason, and fails on a sign-off mode that it neither times nor lists (row M18).
- `ERR[4]`, `BLOCK_DONE`, is set each time `BLOCK_COUNT` advances, with `IRQ_EN[4]` as its enable into `ahb_irq`, and `ID` reads 0x54314401. The AHB side keeps the count's two lowest bits, so that two blocks counted on consecutive core edges still set it, behind a mask of core resets and of the AHB domain's first cycles. Directed tests of each rule pass on the RTL and on the final array netlist and fail on release 1.2 (`block_done_tests.rst`). A review of the change before the patch gave rows M1 to M12 of `doc/design_review.rst`.
- The change is made in metal alone on release 1.2's array, by a scripted stage (`make metal-array`) that checks the base's SHA-256, maps the new logic onto six spare flip-flops and 23 spare gates of groups 01, 05 and 06, stitches the flip-flops into scan chain 20, moves revision bit 0 to its high tie cell and routes the 89 touched nets on Metal1 to Metal5 alone, and makes the same patch in every run (`release_1_3.rst`). The plan's ECO section names the spares, nets and connections.
- `scan_en` is timed in a capture mode at both levels, at the shift period, in the flow and in sign-off, and neither shows a failing path (`scan_enable_timing.rst`).
- The lane testbench's checks of unknown values fire in a four-state run of the bench, own check `lane-xcheck`, and were seen to fire on injected unknowns (`lane_xchecks.rst`).

Nothing is open for release 1.3.

Closed for release 1.2:

- Both levels carry groups of spare cells for changes in metal alone, inserted after global placement and fixed: 20 gates of the level's own mix, a strong buffer, a delay cell, two diodes and up to six flip-flops on the clocks of the logic around each group, all tied off (`spare_cells.rst`). The plan's ECO section sizes them and had a review of its own (`doc/design_review.rst`, rows E1 to E12). The integration notes say how a change is made on this base.
- `ID[7:0]` is a metal revision. Each bit is driven by a tie cell of its own, placed beside the `ID` read logic with a high tie cell abutting it, so a bit changes on Metal1, Via1 and Metal2 alone. This is the release's only change to the RTL.
- The current in the lanes' TopMetal1 straps, which neither level's drop analysis solves, is bounded from the array run's currents at 1.25 times peak, 0.729 of the EM bound at worst (`lane_straps.rst`).
- The rise of the lane's clock skew in release 1.1, from 0.164 to 0.199 ns, is traced to the west trunk, which the router redrew with twice the vias after the port budgets changed repair (`lane_clock_skew.rst`).
- The clock gates are held in place while the tree is built, because with spare flip-flops on its tree the array's datapath gate had moved across the die.


## Known weaknesses

- The decode budget is met on every block that was run, and not proven for every legal block. A column with work takes a decode cycle at least, and in the refinement pass a write of the single-port `u_mag` too, so a pass whose columns carry one decision each runs at one decision a cycle or slower, and a block stays within its budget through the other passes of its bit-planes. The worst blocks known have one sample of full magnitude in nearly every stripe column: `abb5` of case `searched` takes 97.58% at the array and 97.54% at the lane, and a search of about 57,500 blocks of that kind on the release's RTL found none above 97.7% in the lane testbench (`runs/boundary_budget_tests.rst`). Pairs of decisions are still not formed across a column boundary. A block decoded while the previous block's readout runs waits where it would write a column that the readout has not read, so a one-pass block whose only sample lies in column 255 takes about 108% of its budget behind a block that wrote every column; the interface takes the decode time on an otherwise idle array (`doc/design_review.rst`, row S1).
- The AHB port keeps its captured address phase in flip-flops without the AHB reset. Nothing tells a write waiting through an AHB reset from their unknown state at power-up, so such a write is cleared while the core domain is in reset too: it may be lost if `rst_core_n` is low at any time from five cycles before its address phase until `ahb_hreadyout` rises. Both resets must be held low together for at least three `clk_ahb` edges at power-up and after scan (`doc/integration.rst`). In simulation `ahb_hrdata` may be unknown between the third and seventh `clk_ahb` edge after power-up while no transfer is open, and test `ahb_reset_cut` passes a cut write that was dropped as well as one carried out.
- The SRAMs' Liberty gives `*_BIST_EN` no check, so each pin's setup (0.974 ns) and hold (1.380 ns) are the largest that the views give any pin it selects, not the maker's figures. Two multicycle settings put that data check on the normal edges; their ground is that each enable is a register output on the SRAM's own clock, which own check `bist-enable-timing` shows by timing every such path (`runs/bist_enable_timing.rst`).
- The lane's die is 1.68482e6 um2 against its outline limit of 1.685e6 um2, its starting utilization 53.8% against the floorplan check's 54%, and its placed utilization of 60.5% is 6.7 points above the starting one, against the check's 7. A lane that grows by about 0.3% of its cells breaks either. The lane's decode loop sets its setup slack, and builds of the RTL of this release ended the flow's repair after routing between -0.12 and +0.06 ns with the same scripts, by the placement alone (`runs/runs.rst`); sign-off reads +0.128 ns on the released layout. The lane's repair on global routes aims 0.4 ns ahead, and in this build the routed wires took 0.3 to 0.5 ns of it. The repair after routing takes the stray tapers of the clock trunks from the own check `clock-trunks` run on the routed layout and routes those trunks again beside a blockage. The registers of `lane_ctx`'s pass kind and subband take no reset, because placement puts them 1.5 ns of buffers past their leaf of the reset tree; the lane bench in four states passes with them. The repair after routing runs its setup repair once more with `test_mode` at 1, the only way it sees the resets' port paths of scan shift.
- In release 5.0's build the array has 16 spare flip-flops on `clk_ahb`, and at least 12 of them lie within 600 um of every AHB register, the plan's 12 with none to spare. The array's `clk_core` and its datapath's gated clock have 6 each within 600 um of every one of their flip-flops, which `spare-cells` reports and does not bound. A change inside the lane's decode loop or on an SRAM read path cannot take a spare gate at its present slack, and a change that needs a new signal between the top and the lanes has no spare lane port (`doc/plan.rst`, ECO). A spare flip-flop in a scan chain is shifted in every test, and a change that uses one must keep its scan links, which the metal stage does.
- The lane's tree sets its free-running flip-flops 0.21 ns behind the gated mean at the clock stage, a lag measured on two builds of one tree; nothing at the clock stage foresees a different shift, and only `make lane-skew` after routing catches it. Routing adds more delay to the lane's long inverter chains than the tree builder's estimate gives, more at the west end than at the east: with inverters of size 4 on the trunks and unbounded leaf clusters, three builds of this release's RTL spread 0.218 to 0.277 ns after routing, and the tree of size-8 and size-16 trunks with leaf clusters of 40 um behind size-4 inverters gives 0.126 ns on the released layout. That tree draws 19.1 mW at the workload at fast, against 13.6 mW in release 4.0 (`runs/boundary_budget_tests.rst`). The bound of 0.2 ns holds at slow alone. The array's `clk_core` flip-flops spread 0.251 ns, which no limit bounds (`make array-skew`, run by hand on the record run's layout).
- The lane draws 66.19 mW at fast and 43.67 mW at slow, under the 66.9 and 44.1 mW that the array counts for each lane at those corners; release 4.0's lane drew 58.96 and 38.96 mW. Its tree draws 5.6 mW more, and the state memory reads in every fetch cycle with room in the queue, 3.75 mW for all four SRAMs against 2.47. The worst EM at 1.25 times peak is 0.903 of the bound, at fast, on the TopMetal1 jumper of the lane VSS strap at x 1,752.72 um where it meets its south bar. The factors for 1.25 times peak are those measured at the typical corner, and sign-off holds the first 12 um of each VDD tap's lead at the supply, so that piece of drop (0.045% at 1.25 times peak at typical) is added by hand. Sign-off's drop limits at the workload divide by 1.25, while the lane's and the array's peak factors are 1.273 and 1.328, so `supply-peak` alone holds the 2%. The slow corner's run is `--only power,ir`, so it ends SIGNOFF PARTIAL by design.
- No change in metal alone has been built on release 3.0's or 4.0's base. `eco/revision_11` and `eco/release_1_3_revision_03` apply to the RTL of releases 2.0 and 1.3 alone and run at `e611654` and `324dbfd`; `make metal-array` now needs `ECO=NAME`. `eco/revision_11` was built on release 2.0's base in a working copy whose build held the release's stamps, not in a fresh clone, and only sign-off's `frozen`, `structure`, `equiv`, `rtl`, `routing`, `antenna`, `bench` and `faults` groups ran on it. The own checks of `make signoff` (`spare-cells`, `revision-ties`, `scan-flush` and the rest) read the base's build in `build/t1d_array/`, and none of them runs on a change's layout in `build/t1d_array_eco/`. A change that only moves tie cells has no timed patch net, so its detour fault goes on the net into the worst end point.
- The metal stage's timing fails on a negative slack, but it times with the flow's extraction and the flow's reading of the port budgets, not sign-off's. On release 2.0's base it read setup +0.766 ns where sign-off's `slack` check read +0.919 ns, and on release 1.3's first patch the flow's report gave -1.214 ns against sign-off's -1.255 ns, so a patch within some tens of picoseconds of zero can pass the stage and still fail in sign-off. Its report gives the worst path to each end point through each patch pin, not every path, and its bad input is a detour written into the extraction, not a routed wire.
- The step of the count from 0xFFFFFFFF to 0 needs a module beside the testbench that deposits a count inside the design, so `block_count_wrap` runs in `make block-count-wrap` (RTL) and `make block-done-netlist` alone, and not in sign-off's `bench` or `gatesim`. The crossing bounds are simulated with each synchronizer resolving early and late by placing a `clk_ahb` edge on the changing `clk_core` edge or a picosecond after it, which models the late case at an exact coincidence alone. `SEG_ERR`, `PKT_ERR` and the BIST done toggle share `HDR_ERR`'s synchronizer and `LANE_BUSY` shares `FEEDER_BUSY`'s, and they were not timed one by one; no testbench times the lane enables' bound; no run releases a reset on a clock edge, and the counts from a reset's rise assume that the rise meets the synchronizer's recovery time (`runs/block_done_tests.rst`).
- The array's flow from the RTL builds release 4.0 with revision 0x30. The placement stage and own check `revision-ties` take a tie cell of either value for each bit from `REVISION` in `flow/settings.mk`, but the RTL's `tie_low` and `tie_high` wrappers are set to match it by hand, and a mismatch only stops the placement (`make revision-flow-selftest`).
- In capture mode `clk_ahb` must rise 20 ns after `clk_core`, half the shift period, because some paths between the two domains race when both rise together; that is a requirement on the tester (`doc/integration.rst`, Test). Own check `port-references` leaves out the array's capture mode, in which the two-corner session picks another `clk_ahb` register than a session at one corner, and says so on every run (`checks/physical.mk`).
- The lane's mutant bar is met with no mutant to spare, and most branches of the MQ decoder's paired look-ahead shift tables have no directed test (`runs/mutants.rst`). The lane testbench's checks of unknown values can fail only in own check `lane-xcheck`, which runs the bench in four states on the RTL and not on the lane's netlist, and its check of unknown beats catches nothing that the data comparison misses (`runs/lane_xchecks.rst`).
- The chip must feed all twelve supply taps, at both edges. Fed from the south alone, a jumper reaches 1.44 of its EM bound and the drop at the workload exceeds the top's share (`doc/design_review.rst`, supply taps, case 2).
- The written two-corner SDC files differ from the files of one corner by up to 157 ps when timed at one corner alone. A session that holds one corner must read the file of that corner (`doc/integration.rst`). Sign-off's extraction and the flow's still differ, by up to 51 ps of port setup slack at slow on the lane (`runs/port_budgets.rst`), which the flow's margins cover and no check bounds.
- The `limits` case kept only 0.1% of margin on the lane's throughput testbench (`tb/lane_tb.sv`) when the window size was chosen (`runs/lane_window_cols.rst`).
- The proof from synthesis to layout leaves out pulses on clocks and resets, and the proof from the RTL takes the RTL's unknown values as don't-cares, which rests on the ring pointers' wrap at five.
- Density was not checked and no metal fill was added. The stricter antenna deck of the sign-off guide runs by hand, outside `make signoff`, and found no marker on release 1.3's array (`runs/release_1_3.rst`).
- The top's west and east columns are lightly filled: the top has about 3,200 cells of its own against the 12,000 first planned, and the lane 42,600 against 16,000.
- The memory fault model plants stuck bits at single addresses only, and the checks at 1.25 times peak take their peak from fixed scale factors measured on quarters of the workload run.
- The interface's decode-time counts, at the array's ports and at the lane's, pin the lane's present timing.

## Release 5.0

Release 5.0 is not signed off, and every mask of both levels is new. From fresh clones on empty build folders beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` (of `c40667f`, which wrote `runs/signoff.csv`) and `make signoff` (of `21d690f`) were run, and their verdicts are in `runs/release_5_0.rst`. The lane ends SIGNOFF PASS in both. The array fails on its mutant check alone in the record run and ends SIGNOFF OPEN in the run of `21d690f`, which holds the check's row in `signoff/pending`. Every own check passes at both supply corners, and both clones built the same final DEFs. The release record gives the SHA-256 of both final DEFs (lane `6fde76af…`, array `813ef40b…`), which the metal stage checks before it builds a change in metal alone.

## Release 4.0

Release 4.0 is signed off at `9ed54e9`, and every mask of both levels is new. From fresh clones on empty build folders beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` (of `e586729`, which wrote `runs/signoff.csv`), `make signoff` and `make signoff SIGNOFF_FLAGS=--release` were run, and their verdicts are in `runs/release_4_0.rst`. Both levels end SIGNOFF PASS in all three, with the release bars too, `signoff/pending` is empty, every own check passes at both supply corners, and the three clones built the same final DEFs. The release record gives the SHA-256 of both final DEFs (lane `9c2377ae…`, array `94314435…`), which the metal stage checks before it builds a change in metal alone. Sign-off's testbench runs pass; the blocks of case `searched`, over their decode budget, are in none of them.

## Release 3.0

Release 3.0 is signed off at `966f1ec`, and every mask of both levels is new. From fresh clones on empty build folders beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` (of `060ad68`, which wrote `runs/signoff.csv`), `make signoff` and `make signoff SIGNOFF_FLAGS=--release` were run, and their verdicts are in `runs/release_3_0.rst`. Both levels end SIGNOFF PASS in all three, with the release bars too, `signoff/pending` is empty, every own check passes at both supply corners, and the three clones built the same final DEFs. The release record gives the SHA-256 of both final DEFs (lane `e38c1e62…`, array `44492770…`), which the metal stage checks before it builds a change in metal alone.

## Release 2.0

Release 2.0 is signed off at `ebea56e`, and every mask of both levels is new. From fresh clones on empty build folders beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` (of `a1866d1`, which wrote `runs/signoff.csv`), `make signoff` and `make signoff SIGNOFF_FLAGS=--release` were run, and their verdicts are in `runs/release_2_0.rst`. Both levels end SIGNOFF PASS in all three, with the release bars too, `signoff/pending` is empty, every own check passes at both supply corners, and the three clones built the same final DEFs. The release record gives the SHA-256 of both final DEFs (lane `8879d70b…`, array `7c03b579…`), which the metal stage checks before it builds a change in metal alone.

## Release 1.3

Release 1.3 is rebuilt from its own commit with `git checkout 324dbfd && make gds` on an empty build folder at eight threads, which takes the array from the copy of release 1.2's routed base that the commit holds. Later commits hold no routed base and no longer build release 1.3's array.

Release 1.3 is signed off at `324dbfd`, whose layouts are byte for byte those of `ed396ad`: both final DEFs have the SHA-256 of the release record (lane `74e3d438…`, array `15460435…`). After `ed396ad` the lane's `[frozen]` and its pending row were withdrawn, the metal stage was given its own timing step, the interface's crossing bounds were corrected and tested with each synchronizer early and late, and `BLOCK_DONE`'s wrap and the `core_alive_seen` half of its mask were tested; no cell, wire or constraint of either layout changed. From fresh clones of `324dbfd` on empty build folders beside the locked limits, `make signoff` and `make signoff SIGNOFF_FLAGS=--release` ran side by side, and both levels ended SIGNOFF PASS in both, with the record check passing on the figures of `6d1c009` (`runs/release_1_3.rst`, section "Sign-off of the unchanged layouts").

Before that, release 1.3 was `ed396ad`: `ERR.BLOCK_DONE` and `IRQ_EN[4]`, with metal revision 0x01, made in metal alone on release 1.2's base. The masks that it remakes are Metal1 to Metal5 and Via1 to Via4 of the array, from `make mask-list` (`runs/release_1_3_masks.txt`); the lane's masks are all release 1.2's. From fresh clones on empty build folders beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` (of `6d1c009`, which wrote `runs/signoff.csv`), `make signoff` and `make signoff SIGNOFF_FLAGS=--release` were run, and their verdicts are in `runs/release_1_3.rst`. Both levels end SIGNOFF OPEN in the record and plain runs and SIGNOFF FAIL with the release bars, on the lane's `frozen` row alone (the array's `levels` check reads the lane's verdict); every own check passes in all three, and the three gave the same final DEFs. A first round of these runs, before `6d1c009`, gave three different patches, since the metal stage walked a set in the order of the interpreter's hash seed; one missed setup by 1.255 ns, and the stage now makes the same patch in every run. The release record gives the SHA-256 of both levels' final DEFs as the start of the next change in metal alone.

## Release 1.2

Release 1.2 is `8ef26cb`. From fresh clones on empty build folders beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` (of `e774b64`, which wrote `runs/signoff.csv`), `make signoff` and `make signoff SIGNOFF_FLAGS=--release` were run, and their verdicts are in `runs/release_1_2.rst`. Both levels end SIGNOFF PASS in all three, with the release bars too, every own check passes, and the three runs gave the same final DEFs. The release record gives the SHA-256 of both levels' final DEFs, which `make gds` rebuilds byte for byte from the release commit on eight threads, as the start of the next change in metal alone.

## Release 1.1

Release 1.1 is `06ddcca`. From fresh clones on empty build folders beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` (of `b78d010`, which wrote `runs/signoff.csv`), `make signoff` and `make signoff SIGNOFF_FLAGS=--release` were run, and their verdicts are in `runs/release_1_1.rst`. Both levels end SIGNOFF PASS in all three, with the release bars too, and every own check passes. The three runs gave the same final DEFs. The hand-off views in `build/views/` come from the final layouts of those runs (`make views`).

## Release 1.0

Release 1.0 is `c55af2e`, and its record is `runs/release.rst`. It was not signed off: the lane's mutants reached 25 of 30 with the array's testbench, and the array's `levels` check waited on the lane.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test and the lane testbench in four states with its selftest, synthesizes and places the lane, holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL, runs the sign-off command's early checks on both levels, and runs the testbench, mutants and coverage under the sign-off command.

| command | result |
|---|---|
| `make gds` | both levels from the RTL to GDS under `build/`, through the ECO stage (`make eco-lane`, `make eco-array`); it never applies a change in metal |
| `make signoff-slow` | power and drop of both levels at the slow corner, from each level's `_slow` configuration, which `make signoff` runs after the levels' own runs at the fast corner |
| `make lane-skew` | the lane's clock skew at slow over its gated and free-running flip-flops and all together, failing above 0.2 ns (`make lane-skew-selftest` gives it three bad inputs); `make array-skew` reads the array's flip-flops the same way, with no bound |
| `make eco-array` | the array from the RTL through its repair after routing |
| `make revision-flow-selftest` | the placement of the revision cells on a copy of the placed array with a revision whose bit 0 differs from the netlist's, which must stop it |
| `make metal-array ECO=NAME` | the change in metal alone of `eco/NAME` on the base that `make eco-array` rebuilds at `THREADS=8` (any other count is refused), once the base's final DEF matches the SHA-256 of the release record (`BASE_RECORD`, `runs/release_5_0.rst` by default); the patches are applied to a copy of the RTL and testbench, and every result goes to `build/t1d_array_eco/` (`make gds-metal` adds the GDS, `make signoff-metal` signs it off with `signoff/t1d_array_eco.toml`) |
| `make metal-timing` | the metal stage's last step alone, on the routed change: every sign-off mode at the slow and fast corners, each corner in a session of its own, into `build/t1d_array_eco/metal/timing.txt`, failing on a negative slack (`make metal-timing-selftest` gives it a 2 mm detour on the tightest patch net, or on the net into the worst end point if the patch has no timed net, and three inputs that it cannot read, each of which must fail it) |
| `make block-count-wrap` | `BLOCK_COUNT`'s step from 0xFFFFFFFF to 0 on the RTL, with a module beside the testbench that loads the count (`make block-done-netlist` runs it on the final netlist; `make sims-selftest` runs each simulation check on its bad input) |
| `make mask-list` | the layers on which the change's final DEF differs from the base's, into `runs/NAME_masks.txt` (`MASK_LIST`) |
| `make patch-list` | the change's spares, pins and nets into `doc/metal_patch.inc` (`PATCH_LIST`), which the plan's ECO section includes |
| `make base-check-selftest` | the check of a DEF against the release record's SHA-256, on two bad inputs that must fail it |
| `make signoff` | every level rebuilt, the sign-off command on each, its slow corner's power and drop, then the project's own checks, the supply's at both corners (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make lane-xcheck` | every run of the lane testbench on the RTL in the four-state simulator (`make lane-xcheck-selftest` injects two unknowns that must fail it) |
| `make views` | the array's hand-off views in `build/views/` |
| `make views-check` | the written constraints and the array's timing model against flat timing, and a clear way out for every supply pin of the abstracts |
| `make supply-peak` | supply drop and EM at 1.25 times peak, the array's taps and the lanes' TopMetal1 straps included |
| `make worst-paths` | the ten worst endpoints of every mode and corner into `runs/worst_paths.rst` |
| `make spare-cells` | the spare groups of both levels against their insertion lists: a whole group within 300 um of every logic cell, inputs tied, outputs open, cells and places kept, each spare flip-flop traced to its clock and to its place in its scan chain, the spare flip-flops of each clock within 600 um of every cell, and at least 12 on `clk_ahb` within 600 um of every AHB register |
| `make spare-list` | the spare groups of both levels into `doc/spare_groups.rst` |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/` |

The project needs the sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/`. The tools that run each step, their versions and the files that name them are in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Documents

The interface (`doc/interface.rst`) specifies the ports, the code-block header, the coefficient format, the registers and the cycle counts that verification checks. The plan (`doc/plan.rst`) specifies the structure, the floorplan and the clocking, the design review (`doc/design_review.rst`) lists the failing cases found in the plan, their fixes and their results at the release, and the integration notes (`doc/integration.rst`) describe the hand-off views and what the block leaves to the chip. The list of spare cell groups (`doc/spare_groups.rst`) gives the place and the flip-flops' clocks of every group of both levels, for changes in metal alone. Run records are in `runs/`, with the table of runs in `runs/runs.rst`.
