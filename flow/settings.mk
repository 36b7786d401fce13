PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# the SRAMs have no -40 C view, so the fast corner takes their -55 C one
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# a view from the platform where it has one, else the kit's, in the order that sign-off looks
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
SRAM_LEF := $(foreach m,$(SRAMS),$(call sram_view,$(m),lef,.lef))
SRAM_LIB_slow := $(foreach m,$(SRAMS),$(call sram_view,$(m),lib,_$(SRAM_CORNER_slow).lib))
SRAM_LIB_typ := $(foreach m,$(SRAMS),$(call sram_view,$(m),lib,_$(SRAM_CORNER_typ).lib))
SRAM_LIB_fast := $(foreach m,$(SRAMS),$(call sram_view,$(m),lib,_$(SRAM_CORNER_fast).lib))

# scan twins are swapped in after the floorplan, and the clock gates are instantiated
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# lane
LANE_SDC := constraints/t1d_lane_flow.sdc
LANE_UTILIZATION := 0.53
# The lane's core: the 143 rows that the synthesis of release 2.0's RTL chose for
# 53% starting utilization, and the width that brings the die to its outline limit.
# Later changes to the RTL keep this outline, and the floorplan check holds their
# starting utilization to 53% within 1%.
LANE_FROZEN_CORE := 3066.24 143
LANE_MACRO_HALO := 10
LANE_ROUTING := Metal2-TopMetal1

