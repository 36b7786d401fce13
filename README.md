# Lachute-T1D

Lachute-T1D is the JPEG 2000 tier-1 (EBCOT) code-block decoder array of a cinema media-block decoder, on IHP SG13G2 at 135 MHz. It takes code-blocks from the tier-2 parser on a 64-bit AXI4-Stream port, decodes them in four identical lanes, each with two MQ decisions a cycle and four SRAMs, and hands four 20-bit coefficients a cycle to the wavelet stage. An AHB-Lite port holds its registers and starts its memory BIST. The lane `t1d_lane` is hardened once and placed four times in the top `t1d_array`.

![routed array](runs/t1d_array.png)

![routed lane](runs/t1d_lane.png)

Both pictures are made by `make picture-array picture-lane` (`flow/picture.tcl`) from the final DEF of each level. In the array the lanes are shown by their abstracts. The lane shows its four SRAMs along the north edge, the logic below them and the TopMetal1 supply straps.

**Status: release 1.3, signed off.** Release 1.3 adds `ERR[4]`, `BLOCK_DONE`, with its enable `IRQ_EN[4]`, and the metal revision 0x01 (`ID` reads 0x54314401), made in metal alone on release 1.2's base: the array's final DEF differs from release 1.2's on Metal1 to Metal5 and Via1 to Via4 alone, and the lane's is release 1.2's byte for byte. In fresh clones of `324dbfd`, `make signoff` and `make signoff SIGNOFF_FLAGS=--release` end SIGNOFF PASS at both levels, with `signoff/pending` empty and every own check passed (record "Both levels: release 1.3" in `runs/release_1_3.rst`, section "Sign-off of the unchanged layouts"). The lane is signed off as in release 1.2, without a `frozen` check, since it does not change; at `324dbfd`, `make base-lane` shows that its final DEF is release 1.2's. Both final DEFs have the SHA-256 that release 1.3's record gives, so the layouts are those of `ed396ad`.

## Targets and results

