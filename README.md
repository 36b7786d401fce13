# Lachute-T1D

Lachute-T1D is the JPEG 2000 tier-1 (EBCOT) code-block decoder array of a cinema media-block decoder, on IHP SG13G2 at 135 MHz. It takes code-blocks from the tier-2 parser on a 64-bit AXI4-Stream port, decodes them in four identical lanes, each with two MQ decisions a cycle and four SRAMs, and hands four 20-bit coefficients a cycle to the wavelet stage. An AHB-Lite port holds its registers and starts its memory BIST. The lane `t1d_lane` is hardened once and placed four times in the top `t1d_array`.

![routed array](runs/t1d_array.png)

![routed lane](runs/t1d_lane.png)

Both pictures are made by `make picture-array picture-lane` (`flow/picture.tcl`) from the final DEF of each level. In the array the lanes are shown by their abstracts. The lane shows its four SRAMs along the north edge, the logic below them and the TopMetal1 supply straps.

**Status: release 1.0, not signed off.** Every check of the sign-off command passes at both levels except one. The lane's mutants reach 25 of 30 against a bar of 26, and the array's `levels` check waits for a lane that passes. Every check of the project's own passes. The figures below come from `c55af2e`, the release commit (see Release 1.0). Since the release the lane has a testbench of its own (`tb/t1d_lane_tb.sv`), written from the interface's Lane ports section, as its sign-off bench, and it catches 26 of the lane's 30 mutants (`runs/mutants.rst`). No whole sign-off run of the lane has been made with it.

## Targets and results

Figures come from `make signoff` in a fresh clone of `c55af2e` (record "Both levels: release 1.0" in `runs/release.rst`) unless the row names another record in `runs/`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C with 5% OCV, every mode | 7.407 ns, slack >= 0 | lane +0.180 ns, array +0.477 ns | sign-off `slack` | yes |
| hold at slow, typical and fast, every mode | slack >= 0 | lane +0.107 ns, array +0.179 ns | sign-off `slack` | yes |
| timing flat across both levels, every mode | slack >= 0 | setup +0.180 ns (slow), hold +0.107 ns (fast) | own check `flat-timing` | yes |
| block budget, D/1.5 + 64 cycles a pass | at most 100% | 89.3% | testbench `budget` run | yes |
| codestream rate, sustained workload | at least 250 Mbit/s | 415.8 Mbit/s | testbench `workload` run | yes |
| outline, lane | at most 1.685e6 um2 | 3,065.3 x 548.1 um, 1.680e6 um2 | sign-off `goals` | yes |
| outline, array | at most 8.0e6 um2, about 3:2 | 3,458.9 x 2,305.8 um (1.50:1), 7.975e6 um2 | sign-off `goals` | yes |
| channels between lanes | at most 25 um | 19.7 um | floorplan check | yes |
| edges, macro order and orientation, scan chains, layers | as planned | as planned | floorplan check | yes |
| static IR drop per rail at 1.25 times peak | 2% | VDD 0.672%, VSS 0.501% (lane and top added) | own check `supply-peak`, `runs/supply_peak.rst` | yes |
| supply EM at 1.25 times peak | 70% of 60% of the LEF's DC figure | 0.885 of that bound at worst (array TopMetal1, VDD) | own check `supply-peak` | yes |
| static IR drop and EM at the workload | 1.6% and 0.336 of the DC figure | 0.508% and 0.833 of the bound | own checks `ir-total`, `supply-em` | yes |
| clock trunks | twice minimum width, tapered only at pins | array: every trunk; lane: two jogs across Metal5 tracks, 0.62 and 0.55 um, at minimum width | own check `clock-trunks`, `runs/clock_trunk_ports.rst` | array yes, lane no |
| idle power | at most 15% of full load | 1.29% (2.33 mW) | own check `idle-power` | yes |
| DRC and LVS | no marker | clean at both levels | sign-off `drc`, `lvs` | yes |
| RTL and equivalence | proved | both levels pass sign-off's `rtl` and `equiv` | sign-off | yes |
| proof in CI | proved | RTL against synthesized and synthesized against placed lane, both proved | `make ci-flow`, `runs/ci_flow.rst` | yes |
| mutants, all modules | 26 of 30 | lane 25, array 26; lane 26 with its own testbench (`lanetb_mut`, `runs/mutants.rst`) | sign-off `mutants` | lane no at the release, yes with its own testbench; array yes |
| mutants, control | 14 of 20 | lane 16, array 19 | sign-off `mutants` | yes |
| coverage | 90% of lines and branches | lane 99.8% and 99.3%, array 99.6% and 98.9% | sign-off `coverage` | yes |
| scan shift through all 21 chains, BIST and four-state reset on the final netlist | pass | pass | own checks `scan-flush`, `bist-netlist`, `xcheck`, `runs/netlist_tests.rst` | yes |
| array timing model against flat timing | within 25 ps | within 10.6 ps on every arc | own check `views-model` | yes |

