# Lachute-T1D

Lachute-T1D is the JPEG 2000 tier-1 (EBCOT) code-block decoder array of a cinema media-block decoder, on IHP SG13G2 at 135 MHz. It takes code-blocks from the tier-2 parser on a 64-bit AXI4-Stream port, decodes them in four identical lanes, each with two MQ decisions a cycle and four SRAMs, and hands four 20-bit coefficients a cycle to the wavelet stage. An AHB-Lite port holds its registers and starts its memory BIST. The lane `t1d_lane` is hardened once and placed four times in the top `t1d_array`.

![routed array](runs/t1d_array.png)

The picture is made by `flow/picture.tcl` from the routed array's DEF, with the lanes shown by their abstracts.

**Status: not signed off.** Both levels are built from a clean checkout to GDS, and `make signoff` ends SIGNOFF OPEN on each: every check passes but the mutant bar, and at the array the levels check, which waits for the lane. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the `make signoff` run recorded in `runs/rebuilt_signoff.rst` unless the row names another record in `runs/`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C with 5% OCV, every mode | 7.407 ns, slack >= 0 | lane +0.180 ns, array +0.455 ns | sign-off `slack` | yes |
| hold at slow, typical and fast, every mode | slack >= 0 | lane +0.007 ns, array +0.131 ns | sign-off `slack` | yes |
| timing flat across both levels, every mode | slack >= 0 | setup +0.180 ns (slow), hold +0.061 ns (fast) | own check `flat-timing` | yes |
| block budget, D/1.5 + 64 cycles a pass | at most 100% | 89.3% | testbench `budget` run | yes |
| codestream rate, sustained workload | at least 250 Mbit/s | 415.8 Mbit/s | testbench `workload` run | yes |
| outline | about 3:2, 53% starting utilization | 3,459 x 2,306 um (1.50:1); lane placed at 57.9% | plan (RTL freeze) | yes |
| channels between lanes | at most 25 um | 20 um | floorplan check | yes |
| edges, macro order and orientation, scan chains, layers | as planned | as planned | floorplan check | yes |
| static IR drop at the workload's power | 1.6% (lane 1.0%, top 0.6%) | lane 0.056%, top 0.453% | own check `ir-total` | yes |
| supply EM at the workload's current | 0.336 of the LEF's DC limit | 0.834 of that bound at worst | own check `supply-em` | yes |
| clock trunks | twice minimum width | every trunk of both levels | own check `clock-trunks` | yes |
| idle power | at most 15% of full load | 1.36% (2.46 mW) | own check `idle-power` | yes |
| DRC and LVS | no marker | clean at both levels | sign-off `drc`, `lvs` | yes |
| RTL and equivalence | proved | both levels pass sign-off's `rtl` and `equiv` | sign-off | yes |
| mutants | 26 of 30, 14 of 20 | lane 22 and 14, array 22 and 18 | `mutants` | no |
| coverage | 90% of lines and branches | lane 99.8% and 99.3%, array 99.6% and 98.9% | `mutants` | yes |
| scan shift through all 21 chains, BIST and four-state reset on the final netlist | pass | pass | own checks `scan-flush`, `bist-netlist`, `xcheck` | yes |
| proof in CI | proved | placed against synthesized proved; RTL against synthesized gives no answer in 120 s (nor in 1,200 s by hand) | `ci_flow` | no |

Open items, each with its figure, stand in `signoff/pending`. The RTL is frozen, as the plan records. The lane came out at about 41,600 cells against the 16,000 first planned, and the top at 3,100 against 12,000, so the die is larger than the plan's first estimate of 2,800 by 1,830 um. The array's IR drop and EM are computed with 48.95 mW for each lane, from an earlier run of the lane, above the 45.5 mW that the lane's final run reports.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, synthesizes and places the lane, holds it to the floorplan and scan targets, proves the placed netlist equal to the synthesized one (the proof from the RTL gives no answer and is listed in `signoff/pending`), runs the sign-off command's early checks on both levels, and runs the testbench, mutants and coverage under the sign-off command.

| command | result |
|---|---|
| `make gds` | both levels from RTL to GDS under `build/` |
| `make signoff` | every level rebuilt, the sign-off command on each, then the project's own checks and both floorplan checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make views` | the array's hand-off views |
| `python3 model/gen_cases.py` | the test cases in `tests/cases/` |

The project needs the sign-off command `signoff`, which is the project's sign-off and is configured in `signoff/`. The tools that run each step, their versions and the files that name them are in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Documents

The interface (`doc/interface.rst`) specifies the ports, the code-block header, the coefficient format and the registers. The plan (`doc/plan.rst`) specifies the structure, the floorplan and the clocking, the design review (`doc/design_review.rst`) lists the failing cases found in the plan and their fixes, and the integration notes (`doc/integration.rst`) describe the hand-off. Run records are in `runs/`, with the table of runs in `runs/runs.rst`.