# array
ARRAY_SDC := constraints/t1d_array_flow.sdc
ARRAY_UTILIZATION := 0.53
ARRAY_ROUTING := Metal2-TopMetal2
# a change in metal alone routes below the supply's top layers
ARRAY_METAL_ROUTING := Metal2-Metal5
LANE_STRAP_PITCH := 50.4
LANE_STRAP_OFFSET := 12.0
CORE_MARGIN := 3.78
LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
LANE_PLACE_DENSITY := 0.62
LANE_SCAN_CHAINS := clk_core {0 1 2 3}
ARRAY_MACRO_HALO := 10
ARRAY_CHANNEL_MAX := 25
ARRAY_CORE_MARGIN := 25.2
ARRAY_CHANNEL := 20
ARRAY_EAST_COLUMN_MIN := 100
ARRAY_PLACE_DENSITY := 0.6
ARRAY_SCAN_CHAINS := clk_core {16 17 18 19} clk_ahb {20}
# what the array adds around the lanes: its west and east columns and margins
# across, its channels and margins down
LANE_ARRAY_SIDES := 390
LANE_ARRAY_STACK := 110
CLOCK_MAX_SKEW := 0.3
# The tree builder spends skew on timing up to its bound. The lane's flip-flops must
# stay within 0.2 ns of one another after routing, and at 0.3 its tree leaned 0.21 ns
# from the MQ decoder's west end to the readout's east end.
LANE_CLOCK_MAX_SKEW := 0.15
HOLD_MARGIN := 0.1
# flat timing references the array's ports to a lane register, which the
# array's registers match only to about 0.15 ns at the fast corner
ARRAY_HOLD_MARGIN := 0.2
# the SRAMs lead the flops by at least this, with this many delay cells at the
# root of the flops' tree
SRAM_CLOCK_LEAD := 0.8
SRAM_CLOCK_DELAYS := 2
# the state memory's address comes straight from the scan's logic
LANE_SRAM_LATE := u_state/u_sram
SRAM_LATE_LEAD := 1.0
# At most this far between two cells of the lane's gated tree, so that no small
# cell drives a long trunk whose routed capacitance its estimate misses.
LANE_CLOCK_BUFFER_DISTANCE := 150
# Leaf clusters of the lane's tree span at most this. Unbounded, one leaf net ran
# 100 um across the MQ decoder's rows, and routing put its far flip-flops 0.1 ns
# behind their neighbours.
LANE_CLOCK_CLUSTER_DIAMETER := 40
# The lane's tree is built of these cells alone: an inverter of size 2 on a
# 200 um branch lost up to 0.1 ns more after routing than its estimate gave, and
# each of size 4 on a widened trunk up to 0.04 ns, along chains of 20 and more.
# The leaf clusters' short nets are not widened, and their drivers are of size 4,
# which keeps the tree's power down.
LANE_CLOCK_CELLS := sg13g2_inv_8 sg13g2_inv_16
LANE_CLOCK_LEAF_CELL := sg13g2_inv_4
# The lane's free-running flops are set this far behind the gated flops' mean
# at the clock stage, for what routing adds to the gated tree alone.
LANE_FREE_CLOCK_LAG := 0.21
# sign-off extracts the slow corner with 1.12 times the nominal capacitance
SETUP_MARGIN := 0.1
# The repair on global routes, before detailed routing. The lane's decode loop
# read 0.36 to 0.40 ns slower on its extracted routed wires than on the global
# routes' estimate, in release 3.0's build and in the first build of release
# 4.0's RTL, and the repair after routing did not win that back (-0.086 ns), so
# the lane's repair on global routes aims that far ahead. The array keeps the
# flow's margin.
LANE_ROUTE_SETUP_MARGIN := 0.4
ARRAY_ROUTE_SETUP_MARGIN := $(SETUP_MARGIN)
LANE_ROUTING_UPPER := Metal4 Metal5 TopMetal1
ARRAY_ROUTING_UPPER := Metal4 Metal5 TopMetal1 TopMetal2
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# resets that reach this many flops get a buffer tree of their own
RESET_TREE_FANOUT := 64
# clocks beside clk_core, whose ports feed their trees
LANE_OTHER_CLOCK_PORTS :=
ARRAY_OTHER_CLOCK_PORTS := clk_ahb
ARRAY_COLUMN_STRAP_PITCH := 25.2
ARRAY_COLUMN_STRAP_WIDTH := 4.0
# Sign-off scales the extracted capacitance of each corner, and the flow's
# own extraction after routing does the same.
CORNER_CAP_SCALES := slow 1.12 typ 1.0 fast 0.88
# The repair after routing times the wires as sign-off extracts them. Hold
# then reads within 0.01 ns of sign-off's and setup reads lower, so small
# margins serve.
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN := 0.05
# A stray taper of a clock trunk is blocked this far on either side of its
# centre line while the trunk is routed again, the trunks' wide width.
TRUNK_BLOCK_HALF_WIDTH := 0.4
# Spare groups: every logic cell keeps a whole group within 300 um, and
# insertion works to the reach below to leave room for legalization. The lane
# starts from columns at the pitch on rows of groups at these heights, the
# array from one column in the middle of each of its columns.
SPARE_PITCH := 300
SPARE_REACH := 280
SPARE_EDGE := 30
SPARE_CLEARANCE := 20
SPARE_WORST := 200
LANE_SPARE_YS := 100 300
# the decode loop's registers, whose worst paths keep the groups away
LANE_SPARE_KEEPOUT := u_ctx/* u_mq/*

# a group's gates, delay cell and diodes, from each level's final netlist
LANE_SPARE_MIX := sg13g2_inv_1 6 sg13g2_nand2_1 2 sg13g2_nand3_1 1 sg13g2_nor2_1 2 sg13g2_a21oi_1 2 sg13g2_a22oi_1 2 \
  sg13g2_o21ai_1 2 sg13g2_and2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
ARRAY_SPARE_MIX := sg13g2_inv_1 7 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a21oi_1 2 sg13g2_a22oi_1 3 \
  sg13g2_o21ai_1 2 sg13g2_xor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2

# Spare flip-flops a group, and the clocks that share them: the clock's root
# (a port, or the clock gate cell whose output it is), its weight, and how
# many groups nearest its flops take it. A clock with no count goes into
# every group within SPARE_CLOCK_RANGE um of its flops, and a group with no
# clock in range holds no flip-flop, so no tree is stretched to it.
SPARE_CLOCK_RANGE := 400
LANE_SPARE_FLOPS := 5
LANE_SPARE_CLOCKS := u_clock_gate/u_cell 4 0 clk_core 1 4
# clk_ahb takes half of each group near the AHB registers, so that at least
# 12 of its spares lie within 600 um of every one of them. The array's groups
# take four rows, since at eight flops three rows no longer fit the east column.
ARRAY_SPARE_FLOPS := 8
LANE_SPARE_ROWS := 3
ARRAY_SPARE_ROWS := 4
ARRAY_SPARE_CLOCKS := clk_ahb 2 0 clk_core 1 0 u_gate/u_gate/u_cell 1 0

# the metal revision that ID[7:0] reads, one tie cell a bit, and for the
# selftests a revision whose bit 0 differs
REVISION := 0x40
REVISION_WRONG = $(shell printf '0x%02x' $$(( $(REVISION) ^ 1 )))
