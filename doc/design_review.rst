Design review
=============

The plan was reviewed before design work by reading it against the requirements, with concrete cases worked through step by step. A second reading later added cases 13 to 16, and a reading of the RTL against the surviving mutants added case 17. Cases 18 to 23, found in release 1.0, the review of the redesigned supply taps and the review of the plan's ECO section have tables of their own below. Each row gives the failing case, its severity, the fix now in the plan and the interface, the test or run that covers it, and its result in the release runs of ``c55af2e`` (Both levels: release 1.0, in the run records). Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result at ``c55af2e``
   * - 1
     - Contexts formed a stage before the MQ decoder miss the outcome of the pair just resolved, so the significance and cleanup passes fall to one decision a cycle. A 10-pass block with D = 4,000 then takes 117% of its budget.
     - serious
     - Context selection sits in the single-cycle loop from the window registers back to them, with the previous pair's outcomes. The stage before forms only sums that the pair in flight cannot change.
     - ``budget`` (``block_budget_pct``), ``directed`` (columns that become significant row after row)
     - pass, ``block_budget_pct`` 89.3
   * - 2
     - A skipped all-significant column was never read, so its neighbour's context is wrong. A sample that becomes significant after the scan jumped ahead leaves its neighbour unvisited.
     - serious
     - Skipping saves cycles, never a read. The window always holds both horizontal neighbours, and new significance makes the neighbours ahead of the scan busy at once, in this stripe and the next.
     - ``random``, ``directed`` (propagation chain along a stripe and across a stripe boundary)
     - pass
   * - 3
     - The single-port ``u_mag`` is read by the readout of block N and written by block N+1 at once, and a large coefficient of block N leaks into a zero of block N+1.
     - serious
     - ``u_mag`` is written only on new significance (all planes) and refinement. Pass writes take the port, the readout waits. Insignificant and unwritten samples read as zero, and planes below the last decoded one are cleared.
     - ``directed`` (large coefficient then zero on one lane), ``limits`` (truncated blocks)
     - pass
   * - 4
     - A readout that waits for the next block misses the budget of a short block and never ends for the last block of a stream.
     - serious
     - The readout starts behind the block's own last pass and needs no successor. At most one block per lane waits for readout.
     - ``sparse`` (32x32 then 32x2, one-pass blocks), every run's last block
     - pass
   * - 5
     - The header and a 1,024-byte segment need 258 words of a 256-word buffer.
     - serious
     - Headers are held in lane flip-flops, and the buffer holds 1,024 segment bytes.
     - ``limits`` (1,016, 1,017 and 1,024 bytes), ``errors`` (1,025 bytes)
     - pass
   * - 6
     - BIST started during traffic changes ``BIST_EN`` while an SRAM is read and corrupts the blocks in flight.
     - serious
     - A BIST request waits for the packet in progress, then for every lane to finish and the gather to empty. ``MEN`` is low for a cycle on each side of a ``BIST_EN`` change.
     - ``bist``
     - pass
   * - 7
     - An idle lane behind a closed clock gate shows ``in_ready`` high and loses the header sent before its clock runs.
     - serious
     - Wake request and enable are on the free-running clock, and ready stays low while the logic behind it is gated.
     - every run starting from idle, ``backpressure`` (idle gaps)
     - pass
   * - 8
     - Removing a whole byte after 0xFF slips the code register by one bit.
     - moderate
     - Only the stuffed bit's position is removed (see also 13).
     - ``limits``, ``random`` (segments with 0xFF inside and at the end)
     - pass
   * - 9
     - TopMetal2 straps run parallel to the lanes' TopMetal1 pins and join them only where they overlap.
     - moderate
     - Top TopMetal2 straps run north to south exactly over each lane strap of the same net, joined by vias along the overlap. All lanes are R0 at one x.
     - floorplan check, IR and EM figures at both levels
     - pass, drop 0.508% and EM 0.833 of the bound
   * - 10
     - The SRAMs have no Liberty at -40 C.
     - moderate
     - The fast corner pairs the cells' ``fast_1p32V_m40C`` with the SRAMs' ``fast_1p32V_m55C``.
     - hold at the fast corner in sign-off at both levels
     - pass, hold +0.107 ns (lane) and +0.179 ns (array)
   * - 11
     - The top's cells fill a 190 um west column to 66% while the east column is 8% full.
     - moderate
     - The west column is 234 um wide and the die 3,458.9 by 2,305.8 um, set from the synthesis of the frozen RTL.
     - utilization of each region after placement
     - pass, both floorplan checks
   * - 12
     - An SRAM clock 0.5 ns early leaves -0.18 ns of address hold slack at the slow corner.
     - moderate
     - The SRAM branch is at least 0.8 ns early, with hold buffers for any shortfall.
     - hold at both corners in sign-off and in flat timing
     - pass, hold +0.107 ns in sign-off and in flat timing
   * - 13
     - For segment bytes FF 85 the byte's top bit is a carry into the last bit of the 0xFF. Passing only its seven low bits leaves the code register one unit short, and later decisions go wrong.
     - serious
     - The byte after 0xFF is added with its top bit at the weight of the 0xFF's last bit (C += B << 9 in T.800 C.3.4). The interface states the rule.
     - ``limits`` (segments with 0xFF followed by 0x80 to 0x8F)
     - pass
   * - 14
     - BIST requested after 10 of a packet's 100 beats drops ``cs_tready`` first and waits for the lanes, but the lane holding the partial block can't finish, so the array hangs.
     - serious
     - The feeder accepts the packet in progress up to ``cs_tlast`` and only then holds ``cs_tready`` low and waits for the lanes.
     - ``bist`` (request in mid-packet)
     - pass
   * - 15
     - A 32x32 one-pass block with only its last sample significant has D = 259 and a budget of 236.7 cycles, but a window that takes one column a cycle needs 256 cycles before fill and drain.
     - serious
     - Unwritten columns enter the window two a cycle as zeros without a state read, and the cleanup pass pairs the run-length decisions of two columns.
     - ``sparse`` and ``budget`` (``block_budget_pct``)
     - pass, ``block_budget_pct`` 89.3
   * - 16
     - A column made all significant in the significance pass is skipped by the following cleanup and significance passes, so its visit bits stay set and the next refinement pass omits its samples.
     - serious
     - A per-column summary bit ``visited in this bit-plane`` is cleared for all columns when a plane starts. While it is clear, the column's stored visit bits read as zero.
     - ``directed`` (columns all significant from an early plane, with several later planes)
     - pass
   * - 17
     - In the second decision of a pair, the MPS-path exchange term ``~a_diff[w][15] & a_twice[w][19]`` of ``decided2`` holds a factor ``~a_diff[w][15]`` that never acts. For the way that is taken the first decision leaves A between 0x8000 and 0xFFFF, so ``a_diff`` is that A less the second Qe and lies below 0x10000. With its bit 15 set it is at least 0x8000, and because no Qe reaches 0x8000 (the largest is 0x5601) ``a_twice`` is then positive and its bit 19 is clear. The ways not taken are masked by the one-hot ``way``. No input can show the factor, so a mutant that holds it at 1 survives.
     - minor
     - None. The RTL is frozen and the factor is redundant but harmless.
     - no test can cover it. Array control mutant 93 is listed as equivalent (Testbench: mutants and coverage, Survivors at the array)
     - the mutant survives, as the row says


