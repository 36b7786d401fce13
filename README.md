# Lachute-T1D

Lachute-T1D is the JPEG 2000 tier-1 (EBCOT) code-block decoder array of a cinema media-block decoder, on IHP SG13G2 at 135 MHz. It takes code-blocks from the tier-2 parser on a 64-bit AXI4-Stream port, decodes them in four identical lanes, each with two MQ decisions a cycle and four SRAMs, and hands four 20-bit coefficients a cycle to the wavelet stage. An AHB-Lite port holds its registers and starts its memory BIST. The lane `t1d_lane` is hardened once and placed four times in the top `t1d_array`.

![routed array](runs/t1d_array.png)

![routed lane](runs/t1d_lane.png)

Both pictures are made by `make picture-array picture-lane` (`flow/picture.tcl`) from the final DEF of each level. In the array the lanes are shown by their abstracts. The lane shows its four SRAMs along the north edge, the logic below them and the TopMetal1 supply straps.

**Status: release 1.2, signed off.** `make signoff` in a fresh clone gives SIGNOFF PASS at both levels, and every check of the project's own passes (record "Both levels: release 1.2" in `runs/release_1_2.rst`). Nothing is pending. Release 1.2 is the base for changes in metal alone: both levels carry groups of spare cells, and `ID[7:0]` holds a metal revision, 0x00 in this base. The release's final DEFs are the start of the next change, and `make gds` rebuilds them byte for byte.

## Targets and results