Figures come from `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of `6d1c009` (record "Both levels: release 1.3" in `runs/release_1_3.rst`), unless the row names another record in `runs/`. The sign-off runs of `324dbfd` built the same layouts and passed the record check on those figures. The lane's layout is release 1.2's.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C with 5% OCV, every mode | 7.407 ns, slack >= 0 | lane +0.085 ns, array +0.216 ns | sign-off `slack` | yes |
| hold at slow, typical and fast, every mode | slack >= 0 | lane +0.092 ns, array +0.167 ns | sign-off `slack` | yes |
| timing flat across both levels, every mode | slack >= 0 | setup +0.083 ns (slow), hold +0.046 ns (fast) | own check `flat-timing` | yes |
| block budget, D/1.5 + 64 cycles a pass | at most 100% | array 89.3%, lane 89.1% | testbench `budget` runs | yes |
| codestream rate, sustained workload | at least 250 Mbit/s | 415.8 Mbit/s | array testbench `workload` run | yes |
| outline, lane | at most 1.685e6 um2 | 3,065.3 x 548.1 um, 1.680e6 um2 | sign-off `goals` | yes |
| outline, array | at most 8.0e6 um2, about 3:2 | 3,458.9 x 2,305.8 um (1.50:1), 7.975e6 um2 | sign-off `goals` | yes |
| channels between lanes | at most 25 um | 19.7 um | floorplan check | yes |
| edges, macro order and orientation, scan chains, layers | as planned | as planned | floorplan check | yes |
| static IR drop per rail at 1.25 times peak | 2% | VDD 0.495%, VSS 0.598% (lane and top added) | own check `supply-peak` | yes |
| supply EM at 1.25 times peak | 70% of 60% of the LEF's DC figure | 0.881 of that bound at worst (array Metal1 VSS rail in the west column); lane TopMetal1 straps 0.729; busiest tap 0.467 | own checks `supply-peak`, `tap-currents`, `lane-straps` (`runs/lane_straps.rst`) | yes |
| static IR drop and EM at the workload | 1.6% and 0.336 of the DC figure | 0.454% and 0.830 of the bound | own checks `ir-total`, `supply-em` | yes |
| supply taps reachable from outside the outline | every tap | 12 of 12 on TopMetal2, clear to the edge in the abstract | own check `views-taps`, `runs/supply_taps.rst` | yes |
| clock trunks | twice minimum width from the port, tapered only at pins | every trunk of both levels | own check `clock-trunks`, `runs/clock_trunk_ports.rst` | yes |
| idle power | at most 15% of full load | 1.67% (3.22 mW) | own check `idle-power` | yes |
| DRC and LVS | no marker | clean at both levels | sign-off `drc`, `lvs` | yes |
| RTL and equivalence | proved | both levels pass sign-off's `rtl` and `equiv` | sign-off | yes |
| proof in CI | proved | RTL against synthesized and synthesized against placed lane, both proved | `make ci-flow`, `runs/ci_flow.rst` | yes |
| mutants, all modules | 26 of 30 | lane 26 (its own testbench), array 26 | sign-off `mutants`, `runs/mutants.rst` | yes |
| mutants, control | 14 of 20 | lane 16, array 19 | sign-off `mutants` | yes |
| coverage | 90% of lines and branches | lane 99.8% and 99.3%, array 99.6% and 98.9% | sign-off `coverage` | yes |
| scan shift through all 21 chains, BIST and four-state reset on the final netlist | pass | pass, chain 20 at 131 flip-flops with the patch's six | own checks `scan-flush`, `bist-netlist`, `xcheck` | yes |
| lane testbench in four states, every run | pass | 12 of 12 runs pass | own check `lane-xcheck`, `runs/lane_xchecks.rst` | yes |
| array timing model against flat timing | within 25 ps | within 14.8 ps on every arc | own check `views-model` | yes |
| spare groups for changes in metal alone | a whole group within 300 um of every logic cell, inputs tied, outputs open, places kept from insertion | lane 30 groups (1,140 cells), farthest cell 276.8 um; array 17 groups, 562 cells left after the 29 that release 1.3 uses, 270.4 um; all kept | own check `spare-cells`, `runs/spare_cells.rst` | yes |
| metal revision in `ID[7:0]` | one tie cell a bit, of the revision's value, driving the `ID` read logic in the final netlist | revision 0x01: 8 of 8, bit 0 from its high cell, each with the cell of the other value 1.92 um away | own check `revision-ties` | yes |
| release 1.3 in metal alone: array against release 1.2 | base layers, pins, outline, TopVia1 to TopMetal2 unchanged | 0 changes on each; 1 cell added and 1 removed (bit 0's tie cells in the netlist), 0 resized or moved, 89 nets rerouted; masks remade: Metal1 to Metal5, Via1 to Via4 | sign-off `frozen`, `make mask-list` | yes |
| release 1.3: lane unchanged | final DEF is release 1.2's | the same SHA-256 in every run of release 1.3 | `make base-lane` at `324dbfd` | yes |
| the metal stage times its patch | no negative slack in any sign-off mode at slow and fast | worst setup +0.077 ns (func and bist, slow), hold +0.130 ns (fast); the patch's tightest paths +0.527 ns setup and +0.188 ns hold; a 2 mm detour fails it | metal stage (`make metal-timing`), sign-off `faults` | yes |
| cycle bounds across the crossings with each synchronizer early and late | within the interface's bounds | every pair within its bound, the late run one `clk_ahb` edge behind the early one | testbench `sync_bounds`, `runs/block_done_tests.rst` | yes |
| patch within the sizing case | at most 8 registers and 40 gates | 6 flip-flops and 23 gates, port buffer included | metal stage, `runs/release_1_3.rst` | yes |
| `BLOCK_DONE` and crossing-bound tests on the RTL and the final array netlist | pass | pass, and fail on release 1.2 or with the mask's `core_alive_seen` half removed | sign-off `bench` and `faults`, own checks `block-done-netlist` and `block-count-wrap`, `runs/block_done_tests.rst` | yes |
| `scan_en` timed as the tester drives it, at both levels | slack >= 0 | capture mode: setup lane +1.650 ns, array +4.714 ns; hold as in the other modes | sign-off `slack`, `runs/scan_enable_timing.rst` | yes |

## Closed and open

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

- In release 2.0's build the array has 21 spare flip-flops on `clk_ahb`, and at least 17 of them lie within 600 um of every AHB register, against the plan's 12; on release 1.3's layout five remained, two at the fewest. A change inside the lane's decode loop or on an SRAM read path cannot take a spare gate at its present slack, and a change that needs a new signal between the top and the lanes has no spare lane port (`doc/plan.rst`, ECO). The spare flip-flops of both levels sit in the scan chains from the start, so a change in metal leaves every chain's length as it is.
- With the spare flip-flops in its scan chains, the lane's tree builder keeps a balanced clock tree where main's lane has skew on purpose, and the lane built from the RTL misses setup at the slow corner by 0.148 ns in the flow's final report (flow of `eaf3d88`, `build/t1d_lane/6_final_timing.txt`): 116 endpoints, most in `u_ctx`, `u_bytes` and `u_mq`, and the input path to `in_ready`, whose clock now arrives 1.2 ns ahead of the decode loop's registers (0.3 ns in main's lane). With the spares' SCE tied low, as before, the same flow keeps skew on purpose, so it is the spares' scan links, which the flow times in functional mode with `scan_en` free, that tip the builder's trial repair. The array closes on this lane (setup +0.350 ns at slow in its flow's report), but release 2.0 cannot be signed off until the lane closes too.
- The patch's own paths are its tightest at the array's AHB ports: setup +0.527 ns at the slow corner in func and bist, from `ahb_haddr[8]` through `spare_01_o21ai_2` and four more spare gates to `u_regs/ahb_hrdata[4]`, in the metal stage's timing (`build/t1d_array/metal/timing.txt`). The release record's +0.958 ns through `spare_01_a22oi_2` comes from the stage's older list of patch paths (`metal/patch_paths.txt`), which keeps the first path that the timer returns for each pin, not the worst; it is still written, since changing it would route the patch again. Two nets of the base, `net516` and `u_regs/_0160_`, were routed again because their wiring covered a spare's pin.
- The metal stage's timing fails on a negative slack, but it times with the flow's extraction and the flow's reading of the port budgets, not sign-off's. On release 1.3's layout it reads setup +0.077 ns where sign-off's `slack` check reads +0.216 ns, and on the first round's patch the flow's report gave -1.214 ns against sign-off's -1.255 ns, so a patch within some tens of picoseconds of zero can pass the stage and still fail in sign-off. Its report gives the worst path to each end point through each patch pin, not every path, and its bad input is a detour written into the extraction, not a routed wire.
- The step of the count from 0xFFFFFFFF to 0 needs a module beside the testbench that deposits a count inside the design, so `block_count_wrap` runs in `make block-count-wrap` (RTL) and `make block-done-netlist` alone, and not in sign-off's `bench` or `gatesim`. The crossing bounds are simulated with each synchronizer resolving early and late by placing a `clk_ahb` edge on the changing `clk_core` edge or a picosecond after it, which models the late case at an exact coincidence alone. `SEG_ERR`, `PKT_ERR` and the BIST done toggle share `HDR_ERR`'s synchronizer and `LANE_BUSY` shares `FEEDER_BUSY`'s, and they were not timed one by one; the lane enables cross into the core with no bound in the interface; no run releases a reset on a clock edge, and the counts from a reset's rise assume that the rise meets the synchronizer's recovery time (`runs/block_done_tests.rst`).
- The array's flow from the RTL builds release 2.0 with revision 0x10. The placement stage and own check `revision-ties` take a tie cell of either value for each bit from `REVISION` in `flow/settings.mk`, but the RTL's `tie_low` and `tie_high` wrappers are set to match it by hand, and a mismatch only stops the placement (`make revision-flow-selftest`).
- The metal stage on make's rebuilt base has run on a stand-in, release 1.3's array with a change that ties revision bit 1 high, and `eco/revision_11` has run on a copy of release 2.0's build against a record written for that trial, since the release record does not exist yet (`runs/metal_stand_in.rst`). The change must run again on the release's own build once the record gives its SHA-256. The own checks of `make signoff` (`spare-cells`, `revision-ties`, `scan-flush` and the rest) read the base's build in `build/t1d_array/`, and none of them runs on the change's layout in `build/t1d_array_eco/`; `spare-cells` there still looks for a change's used spares in `build/t1d_array/metal/`, where no change now writes.
- In capture mode `clk_ahb` must rise 20 ns after `clk_core`, half the shift period, because some paths between the two domains race when both rise together; that is a requirement on the tester (`doc/integration.rst`, Test). Own check `port-references` leaves out the array's capture mode, in which the two-corner session picks another `clk_ahb` register than a session at one corner, and says so on every run (`checks/physical.mk`).
- In the lane the free-running flip-flops, spares among them, arrive up to 0.49 ns ahead of those behind the clock gate, so its clock skew reads 0.648 ns against 0.199 ns in release 1.1 (`runs/release_1_2.rst`). Every path between them meets timing, and no limit bounds the skew. The skew lies in the base layers, so no change in metal can mend it; it stays for the next revision of all layers.
- The lane's own power rose by 2.78 mW with its spares, to 48.56 mW, 0.39 mW under the 48.95 mW that the array counts for each lane. The worst EM at 1.25 times peak is 0.881 of the bound, on a Metal1 rail of the array's west column.
- The lane's mutant bar is met with no mutant to spare, and most branches of the MQ decoder's paired look-ahead shift tables have no directed test (`runs/mutants.rst`). The lane testbench's checks of unknown values can fail only in own check `lane-xcheck`, which runs the bench in four states on the RTL and not on the lane's netlist, and its check of unknown beats catches nothing that the data comparison misses (`runs/lane_xchecks.rst`).
- The chip must feed all twelve supply taps, at both edges. Fed from the south alone, a jumper reaches 1.44 of its EM bound and the drop at the workload exceeds the top's share (`doc/design_review.rst`, supply taps, case 2).
- Power, drop and EM were not run at the fast corner, and sign-off holds the first 12 um of each VDD tap's lead at the supply, so that piece of drop (0.045% at 1.25 times peak) is added by hand. Sign-off's drop limits at the workload divide by 1.25, while the lane's and the array's peak factors are 1.273 and 1.328, so `supply-peak` alone holds the 2%.
- The written two-corner SDC files differ from the files of one corner by up to 157 ps when timed at one corner alone. A session that holds one corner must read the file of that corner (`doc/integration.rst`). Sign-off's extraction and the flow's still differ, by up to 51 ps of port setup slack at slow on the lane (`runs/port_budgets.rst`), which the flow's margins cover and no check bounds.
- The `limits` case kept only 0.1% of margin on the lane's throughput testbench (`tb/lane_tb.sv`) when the window size was chosen (`runs/lane_window_cols.rst`), and pairs of decisions are not formed across a column boundary.
- The proof from synthesis to layout leaves out pulses on clocks and resets, and the proof from the RTL takes the RTL's unknown values as don't-cares, which rests on the ring pointers' wrap at five.
- Density was not checked and no metal fill was added. The stricter antenna deck of the sign-off guide runs by hand, outside `make signoff`, and found no marker on release 1.3's array (`runs/release_1_3.rst`).
- The top's west and east columns are lightly filled: the top has about 3,100 cells of its own against the 12,000 first planned, and the lane 41,600 against 16,000.
- The memory fault model plants stuck bits at single addresses only, and the checks at 1.25 times peak take their peak from fixed scale factors measured on quarters of the workload run.
- The interface's decode-time counts, at the array's ports and at the lane's, pin the lane's present timing.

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
| `make eco-array` | the array from the RTL through its repair after routing, the path of release 2.0 |
| `make revision-flow-selftest` | the placement of the revision cells on a copy of the placed array with a revision whose bit 0 differs from the netlist's, which must stop it |
| `make metal-array ECO=NAME` | the change in metal alone of `eco/NAME` on the base that `make eco-array` rebuilds at `THREADS=8` (any other count is refused), once the base's final DEF matches the SHA-256 of the release record (`BASE_RECORD`, `runs/release_2_0.rst` by default); the patches are applied to a copy of the RTL and testbench, and every result goes to `build/t1d_array_eco/` (`make gds-metal` adds the GDS, `make signoff-metal` signs it off with `signoff/t1d_array_eco.toml`) |
| `make metal-timing` | the metal stage's last step alone, on the routed change: every sign-off mode at the slow and fast corners, each corner in a session of its own, into `build/t1d_array_eco/metal/timing.txt`, failing on a negative slack (`make metal-timing-selftest` gives it a 2 mm detour on the tightest patch net, or on the net into the worst end point if the patch has no timed net, and three inputs that it cannot read, each of which must fail it) |
| `make block-count-wrap` | `BLOCK_COUNT`'s step from 0xFFFFFFFF to 0 on the RTL, with a module beside the testbench that loads the count (`make block-done-netlist` runs it on the final netlist; `make sims-selftest` runs each simulation check on its bad input) |
| `make mask-list` | the layers on which the change's final DEF differs from the base's, into `runs/NAME_masks.txt` (`MASK_LIST`) |
| `make patch-list` | the change's spares, pins and nets into `doc/metal_patch.inc` (`PATCH_LIST`), which the plan's ECO section includes |
| `make base-check-selftest` | the check of a DEF against the release record's SHA-256, on two bad inputs that must fail it |
| `make signoff` | every level rebuilt, the sign-off command on each, then the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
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