The redesigned supply taps, which lead every tap out to the die's edge on TopMetal2, were reviewed in the same way against the requirements and the changed plan. Each row gives the failing case, its severity, the fix or the reason for none, the run or check that covers it, and its result in the array's sign-off run ``build/signoff/t1d_array_review`` (power and drop with the taps fed at their ends on the edge), and for row 2 in the same run fed from the south taps alone (``build/probe/t1d_array_south``). Currents at 1.25 times peak are the workload's times 1.328, and a jumper's bound there is 13.86 mA (2.2 um of TopMetal1 at 0.42 of 15 mA/um).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - Taps at equal voltage split the lanes' load at the midpoints between them, so the middle tap serves 37.8% of the lane span and carries 81.9 mA at 1.25 times peak when one edge feeds, over the 80.6 mA that 12 um of TopMetal2 carries.
     - serious
     - None. The fault does not hold in the layout: the three taps of an edge carry 33.2 to 33.4% of its current each, with both edges fed or one. The plan now states the measured shares and sizes the taps with both edges fed (row 2).
     - ``make tap-currents`` and ``make supply-peak``
     - pass, busiest tap 28.2 mA at the workload, 37.5 mA at 1.25 times peak, 0.46 of 80.6 mA. Middle VDD tap 56.0 of 167.6 mA (33.4%) with the south taps alone
   * - 2
     - With one edge fed, the jumpers beside the taps (0.878 with all taps fed) reach about 1.7 of their bound, and a strap fed from one end drops 0.98% rather than 0.24%, over the top's 0.6%.
     - serious
     - The chip must feed all twelve taps, both edges, as the plan (Supply bars and taps) and the integration notes (Supply) now require. The taps are sized for that.
     - sign-off's ``ir`` with the south sources alone, ``make tap-currents`` on that run
     - fault holds: busiest jumper 15.0 mA, 1.44 of its bound at 1.25 times peak (0.727 with both edges), drop at the workload VDD 0.60%, VSS 0.72% against 0.6% (0.32% and 0.36% with both edges). South taps 55.6 to 56.0 mA, 0.92 of their bound at 1.25 times peak
   * - 3
     - Two columns of TopVia2 cuts at 2 um pitch need 3.9 um of TopMetal1, more than the 2.2 um jumper that the plan gives. A single column of four cuts would carry only the jumper's own limit.
     - serious as written
     - Text only. The jumpers widen to 6 um under the bars, with two columns of four cuts at 2 um pitch, eight a jumper (``flow/t1d_array_grid.tcl``). The plan now says so.
     - ``make supply-peak`` (TopVia2)
     - pass, worst TopVia2 0.542 (6.8 mA at 1.25 times peak on the 3 cuts that the solver joins at one node of the jumper under the VDD tap at x 576.96 um, 2.3 mA a cut against 4.2 mA, or 3.4 mA if the LEF's figure is read per square micron)
   * - 4
     - Two factors to 1.25 times peak: 1.328 in the new text, 1.25 behind the 1.6% drop and the 0.336 EM share. With 1.328 the limits at the workload would be 1.51% and 0.317.
     - moderate
     - One factor a level throughout the plan: 1.273 for the lane, 1.328 for the array (its own cells, 1.25 x 1.062, rounded up), with the shares at the workload derived from them. Sign-off's 1.0% and 0.6% and ``make supply-em``'s 0.336 divide by 1.25 and are screens. ``make supply-peak`` scales each level by its factor and holds the requirement's 2% and 0.42 itself.
     - ``make supply-peak``
     - pass, drop at 1.25 times peak with lane and top added 0.497% on VDD and 0.537% on VSS, worst EM 0.727 of the bound
   * - 5
     - The VDD taps still sit on VDD straps, the arrangement that put a VSS strap's jumper at 0.878, and the VDD path from the tap to the jumper is shorter, so the VDD jumper under each tap is expected at 0.88 or more.
     - moderate
     - None. The fault does not hold: the jumper under each VDD tap carries 6.8 mA at the workload, 9.0 mA at 1.25 times peak, 0.65 of its bound, and its neighbours 0.40 to 0.42. The plan gives the figures.
     - ``make supply-peak`` (TopMetal1)
     - pass, VDD jumpers 0.649 to 0.653, worst TopMetal1 0.727 (VSS jumper at x 1,761.36 um)
   * - 6
     - The TopMetal1 bridge under each VDD lead has no width or cut count. It carries 18.3 mA with both edges fed at 1.25 times peak, needs 2.9 um and six cuts a side, and a 2.2 um bridge would drop 6.8 mV.
     - moderate
     - Text only. The bridge is 8 um wide and 56.4 um long, with 24 cuts a side besides the jumpers' own. The plan now says so.
     - ``make supply-peak``
     - pass, bridge 6.3 to 6.4 mA at the workload, 8.4 to 8.6 mA at 1.25 times peak, 0.17 of its 50.4 mA bound (17.0 mA, 0.34, with the south taps alone)
   * - 7
     - The corner behind the 201 mW is not stated. At the fast corner the current is about 10% higher, 81.5 mA for a tap sized at 74.2 mA.
     - moderate
     - Text only. Sign-off's power is at the typical corner, 1.2 V and 25 C, as the plan and the integration notes now say. With both edges fed the busiest tap is at 0.46 of its bound, so 10% more current leaves it at 0.51 and the busiest jumper at 0.80.
     - not run at another corner
     - estimate only, the fast corner's power was not run
   * - 8
     - The lead from the edge to the VDD bar lies inside the outline but its drop is left to the chip's share.
     - minor
     - Sign-off's sources move to the taps' ends on the die's edge (``signoff/t1d_array.toml``). The solver holds a square as wide as the tap at the supply there, so the first 12 um of each 14 um VDD lead stay outside the analysis and are added by hand, 0.045% at 1.25 times peak.
     - sign-off's ``ir``, ``make ir-total`` and ``make supply-peak``
     - pass, sign-off drop at the workload VDD 0.32%, VSS 0.36%
   * - 9
     - The plan says a VSS tap on a VSS strap drove most of its current down the strap's jumper, but 0.878 of the bound is 12.2 mA, 16 to 33% of a tap's current.
     - minor
     - Text only. The plan gives the jumper's 12.2 mA at 1.25 times peak instead of a share of the tap's current.
     - none, wording
     - fixed in the plan
   * - 10
     - The VSS bar lies 1 um inside the edge, so a chip TopMetal2 wire 5 um or wider along the edge must keep 5 um from the bar, which the notes leave unstated.
     - minor
     - Text only. The integration notes now keep chip TopMetal2 wider than 5 um 5 um outside the north and south edges, except the wires on the taps.
     - none, wording
     - fixed in the notes
   * - 11
     - The floorplan's column widths, 234 and 110 um, add up with the lanes to 3,409.3 um against a core of 3,409.0 um, and the die is said to be sized for 53% utilization while the table gives 50.8%.
     - minor
     - Text only. The columns are 233.8 and 109.9 um as built. The lanes are sized for 53%, and the die follows from four lanes and the 3:2 ratio, which leaves the array at 50.8%. The plan now says so.
     - ``check_floorplan.py`` of the array (50.8%)
     - fixed in the plan

A reading of release 1.0's layouts, hand-off views and sign-off bench against the requirements found the cases below. Each row gives the failing case, its severity, the fix, the test or check that covers it, and its result in the release 1.1 runs of ``06ddcca`` (Both levels: release 1.1, in the run records).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result at ``06ddcca``
   * - 18
     - The lane is handed off as a macro, but its sign-off bench was the array's, which drives the lane only as the feeder does. Lane mutant 2 clears ``second_word`` in every cycle without a take, so a gap of ``in_valid`` between the two header words writes the second word over the first. Nothing in the lane's ports forbids such a gap, and no test at the array's ports can make one.
     - serious
     - The interface's Lane ports section states what a driver of the lane may do and the lane's own cycle counts. The lane's own testbench, written from that section, is its sign-off bench, with random gaps between every two words and random ``out_ready``.
     - lane bench ``reset``, ``random`` and ``gaps`` runs, sign-off ``mutants`` of the lane
     - pass, lane mutants 26 of 30 and control 16 of 20
   * - 19
     - Each VDD tap lay 14 um inside the die behind a full-width VSS bar on TopMetal2, and the abstract obstructed TopMetal2 over the whole die, taps included. A chip's grid could reach a VDD tap only across the macro, which the abstract forbids, so the macro could not be connected as handed off.
     - serious
     - Every tap runs on TopMetal2 from the die's edge across its own bar, each VDD tap through a gap in the VSS bar. The abstract gives each tap as a pin with TopMetal2 clear from the tap to the edge.
     - own check ``views-taps`` (in ``views-check``), which fails on release 1.0's abstract with 12 misses
     - pass, 12 of 12 array supply pin shapes reach the outline in the clear
   * - 20
     - The north VDD taps carried 86% of the VDD current while the VSS taps shared evenly. The VDD straps merged into both VDD bars on TopMetal2, and the drop solver joined every one of them to the north bar alone. Worst EM at 1.25 times peak was 0.885 of the bound, on array TopMetal1 VDD near a north tap.
     - moderate
     - The VDD straps reach their bars on TopMetal1 through two columns of cuts, as the VSS straps do.
     - sign-off ``ir``, own checks ``tap-currents``, ``supply-em`` and ``supply-peak``
     - pass, VDD taps 27.8 to 28.0 mA north and 27.9 to 28.1 mA south at the workload (``make tap-currents``), worst EM at 1.25 times peak 0.728 of the bound (array TopMetal1 VSS jumper at x 1,761.36 um)
   * - 21
     - ``clk_ahb`` left its port on 34.4 um of minimum-width Metal4 along the west edge, all written by the router as a taper, and the trunk check passed every taper at any length. That wire is the root of the AHB clock tree.
     - moderate
     - Each clock port drives a ``sg13g2_buf_16`` fixed beside its pin, and the trunk check bounds a taper to a pin's access.
     - own check ``clock-trunks``, which fails on release 1.0's layouts with four misses
     - pass, no tapered trunk wire outside a pin's access at either level
   * - 22
     - With the trunk rule at double spacing, the router drew two steps of lane trunks beside the Metal5 pads of the supply vias at minimum width (1.2 um in all).
     - minor
     - The trunk rule keeps twice the width at the layers' own spacing. The requirements ask for the width alone.
     - own check ``clock-trunks``
     - pass
   * - 23
     - With slow and fast loaded the layout resolved the port budgets against one reference register for both corners, while sign-off takes each corner's register nearest its own mean. The port slacks differed by up to 38 ps.
     - moderate
     - The layout repairs setup with the budgets resolved at the slow corner alone and hold with those at the fast corner alone.
     - own check ``port-references``, which fails on a swapped register
     - pass, the layout's register at each corner is sign-off's in every mode at both levels

The plan's ECO section, which sizes and places the spare groups and the metal revision for release 1.2, was reviewed against the requirements and the changed plan alone, with sizing-case changes worked through at each level. Rows E1 to E12 give the failing case, its severity, the fix or the reason for none, the check that covers it, and its result in the record run of release 1.2 (``e774b64``, Both levels: release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - Each spare flip-flop took the clock of its 16 nearest neighbours. Eight new ``clk_ahb`` registers would find 2 to 4 ``clk_ahb`` spares in the west column, the lanes' spares were all on the gated clock, so the gate's own enable logic had none, and top groups near the feeder would all take the gated datapath clock, which stops while the wake logic needs it.
     - serious
     - Each group's flip-flops are shared among the clocks whose design flip-flops lie near it: in a lane 5 on the gated clock, of which one is on ``clk_core`` ahead of the gate in the four groups nearest that clock's flip-flops, and at the array six shared equally among the clocks with flip-flops within 400 um. At least 8 spare flip-flops of each clock lie within 600 um of each of its design flip-flops (4 for the lane's free-running clock, which has seven).
     - own check ``spare-cells``, which traces each spare clock pin to its clock and reports the spare flip-flops of each clock within 600 um of every cell
     - pass, at least 8 spare flip-flops of each clock within 600 um of each of its flip-flops at both levels, 4 for the lane's free-running clock; every spare clock pin on its clock
   * - E2
     - The lane's rows of groups at y = 100 and 300 um left logic at the lane's ends and between the SRAMs, up to y = 540 um, about 400 um from a group.
     - moderate
     - A group is added wherever a logic cell is farther than 280 um at insertion, and the distance is checked on the final layout.
     - own check ``spare-cells``
     - pass, farthest logic cell 276.8 um from a whole group in the lane and 274.9 um in the array; ten groups added in the lane
   * - E3
     - Eight registers took the flip-flops of four groups of two, of which only one lay within the stated 300 um. The fourth nearest group in a column of the top was about 590 um away, where a spare ``sg13g2_inv_1`` takes about 0.9 ns to drive the wire.
     - moderate
     - Groups hold 20 gates and 5 (lane) or 6 (array) flip-flops, so two groups hold the sizing case's gates and, in a lane, 8 gated flip-flops. The plan states the cost of a spare gate at 300 um, about 0.55 ns at the slow corner.
     - own check ``spare-cells`` (per-clock counts within 600 um)
     - pass, as E1, with 20 gates a group
   * - E4
     - A spare flip-flop put to use kept ``RESET_B`` on its tie cell and could reset only to 0, and stitching it into a chain cuts an existing connection. The plan said that a change moves only D and Q.
     - moderate
     - The plan lists every connection that a change moves: D, Q, ``RESET_B`` to the reset after the test-mode bypass, inverters for a reset value of 1, and the scan stitch.
     - the plan's ECO section
     - fixed in the plan
   * - E5
     - A change in the decode loop at +0.1 ns of setup slack cannot take a spare gate that costs about 0.55 ns.
     - moderate
     - The plan states that changes inside the decode loop and on the SRAM read path are outside what this base supports in metal alone. No slack is reserved, because the constraints are not loosened.
     - none, a limit of this base
     - stated in the plan
   * - E6
     - A change that needs a new signal between the top and the lanes has no spare lane port.
     - moderate
     - None in this release. The lane's ports are its RTL's, and the RTL is frozen except for the revision bits. The plan states the limit.
     - none, a limit of this base
     - stated in the plan
   * - E7
     - The revision's high tie cell was neither ``dont_touch`` nor checked, so a repair could remove it, and setting a bit would then need a new cell.
     - moderate
     - Each high cell is fixed and ``dont_touch``, and ``make revision-ties`` checks it beside its low cell with its output open. Wires over the two cells are metal and may be rerouted by the change.
     - own check ``revision-ties``
     - pass, 8 of 8 bits, each high cell 1.92 um away, fixed and unloaded
   * - E8
     - The revision's tie cells were an unrecorded RTL change, placed in hand-written RTL without a wrapper.
     - minor
     - The tie cells stand behind a wrapper, and the change is in the RTL freeze table with its reason.
     - the plan's RTL freeze table
     - fixed in the plan
   * - E9
     - One group mix was said to follow both levels' shares to within one cell, but at the array's shares it was off by more than one in three families, the shares shown did not add to 100%, and the gate totals did not match the cell counts of synthesis.
     - minor
     - Each level has its own mix, every family is shown, and the plan says that the counts are of the final netlists, repair and clock-tree cells included.
     - the plan's ECO section
     - fixed in the plan
   * - E10
     - A check of count and place alone would pass a spare flip-flop that a later stage resized or moved to another clock.
     - minor
     - ``make spare-cells`` also compares each spare's cell and orientation with insertion and traces each spare clock pin to its clock.
     - own check ``spare-cells``
     - pass, every spare's cell, place and orientation kept, every spare clock pin traced to its clock
   * - E11
     - A metal-only change cannot add a hold buffer or an antenna diode, and a rerouted 300 um net into a small gate can break the antenna rule.
     - minor
     - Each group holds a ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_antennanp`` diodes.
     - own check ``spare-cells`` (the group's cells)
     - pass, every group's cells present at both levels
   * - E12
     - The layers of a metal-only change were given as Metal1 to TopMetal2 for both levels, but a lane routes up to TopMetal1, and the contacts belong to the base. The integration notes said nothing of a change in metal alone.
     - minor
     - The plan names the layers for each level and leaves out the contacts. The integration notes have an ECO section: where the groups lie and what they hold, that both arrays change together, that a lane change also sets the top's revision, and that pins, obstructions and taps stay as they are.
     - the plan's and the integration notes' ECO sections
     - fixed in the plan

Release 1.3 change
------------------

The change of release 1.3, ``ERR.BLOCK_DONE`` with ``IRQ_EN[4]`` and the metal revision 0x01, was reviewed before the patch was made, against the requirements, the changed plan and the interface alone. The review worked cases at limits, errors and mode changes through the text. Rows M1 to M12 give the failing case, its severity, the fix or the reason for none, the test or run that covers it, and its result on the RTL and the final netlist of release 1.3 (record "Release 1.3: tests of ERR.BLOCK_DONE"). Row M13 was found later, in the release runs of the patch. Rows M14 to M18 come from the record of release 1.3, which listed them as gaps or left them untested. Their runs are in the records "Release 1.3: tests of ERR.BLOCK_DONE" and "Both levels: release 1.3" (section "Sign-off of the unchanged layouts").

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - M1
     - Two lanes can finish together, and the gather then takes their last beats on consecutive ``clk_core`` edges, 7.4 ns apart. With no ``clk_ahb`` edge between them the AHB side sees the count step by 2, the lowest bit is unchanged, and a detector of that bit sets nothing. The interface's claim that a block's decode time rules this out holds only within one lane.
     - serious
     - The AHB side keeps the count's two lowest bits and sets the bit when either changes (``0e409c0``). At most two counts fit in one ``clk_ahb`` period. The interface no longer makes the claim.
     - testbench ``block_done_pairs``, two lanes' one-beat blocks whose last beats are taken on consecutive ``clk_core`` edges, at twelve phases of ``clk_ahb``
     - on the lowest-bit RTL the bit stayed 0 in 3 of 12 pairs; on the RTL of ``0e409c0`` and on the final netlist all 12 pairs set it and ``BLOCK_COUNT`` advanced by 2
   * - M2
     - A core reset returns the count to 0 while the core's alive level falls, and each crosses by its own synchronizer. If the count arrives a cycle first, an odd count's return to 0 looks like a block. A short reset might not be seen by the alive synchronizer at all.
     - serious
     - None needed in the design. The alive level is low for at least two core periods (14.8 ns), longer than a ``clk_ahb`` period, and the detector sees the count a cycle after its synchronizer, inside the mask whichever arrives first. The plan's Crossings section gives the argument.
     - testbench ``block_done``: core resets of 1 and 5 cycles with odd and even counts at three phases; ``block_done_resets``: 36 core resets of 1 ns, one cycle and 50 cycles, counts 1 to 4, three phases, ``ERR`` read and ``ahb_irq`` watched on every ``clk_ahb`` edge
     - pass on the RTL and the final netlist; the ``core_alive_seen`` half of the mask is row M16
   * - M3
     - After an AHB reset the count's synchronizer refills from 0 to an odd count, which looks like a block.
     - moderate
     - None needed. The refill reaches the detector on the third edge after the reset's release, and the AHB side takes no event before its fourth cycle.
     - testbench ``block_done``: AHB resets with the count odd and even, ``ERR`` read ten times as the synchronizers settle; ``block_done_resets``: AHB resets of 1 and 10 cycles at two phases with counts 4 to 6, 20 reads of ``ERR`` from the first ready cycle
     - pass on the RTL and the final netlist
   * - M4
     - ``ahb_irq`` was given as the OR of ``ERR`` and ``IRQ_EN``, which read literally raises it with every enable, and its latency was not given.
     - minor
     - The interface gives ``ahb_irq`` as 1 while some bit is 1 in both, registered, following a write or an event at the next ``clk_ahb`` edge.
     - testbench ``block_done``: ``ahb_irq`` against ``IRQ_EN`` values and clears, on every edge
     - pass
   * - M5
     - "Within 4 ``clk_ahb`` cycles of the count" had no observable start.
     - minor
     - The interface counts from the ``clk_core`` edge that takes the block's last coefficient beat: the bit reads 1 no later than the fifth ``clk_ahb`` edge after it.
     - testbench: every read of ``ERR`` judged by the time since the last counted block
     - pass
   * - M6
     - A handler that reads ``ERR``, then ``BLOCK_COUNT``, then clears can lose a block that is counted between the read and the clear, and the order of the bit and the count's read was not given.
     - minor
     - The interface says that a ``BLOCK_COUNT`` read after the bit is set returns the count that set it or a later one, and that software clears the bit first and then reads the count. The detector reads the count one stage after the register that ``BLOCK_COUNT`` returns.
     - the interface; structure of the RTL
     - fixed in the interface
   * - M7
     - A driver of revision 0x00 that treats ``ERR`` as errors, or enables every interrupt, now takes every block as one, and a driver of 0x01 waits forever on 0x00 silicon.
     - minor
     - The interface says that ``BLOCK_DONE`` reports progress, that error tests mask ``ERR`` with 0xF, and that bit 4 exists from revision 0x01.
     - testbench ``block_done``: ``IRQ_EN`` with all ones reads 0x1F, ``ID`` reads 0x54314401
     - pass
   * - M8
     - After scan shift, registers hold shifted values, and a reset of one domain alone leaves the other's state behind.
     - minor
     - The interface requires both resets after test mode and before functional use.
     - own check ``xcheck`` (four-state reset of the final netlist)
     - pass
   * - M9
     - During a core reset the synchronized count may hold any subset of the old count's bits for a cycle, so ``BLOCK_COUNT`` may read a value that is neither.
     - minor
     - The interface says that ``BLOCK_COUNT`` reads 0 from the third ``clk_ahb`` cycle after ``rst_core_n`` falls, and that an earlier read may return any value. Row M15 moves that to the fourth edge.
     - the interface
     - fixed in the interface
   * - M10
     - "The bit follows the count's lowest bit" read as a register definition.
     - minor
     - The sentence is gone.
     - the interface
     - fixed in the interface
   * - M11
     - The step from 0xFFFFFFFF to 0 is an advance, but a detector written as a comparison would miss it, and the text did not say.
     - minor
     - The interface says that the wrap sets the bit. The two-bit detector sets it, since the lowest bit changes.
     - none at the review, since the bench reaches the wrap only after 2^32 blocks and may not reach into the design to load the count; row M17 tests it
     - see row M17
   * - M12
     - The plan did not describe the alive level's crossing, its ordering against the count or the detector.
     - minor
     - The plan's Crossings section now does, with the register and gate count.
     - sign-off ``crossings``, which lists ``core_alive`` as a reset crossing and the count as Gray-coded
     - pass at the array
   * - M13
     - Found in the release runs, not by the review: the metal stage made a different patch in each fresh clone, because it walked the solver's equal nets in the order of a Python set, and one patch placed gates up to 1,000 um from the registers that they feed and missed setup by 1.255 ns.
     - serious
     - The stage sorts what it walks, places a gate with no placed neighbour and chooses a cut's net by the changed registers, and the Makefile fixes the hash seed (``6d1c009``).
     - the analysis and the assignment run with three hash seeds; the final array DEFs of the record, plain and release runs of release 1.3 compared
     - the same patch and the same final array DEF in every run (record "Both levels: release 1.3")
   * - M14
     - The metal stage wrote the patch's paths but judged none of them, so a patch that missed setup by 1.255 ns reached sign-off, an hour later, before anything failed. Its list of patch paths also kept the first path that the timer returned for each pin, not the worst.
     - serious
     - The stage's last step times the patched array in each sign-off mode at the slow and fast corners, one corner a session, writes the worst path through each patch pin to each end point, and fails on a negative slack or on anything it cannot read (``flow/metal_timing.tcl``, ``flow/metal_timing.py``).
     - ``make metal-timing-selftest``: a 2 mm detour on the tightest patch net in the slow extraction, a patch pin that the layout lacks, a missing extraction and release 1.2's extraction; sign-off's ``faults`` plants the detour in every run
     - the step passes on release 1.3's layout, tightest patch path +0.527 ns of setup and +0.188 ns of hold; in ``make metal-timing-selftest`` on the same layout the detour fails it at -1.893 ns, and each bad input fails it with its own message
   * - M15
     - The interface's cycle bounds across the crossings held only when each two-stage synchronizer took its input on the first edge. One whose input changes at its sampling edge may take the next, which moves ``ERR``'s error bits from 4 to 5 edges, a change of ``STATUS`` or ``BLOCK_COUNT`` from 3 to 4 and the count's 0 after a core reset from the third to the fourth edge.
     - moderate
     - The interface gives each bound with the late case included, counted in ``clk_ahb`` edges from the ``clk_core`` edge that makes the change, and states that the counts from a reset's rise assume that the rise meets the synchronizer's recovery time. ``ERR.BLOCK_DONE``'s fifth edge and ``BIST_BUSY``'s 8 cycles already held. No design change; tier-2 software that waits on ``ERR`` or polls ``STATUS`` allows one more ``clk_ahb`` cycle than the old text said.
     - testbench ``sync_bounds``, each bound with its synchronizer early and late, by a ``clk_ahb`` edge a picosecond after the changing ``clk_core`` edge or exactly on it (for the core side, the reverse); the late run must be one edge behind the early one
     - every pair within its bound and one edge apart, on the RTL, the synthesized and final netlists in sign-off's ``gatesim`` and the final netlist in ``block-done-netlist``
   * - M16
     - The ``core_alive_seen`` half of ``BLOCK_DONE``'s mask was listed as untested, because the review took both synchronizers to resolve on the same edge in simulation.
     - minor
     - None needed in the design. A short core reset whose ``core_alive`` pulse one ``clk_ahb`` edge alone samples brings the count's step to the detector as ``core_alive_sync`` rises, and only ``core_alive_seen`` masks it.
     - testbench ``block_done_alive``, a 1 ns core reset with a ``clk_ahb`` edge on its fall and a picosecond after, counts 1 to 3; sign-off's ``faults`` plants ``tests/faults/alive_seen_mask.patch``, which removes the half
     - pass on the RTL and the final netlist; the fault fails the bench in every late run of ``block_done_alive`` and in ``block_done_resets``, whose 1 ns resets had sampled such a pulse since that test was added
   * - M17
     - The step of ``BLOCK_COUNT`` from 0xFFFFFFFF to 0 (row M11) was never simulated.
     - minor
     - None needed in the design. A module beside the testbench loads 0xFFFFFFFE into the count, by force and release on the RTL and through the flip-flops' D pins on a netlist, since the sign-off bench may not reach into the design.
     - testbench ``block_count_wrap``, in ``make block-count-wrap`` (RTL) and ``make block-done-netlist``; ``make block-count-wrap-selftest`` runs it without the load
     - the step sets ``BLOCK_DONE``, the count reads 0 and ``ahb_irq`` follows ``IRQ_EN[4]`` on the RTL and the final netlist; release 1.2's netlist fails it
   * - M18
     - Own check ``port-references`` left out the array's capture mode, and said so only in a comment of its makefile.
     - minor
     - Each run now lists every sign-off mode of each level as timed or left out, with the reason for the array's capture mode, and fails on a mode that is neither (``checks/physical/mode_cover.py``).
     - ``make port-references-selftest``: the array's modes with capture neither timed nor left out
     - the capture mode is stated as left out on every run; the bad list fails the check

Release 2.0
-----------

The plan's changes for release 2.0, which rebuilds every layer of both levels from the RTL, were reviewed against the requirements once, before the builds from which release 2.0 was signed off: the supply at the corners where the targets hold, the base and the patch of a change in metal alone, the lane's clock tree, the spare flip-flops and the revision in ``ID``. Trial layouts of the lane's tree and of the spares had been made by then. Rows R1 to R10 give the failing case, its severity, the fix or the reason for none, the test or run that covers it, and its result in the release runs of release 2.0 (record "Both levels: release 2.0"). Row R11 was found in the first build of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Sign-off took power, drop and the supply currents at the typical corner, while the targets hold at slow and at fast. The fast corner draws the most switching current and the slow corner's 125 C the most leakage, and neither was judged.
     - major
     - Each level's configuration takes power at fast, the corner that draws the most current, and a second configuration of each level takes it at slow, with each lane counted at the array at a typed power above its own figure at that corner. The own supply checks read the runs of one corner at a time and fail on a run taken at another.
     - ``make signoff-slow``; own checks ``supply-em``, ``ir-total``, ``tap-currents``, ``supply-peak``, ``lane-straps`` and ``idle-power`` at both corners, each with a bad input at each corner
     - both corners judged in every release run; every target met at both (record "Both levels: supply at the slow and fast corners")
   * - R2
     - A supply target missed at fast or slow would need a new grid before the layout work.
     - major
     - None needed: on release 1.3's layouts every drop, EM, tap, lane strap and idle target holds at both corners, the worst being EM at 1.25 times peak at fast, 0.891 of the bound (record "Both levels: supply at the slow and fast corners"). The grid is kept.
     - the same checks on release 1.3's layouts and on release 2.0's
     - release 1.3's layouts met every target at both corners; release 2.0's first build missed EM at fast (1.025 at a flip-flop's pin fed by the clk_ahb port buffers), mended by row R11
   * - R3
     - The base of a change in metal alone came from routed DEFs committed in the tree, which the requirements do not allow, and could not be told apart from a rebuild.
     - major
     - The metal stage's base is make's own rebuild of the released array at eight threads, checked against the SHA-256 that the release record gives, and the committed DEFs are removed. Release 1.3 is rebuilt from its own commit.
     - the metal stage's base check (``flow/base_check.py``) and ``make base-check-selftest``
     - release 2.0's final array DEF matched its record before ``eco/revision_11`` was built; ``make base-check-selftest`` fails both bad inputs
   * - R4
     - Release 1.3's function was made by changing the RTL in place, so the frozen design's RTL no longer rebuilt its base.
     - major
     - A change in metal alone is a folder of patches in ``eco/`` that make applies to a copy of the RTL and testbench. It is built in a folder of its own with its own sign-off configuration, which holds the same limits and a ``[frozen]`` table, and ``make gds`` never applies it.
     - ``eco/revision_11`` on release 2.0's base, its own sign-off configuration's ``frozen`` check and the metal stage's timing
     - ``eco/revision_11`` rerouted one net on Metal1 to Metal3, timing passed, ``frozen`` 7 of 7 (record "Array: the metal stage on a stand-in base")
   * - R5
     - The placement stage and own check ``revision-ties`` took every revision bit on a low tie cell, so the flow from the RTL stopped on a high bit.
     - major
     - The revision is set once in the flow's settings. Each bit's cell is of the bit's value with the cell of the other value beside it, the placement stage stops on a bit tied the wrong way, and the check takes either cell of a pair.
     - ``make revision-flow-selftest`` and ``make revision-ties-selftest``, with bits tied the wrong way
     - the placement stage stopped on revision 0x11, and ``revision-ties`` failed each bit tied the wrong way; revision 0x10 passes
   * - R6
     - ``ID`` must tell release 2.0 from releases 1.2 and 1.3, and software must still find ``ERR[4]`` by it.
     - minor
     - ``REVISION`` counts builds of all layers in bits 7:4 and changes in metal alone in bits 3:0. Release 2.0 reads 0x54314410, and ``ERR[4]`` exists in every revision but 0x00.
     - the array testbench's register and reset tests, on the RTL and the final netlist
     - the array testbench passes 16 of 16 runs with ``ID`` 0x54314410 on the RTL and the final netlist; ``ERR[4]`` is unchanged
   * - R7
     - The lane's clock skew was 0.648 ns, because the free-running flip-flops arrive up to 0.49 ns before those behind the clock gate, on delay chains that stopped short after routing.
     - major
     - The free-running flip-flops are taken out of the tree while it is built and come back on a branch of their own, delayed to the gated flip-flops' mean and sized leaf by leaf; the gated tree is built of inverters of size 4 to 16 with its cells at most 150 um apart.
     - ``make lane-skew`` at slow on the final lane, bound 0.2 ns, and ``make lane-skew-selftest``
     - 0.135 ns over all flip-flops at slow (gated 0.135, free-running 0.044), against 0.648 ns
   * - R8
     - Five spare flip-flops on ``clk_ahb`` remained, two of them within 600 um of an AHB register, so a second change of the registers would have to take them from far off.
     - major
     - The array's groups hold eight flip-flops, half of them on ``clk_ahb`` in a group beside the AHB registers, so that at least 12 lie within 600 um of every AHB register, room for two changes of release 1.3's size.
     - own check ``spare-cells`` and its selftest with the ``clk_ahb`` spares moved away
     - 21 spare flip-flops on ``clk_ahb``, at least 17 within 600 um of every AHB register; the moved spares fail the check
   * - R9
     - A spare flip-flop joined a scan chain only when a change used it, so each change altered a chain's length and the test program's chain definitions, and the spares themselves were untested.
     - minor
     - The spare flip-flops are stitched into the chains of their clock from the start, at both levels, and a patch keeps a used spare's scan connections.
     - own checks ``spare-cells`` (a spare taken out of its chain fails it) and ``scan-flush``
     - 150 lane and 72 array spare flip-flops in their chains; ``scan-flush`` passes all 21 chains
   * - R10
     - The lane's power changes with the rebuild, and the array counts each lane at a typed figure for each corner, so a lane that draws more than that figure would make the supply figures optimistic.
     - minor
     - The supply checks fail when the lane's own run at the corner draws more than the array counts at that corner.
     - own checks ``supply-em`` and ``ir-total`` at both corners, with a lane run over the typed figure as bad input
     - the lane draws 59.50 mW at fast and 39.21 mW at slow, under the 59.6 and 39.3 mW that the array counts
   * - R11
     - In release 2.0's first build the array's west column had no VSS strap within 30 um of its edge, where both ``clk_ahb`` port buffers stand, and their current reached the strap along one rail and through a flip-flop's pin shape, 1.025 of the EM bound at 1.25 times peak at the fast corner.
     - major
     - Each column's straps start at its outer edge, so the first VSS strap lies 12 um from the west edge.
     - own check ``supply-peak`` at fast and slow
     - worst Metal1 wire of the array's grid 0.565 of its bound at fast; the worst EM figure of both levels is 0.807, a lane strap's jumper

Release 5.0
-----------

The plan's changes for release 5.0, the scan's reads of both ports of ``u_state`` within the cycle that picks the columns, the last row of the column in decode counted for the scan, and ``u_state``'s clock lead of 1.0 ns, were reviewed against the requirements and the changed plan alone, with cases worked through the text, before the builds from which release 5.0 was signed off. Rows S1 to S5 give the failing case, its severity, the fix or the reason for none, the test or run that covers it, and its result in the release runs of release 5.0 (record "Both levels: release 5.0"). Row S6 is the fault of release 4.0 that the change mends.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - The readout took port A ahead of the scan, and port B read only beside a read on port A, so a block that starts while the previous block's readout runs got no state read until the readout ended. A two-pass block with one sample in column 0 after a block that wrote all 256 columns then takes about 390 cycles against 306.7. A one-pass block whose only sample lies in column 255 also waits for the readout's 256th read before its write, 258 cycles against 238.7.
     - major
     - The readout reads port B between write-backs, and the scan's first column always has port A. The second case has no fix: a pass never writes a column that the previous block's readout has not read, and the interface takes the decode time on an otherwise idle array.
     - array testbench ``workload`` run (blocks back to back), both ``budget`` runs
     - 448.6 Mbit/s sustained (release 4.0: 442.4)
   * - S2
     - The plan gave the scan's logic 7.407 - 1.0 - 0.22 - 0.40 = 5.79 ns to ``u_state``'s pins, with the launching flip-flop's clock-to-output and the OCV of both clock branches left in it, and 0.40 ns was the enable's setup, not the address's.
     - minor
     - The enables and address selects come from registers, the address pins' setup is -0.20 ns at most, and the plan states the budget with the clock-to-output and the branches' OCV taken off.
     - sign-off ``slack`` of the lane
     - lane setup +0.128 ns at slow; the scan's paths to ``u_state``'s address pins +0.20 ns in the flow's extraction
   * - S3
     - The plan's hold figures for an early SRAM branch subtracted the hold uncertainty: with 1.08 ns of hold, 0.35 ns of clock-to-output and 0.05 ns of uncertainty a lead of 0.5 ns leaves -0.28 ns, not -0.18 ns, and breaks even at 0.78 ns, not 0.68 ns.
     - minor
     - The figures are corrected. ``u_state``'s address and write data hold times of 0.85 and 0.83 ns leave about 0.45 ns at its lead of 1.0 ns, and hold repair buffers any short path that still misses.
     - sign-off ``slack`` of the lane, hold at fast
     - lane hold +0.118 ns at fast
   * - S4
     - The changed plan dropped the figures of the blocks over the budget without a new run, and its argument assumed two reads a cycle, while a write-back or the readout takes port B first.
     - minor
     - Case ``searched`` runs in both budget runs with case ``boundary``, the plan states that a pass needs half a cycle for each column that it reads and more while port B is held, and the budget target's row quotes the runs.
     - both ``budget`` runs, and a search of about 57,500 blocks by hand
     - worst block 97.58% (array), 97.54% (lane); the search found none above 97.7%
   * - S5
     - The plan said that state reaches context formation at most four cycles after its read, but a word in the last queue slot waits four columns of decoding, 16 cycles or more in a cleanup pass whose samples all become significant.
     - minor
     - The plan states what holds: a queued column takes every change of the rows next to it and no write to it comes before it leaves the window, so context formation never sees stale significance.
     - ``random``, ``directed``, ``boundary`` in the budget runs
     - every block decoded as the model does
   * - S6
     - A sample that became significant in the last row of a stripe, in the cycle in which the scan stood at the start of the stripe below with nothing there to fetch, left its neighbours in the stripe below uncoded: the scan sent the pad and ended the pass, and block 0xE0CB decoded its second beat as [-23, 0, -55, -15].
     - serious
     - In the significance pass the last row of the column in decode counts as significant for the scan until the pass has coded it.
     - case ``boundary`` in both ``budget`` runs
     - 27 of its 40 blocks decode wrong on release 4.0, none on release 5.0