## Closed and open

Closed for this release, each with its record in `runs/`: CI's proof from the RTL now answers (`ci_flow.rst`), the lane's hold slack went from +0.007 to +0.107 ns through an ECO stage on the routed database and extraction with the LEF's cut resistances (`eco_stage.rst`), the lane's timing views and the hand-off views follow sign-off's corners (`closure.rst`), the array meets its mutant bars through a memory model that can fail under BIST, directed cases and exact reset and decode-time counts (`mutants.rst`), the hand-off views are written and checked (`doc/integration.rst`), and supply drop and EM are recorded at 1.25 times peak (`supply_peak.rst`).

Open at the release, in `signoff/pending`: the lane's mutants (25 of 30, with three recorded attempts, and five survivors that change no output a test at the array's ports can see) and the array's `levels` check, which needs the lane to pass. The lane's own testbench has since closed the first (26 of 30), and the second waits for a whole sign-off run of the lane. The record of the closure work is `runs/closure.rst`.

## Known weaknesses

- The lane's mutant bar is met with no mutant to spare, and most branches of the MQ decoder's paired look-ahead shift tables have no directed test (`runs/mutants.rst`).
- The `limits` case kept only 0.1% of margin on the lane's throughput testbench (`tb/lane_tb.sv`) when the window size was chosen (`runs/lane_window_cols.rst`), and pairs of decisions are not formed across a column boundary.
- The proof from synthesis to layout leaves out pulses on clocks and resets, and the proof from the RTL takes the RTL's unknown values as don't-cares, which rests on the ring pointers' wrap at five.
- Density was not checked and no metal fill was added. The stricter antenna deck of the sign-off guide was run on the final array GDS by hand, outside `make signoff` (`runs/release.rst`).
- The top's west and east columns are lightly filled: the top has about 3,100 cells of its own against the 12,000 first planned, and the lane 41,600 against 16,000.
- Release 1.0's abstract LEF obstructs TopMetal2 over the whole die, the supply taps included, and its VSS bars lie between the VDD taps and the die's edges. Its north VDD taps carry 86% of the VDD current, because the drop solver joined the VDD straps to the north bars alone. Both were mended after the release (`runs/supply_taps.rst`), and the rebuilt array has been through sign-off's power, drop, grid, DRC and LVS checks only.
- The memory fault model plants stuck bits at single addresses only, and the checks at 1.25 times peak take their peak from fixed scale factors measured on quarters of the workload run.
- The interface's decode-time counts pin the lane's present timing.
- In the lane the router leaves two jogs across Metal5 tracks in the middle of clock trunks at minimum width (1.2 um in all), which `clock-trunks` fails (`runs/clock_trunk_ports.rst`).

## Release 1.0

Release 1.0 is `c55af2e`. From a fresh clone with an empty build folder, `make signoff` (which runs `make views`) and `make signoff SIGNOFF_FLAGS=--release` were run, and their verdicts are in `runs/release.rst`. The release is not signed off: with the release bars an open item fails, so both levels end SIGNOFF FAIL on the rows of `signoff/pending` alone. The hand-off views in `build/views/` come from the final layouts of that run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, synthesizes and places the lane, holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL, runs the sign-off command's early checks on both levels, and runs the testbench, mutants and coverage under the sign-off command.

| command | result |
|---|---|
| `make gds` | both levels from RTL to GDS under `build/`, through the ECO stage |
| `make signoff` | every level rebuilt, the sign-off command on each, then the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make views` | the array's hand-off views in `build/views/` |
| `make views-check` | the written constraints and the array's timing model against flat timing, and a clear way out for every supply pin of the abstracts |
| `make supply-peak` | supply drop and EM at 1.25 times peak, the array's taps included |
| `make worst-paths` | the ten worst endpoints of every mode and corner into `runs/worst_paths.rst` |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/` |

The project needs the sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/`. The tools that run each step, their versions and the files that name them are in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Documents

The interface (`doc/interface.rst`) specifies the ports, the code-block header, the coefficient format, the registers and the cycle counts that verification checks. The plan (`doc/plan.rst`) specifies the structure, the floorplan and the clocking, the design review (`doc/design_review.rst`) lists the failing cases found in the plan, their fixes and their results at the release, and the integration notes (`doc/integration.rst`) describe the hand-off views and what the block leaves to the chip. Run records are in `runs/`, with the table of runs in `runs/runs.rst`.