Figures come from `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of `e774b64` (record "Both levels: release 1.2" in `runs/release_1_2.rst`), whose layouts and figures the two runs of the release commit `8ef26cb` repeated, unless the row names another record in `runs/`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C with 5% OCV, every mode | 7.407 ns, slack >= 0 | lane +0.085 ns, array +0.221 ns | sign-off `slack` | yes |
| hold at slow, typical and fast, every mode | slack >= 0 | lane +0.092 ns, array +0.164 ns | sign-off `slack` | yes |
| timing flat across both levels, every mode | slack >= 0 | setup +0.083 ns (slow), hold +0.045 ns (fast) | own check `flat-timing` | yes |
| block budget, D/1.5 + 64 cycles a pass | at most 100% | array 89.3%, lane 89.1% | testbench `budget` runs | yes |
| codestream rate, sustained workload | at least 250 Mbit/s | 415.8 Mbit/s | array testbench `workload` run | yes |
| outline, lane | at most 1.685e6 um2 | 3,065.3 x 548.1 um, 1.680e6 um2 | sign-off `goals` | yes |
| outline, array | at most 8.0e6 um2, about 3:2 | 3,458.9 x 2,305.8 um (1.50:1), 7.975e6 um2 | sign-off `goals` | yes |
| channels between lanes | at most 25 um | 19.7 um | floorplan check | yes |
| edges, macro order and orientation, scan chains, layers | as planned | as planned | floorplan check | yes |
| static IR drop per rail at 1.25 times peak | 2% | VDD 0.495%, VSS 0.599% (lane and top added) | own check `supply-peak` | yes |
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
| scan shift through all 21 chains, BIST and four-state reset on the final netlist | pass | pass | own checks `scan-flush`, `bist-netlist`, `xcheck` | yes |
| lane testbench in four states, every run | pass | 12 of 12 runs pass | own check `lane-xcheck`, `runs/lane_xchecks.rst` | yes |
| array timing model against flat timing | within 25 ps | within 14.8 ps on every arc | own check `views-model` | yes |
| spare groups for changes in metal alone | a whole group within 300 um of every logic cell, inputs tied, outputs open, places kept from insertion | lane 30 groups (1,140 cells), farthest cell 276.8 um; array 17 groups (591 cells), 274.9 um; all kept | own check `spare-cells`, `runs/spare_cells.rst` | yes |
| metal revision in `ID[7:0]` | one tie cell a bit, driving the `ID` read logic in the final netlist | 8 of 8, each with its high cell 1.92 um away | own check `revision-ties` | yes |

## Closed and open

Closed for release 1.2, each with its record in `runs/`:

- Both levels carry groups of spare cells for changes in metal alone, inserted after global placement and fixed: 20 gates of the level's own mix, a strong buffer, a delay cell, two diodes and up to six flip-flops on the clocks of the logic around each group, all tied off (`spare_cells.rst`). The plan's ECO section sizes them and had a review of its own (`doc/design_review.rst`, rows E1 to E12). The integration notes say how a change is made on this base.
- `ID[7:0]` is a metal revision. Each bit is driven by a tie cell of its own, placed beside the `ID` read logic with a high tie cell abutting it, so a bit changes on Metal1, Via1 and Metal2 alone. This is the release's only change to the RTL.
- The current in the lanes' TopMetal1 straps, which neither level's drop analysis solves, is bounded from the array run's currents at 1.25 times peak, 0.729 of the EM bound at worst (`lane_straps.rst`).
- The rise of the lane's clock skew in release 1.1, from 0.164 to 0.199 ns, is traced to the west trunk, which the router redrew with twice the vias after the port budgets changed repair (`lane_clock_skew.rst`).
- The clock gates are held in place while the tree is built, because with spare flip-flops on its tree the array's datapath gate had moved across the die.

Nothing is open, so the project has no `signoff/pending` list.

## Known weaknesses

- No change has been made in metal alone on this base, so the procedure in the integration notes is untried. A change inside the lane's decode loop or on an SRAM read path cannot take a spare gate at its present slack, and a change that needs a new signal between the top and the lanes has no spare lane port (`doc/plan.rst`, ECO). The spare flip-flops are in no scan chain.
- In the lane the free-running flip-flops, spares among them, arrive up to 0.49 ns ahead of those behind the clock gate, so its clock skew reads 0.648 ns against 0.199 ns in release 1.1 (`runs/release_1_2.rst`). Every path between them meets timing, and no limit bounds the skew.
- The lane's own power rose by 2.78 mW with its spares, to 48.56 mW, 0.39 mW under the 48.95 mW that the array counts for each lane. The worst EM at 1.25 times peak is 0.881 of the bound, on a Metal1 rail of the array's west column.
- The flow's own setup at the array's last stage reads -0.185 ns, on `scan_en` into the AHB registers' scan enables, a path that the flow's constraints bound and that sign-off, which holds `scan_en` constant in every mode, does not time.
- The lane's mutant bar is met with no mutant to spare, and most branches of the MQ decoder's paired look-ahead shift tables have no directed test (`runs/mutants.rst`). The lane testbench's checks of unknown values can fail only in own check `lane-xcheck`, which runs the bench in four states on the RTL and not on the lane's netlist, and its check of unknown beats catches nothing that the data comparison misses (`runs/lane_xchecks.rst`).
- The chip must feed all twelve supply taps, at both edges. Fed from the south alone, a jumper reaches 1.44 of its EM bound and the drop at the workload exceeds the top's share (`doc/design_review.rst`, supply taps, case 2).
- Power, drop and EM were not run at the fast corner, and sign-off holds the first 12 um of each VDD tap's lead at the supply, so that piece of drop (0.045% at 1.25 times peak) is added by hand. Sign-off's drop limits at the workload divide by 1.25, while the lane's and the array's peak factors are 1.273 and 1.328, so `supply-peak` alone holds the 2%.
- The written two-corner SDC files differ from the files of one corner by up to 157 ps when timed at one corner alone. A session that holds one corner must read the file of that corner (`doc/integration.rst`). Sign-off's extraction and the flow's still differ, by up to 51 ps of port setup slack at slow on the lane (`runs/port_budgets.rst`), which the flow's margins cover and no check bounds.
- The `limits` case kept only 0.1% of margin on the lane's throughput testbench (`tb/lane_tb.sv`) when the window size was chosen (`runs/lane_window_cols.rst`), and pairs of decisions are not formed across a column boundary.
- The proof from synthesis to layout leaves out pulses on clocks and resets, and the proof from the RTL takes the RTL's unknown values as don't-cares, which rests on the ring pointers' wrap at five.
- Density was not checked and no metal fill was added. The stricter antenna deck of the sign-off guide runs by hand, outside `make signoff`, and found no marker on release 1.2's array (`runs/release_1_2.rst`).
- The top's west and east columns are lightly filled: the top has about 3,100 cells of its own against the 12,000 first planned, and the lane 41,600 against 16,000.
- The memory fault model plants stuck bits at single addresses only, and the checks at 1.25 times peak take their peak from fixed scale factors measured on quarters of the workload run.
- The interface's decode-time counts, at the array's ports and at the lane's, pin the lane's present timing.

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
| `make gds` | both levels from RTL to GDS under `build/`, through the ECO stage |
| `make signoff` | every level rebuilt, the sign-off command on each, then the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make lane-xcheck` | every run of the lane testbench on the RTL in the four-state simulator (`make lane-xcheck-selftest` injects two unknowns that must fail it) |
| `make views` | the array's hand-off views in `build/views/` |
| `make views-check` | the written constraints and the array's timing model against flat timing, and a clear way out for every supply pin of the abstracts |
| `make supply-peak` | supply drop and EM at 1.25 times peak, the array's taps and the lanes' TopMetal1 straps included |
| `make worst-paths` | the ten worst endpoints of every mode and corner into `runs/worst_paths.rst` |
| `make spare-cells` | the spare groups of both levels against their insertion lists: a whole group within 300 um of every logic cell, inputs tied, outputs open, cells and places kept, each spare flip-flop traced to its clock, and the spare flip-flops of each clock within 600 um of every cell |
| `make spare-list` | the spare groups of both levels into `doc/spare_groups.rst` |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/` |

The project needs the sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/`. The tools that run each step, their versions and the files that name them are in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Documents

The interface (`doc/interface.rst`) specifies the ports, the code-block header, the coefficient format, the registers and the cycle counts that verification checks. The plan (`doc/plan.rst`) specifies the structure, the floorplan and the clocking, the design review (`doc/design_review.rst`) lists the failing cases found in the plan, their fixes and their results at the release, and the integration notes (`doc/integration.rst`) describe the hand-off views and what the block leaves to the chip. The list of spare cell groups (`doc/spare_groups.rst`) gives the place and the flip-flops' clocks of every group of both levels, for changes in metal alone. Run records are in `runs/`, with the table of runs in `runs/runs.rst`.
