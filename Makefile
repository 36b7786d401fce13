BUILD := build
include tools/tools.mk
include flow/settings.mk

export TECH_LEF CELL_LEF RC_SCRIPT RCX_RULES THREADS DONT_USE
# the flow's scripts keep one order from run to run; a fixed hash seed also
# fixes the order of any set that a script walks without sorting
export PYTHONHASHSEED := 0

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
LANE_RTL ?= $(call design_files,designs/t1d_lane.json)
ARRAY_RTL ?= $(call design_files,designs/t1d_array.json)

LANE := $(BUILD)/t1d_lane
ARRAY := $(BUILD)/t1d_array

# A stage runs again only when the content of its inputs or its command changed:
# $(call stage,STAMP,INPUTS,COMMAND). The command holds no single quote.
define stage
@mkdir -p $(dir $(1))
@sum=$$( (cat $(2); echo '$(3)') | sha256sum | cut -c1-16); \
if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then echo "$(notdir $(1)): inputs unchanged"; \
else rm -f $(1); echo "$(notdir $(1)): running"; ( $(3) ) && echo $$sum > $(1); fi
endef

LANE_SDC_PIECES := constraints/margins.sdc $(wildcard constraints/t1d_lane_*.sdc)
ARRAY_SDC_PIECES := constraints/margins.sdc $(wildcard constraints/t1d_array_*.sdc)
FLOW_COMMON := flow/load.tcl flow/tracks.tcl

# lane
LANE_VARS = LEVEL=t1d_lane RESULTS=$(LANE) SDC=$(LANE_SDC) FROZEN_CORE="$(LANE_FROZEN_CORE)" \
  MACRO_LEF="$(SRAM_LEF)" LIB_slow="$(CELL_LIB_slow) $(SRAM_LIB_slow)" LIB_fast="$(CELL_LIB_fast) $(SRAM_LIB_fast)" \
  LIB_typ="$(CELL_LIB_typ) $(SRAM_LIB_typ)" UTILIZATION=$(LANE_UTILIZATION) ARRAY_SIDES=$(LANE_ARRAY_SIDES) ARRAY_STACK=$(LANE_ARRAY_STACK) CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(LANE_MACRO_HALO) \
  ROUTING=$(LANE_ROUTING) STRAP_PITCH=$(LANE_STRAP_PITCH) STRAP_OFFSET=$(LANE_STRAP_OFFSET) CELL_LIB_slow=$(CELL_LIB_slow) \
  PLACE_DENSITY=$(LANE_PLACE_DENSITY) SCAN_CHAINS="$(LANE_SCAN_CHAINS)" LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
  CLOCK_MAX_SKEW=$(LANE_CLOCK_MAX_SKEW) HOLD_MARGIN=$(HOLD_MARGIN) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) SRAM_CLOCK_DELAYS=$(SRAM_CLOCK_DELAYS) FREE_CLOCK_LAG=$(LANE_FREE_CLOCK_LAG) CLOCK_BUFFER_DISTANCE=$(LANE_CLOCK_BUFFER_DISTANCE) CLOCK_PORT=clk_core OTHER_CLOCK_PORTS="$(LANE_OTHER_CLOCK_PORTS)" RESET_TREE_FANOUT=$(RESET_TREE_FANOUT) SETUP_MARGIN=$(SETUP_MARGIN) ROUTING_UPPER="$(LANE_ROUTING_UPPER)" PORT_DIODES=1 CORNER_CAP_SCALES="$(CORNER_CAP_SCALES)"
LANE_SYNTH_VARS = SYNTH_TOP=t1d_lane SYNTH_FILES="$(LANE_RTL)" SYNTH_BLACKBOX="" \
  SYNTH_LIBS="$(CELL_LIB_slow) $(SRAM_LIB_slow)" SYNTH_SDC=$(LANE_SDC)

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane gds-lane abstract-lane equiv-lane check-floorplan-lane early-lane picture-lane
synth-lane:
	$(call stage,$(LANE)/synth.stamp,$(LANE_RTL) $(LANE_SDC_PIECES) tools/synth.tcl,$(LANE_SYNTH_VARS) $(call run_synth,t1d_lane))
	@python3 flow/unit_cells.py $(LANE)/synth/synth.v t1d_lane $(CELL_LIB_slow) > $(LANE)/synth/units.txt; cat $(LANE)/synth/units.txt

floorplan-lane: synth-lane
	$(call stage,$(LANE)/floorplan.stamp,$(LANE)/synth/synth.v $(LANE_SDC_PIECES) $(FLOW_COMMON) flow/floorplan.py flow/floorplan.tcl flow/t1d_lane_macros.tcl flow/t1d_lane_pins.tcl flow/scan_swap.tcl flow/supply_nets.tcl flow/t1d_lane_grid.tcl,\
	$(LANE_VARS) python3 flow/floorplan.py t1d_lane $(LANE) && $(LANE_VARS) $(call run_stage,t1d_lane,flow/floorplan.tcl,2_floorplan))

# spare groups go in during placement
SPARE_VARS = SPARE_PITCH=$(SPARE_PITCH) SPARE_REACH=$(SPARE_REACH) SPARE_EDGE=$(SPARE_EDGE) SPARE_CLEARANCE=$(SPARE_CLEARANCE) SPARE_WORST=$(SPARE_WORST) SPARE_CLOCK_RANGE=$(SPARE_CLOCK_RANGE)

place-lane: floorplan-lane
	$(call stage,$(LANE)/place.stamp,$(LANE)/2_floorplan.odb $(LANE_SDC_PIECES) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl flow/checks.tcl,\
	$(LANE_VARS) $(SPARE_VARS) SPARE_YS="$(LANE_SPARE_YS)" SPARE_KEEPOUT="$(LANE_SPARE_KEEPOUT)" SPARE_ROWS=$(LANE_SPARE_ROWS) \
	  SPARE_MIX="$(LANE_SPARE_MIX)" SPARE_FLOPS=$(LANE_SPARE_FLOPS) SPARE_CLOCKS="$(LANE_SPARE_CLOCKS)" STAGE=3_place $(call run_stage,t1d_lane,flow/place.tcl,3_place))

cts-lane: place-lane
	$(call stage,$(LANE)/cts.stamp,$(LANE)/3_place.odb $(LANE_SDC_PIECES) $(FLOW_COMMON) flow/cts.tcl flow/port_budgets.tcl flow/clock_report.tcl flow/report.tcl flow/checks.tcl,\
	$(LANE_VARS) CLOCK_CELLS="$(LANE_CLOCK_CELLS)" CLOCK_CLUSTER_DIAMETER=$(LANE_CLOCK_CLUSTER_DIAMETER) CLOCK_LEAF_CELL=$(LANE_CLOCK_LEAF_CELL) SRAM_LATE="$(LANE_SRAM_LATE)" SRAM_LATE_LEAD=$(SRAM_LATE_LEAD) STAGE=4_cts $(call run_stage,t1d_lane,flow/cts.tcl,4_cts))

route-lane: cts-lane
	$(call stage,$(LANE)/route.stamp,$(LANE)/4_cts.odb $(LANE_SDC_PIECES) $(FLOW_COMMON) flow/route.tcl flow/port_budgets.tcl flow/port_diodes.tcl flow/extract.tcl flow/clock_report.tcl flow/report.tcl,\
	$(LANE_VARS) ROUTE_SETUP_MARGIN=$(LANE_ROUTE_SETUP_MARGIN) STAGE=5_route $(call run_stage,t1d_lane,flow/route.tcl,5_route))

# repair on the extracted wires of the routed layout, and metal changes later on
ECO_VARS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS="$(FILL_CELLS)"
# The repair after routing takes the stray tapers of the clock trunks from the own
# check clock-trunks run on the routed DEF, and blocks them while it routes those
# trunks again: $(call trunk_blocks,LEVEL,DIR,MORE_LEFS). The check's verdict must be
# in its output, whichever it is.
TRUNK_SCRIPTS := checks/physical/clock_trunks.py checks/physical/common.py checks/physical/defread.py flow/trunk_tapers.py
trunk_blocks = { python3 checks/physical/clock_trunks.py --clocks clk_core clk_ahb --tech-lef $(TECH_LEF) --libs $(CELL_LIB_typ) \
  --lefs $(CELL_LEF) $(SRAM_LEF) $(3) --layout $(1) $(2)/5_route.def --report $(2)/5_route_trunks.csv > $(2)/5_route_trunks.txt; true; } && \
  python3 flow/trunk_tapers.py $(2)/5_route_trunks.txt --half-width $(TRUNK_BLOCK_HALF_WIDTH) > $(2)/trunk_blocks.txt
eco-lane: route-lane
	$(call stage,$(LANE)/eco.stamp,$(LANE)/5_route.odb $(LANE)/5_route_slow.spef $(LANE)/5_route_fast.spef $(LANE_SDC_PIECES) $(FLOW_COMMON) flow/eco.tcl flow/port_budgets.tcl flow/extract.tcl flow/clock_report.tcl flow/report.tcl flow/capture_report.tcl $(TRUNK_SCRIPTS),\
	$(call trunk_blocks,t1d_lane,$(LANE),) && \
	$(LANE_VARS) $(ECO_VARS) TRUNK_BLOCKS=$(LANE)/trunk_blocks.txt STAGE=6_final $(call run_stage,t1d_lane,flow/eco.tcl,6_eco) && \
	$(LANE_VARS) $(call run_stage,t1d_lane,flow/capture_report.tcl,6_capture))

# the GDS merge is done by KLayout
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
gds_merge = klayout -zz -r flow/gds.py -rd layout_def=$(1) -rd out=$(2) -rd top=$(3) -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(4)" -rd gds="$(KIT_GDS) $(5)"

gds-lane: eco-lane
	$(call stage,$(LANE)/gds.stamp,$(LANE)/6_final.def flow/gds.py,$(call gds_merge,$(LANE)/6_final.def,$(LANE)/6_final.gds,t1d_lane,$(SRAM_LEF),) > $(LANE)/6_gds.log 2>&1)

# the lane's abstract and a timing view for each corner, each corner in a session of its own
LANE_ABSTRACT_SOURCE ?= 6_final
abstract-lane: $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),eco-lane,$(if $(filter 5_route,$(LANE_ABSTRACT_SOURCE)),route-lane,place-lane))
	$(call stage,$(LANE)/abstract.stamp,$(LANE)/$(LANE_ABSTRACT_SOURCE).odb flow/abstract.tcl flow/extract.tcl flow/abstract_lef.py $(LANE_SDC_PIECES),\
	for corner in slow typ fast; do $(LANE_VARS) CORNER=$$corner ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) ABSTRACT_SDC=constraints/t1d_lane_func.sdc \
	$(call run_stage,t1d_lane,flow/abstract.tcl,abstract_$$corner) || exit 1; done && python3 flow/abstract_lef.py $(LANE)/views/t1d_lane.lef)

equiv-lane: place-lane
	$(call run_equiv,t1d_lane,$(LANE)/3_place.v,$(LANE_RTL),$(CELL_LIB_slow) $(SRAM_LIB_slow),,clk_core,rst_core_n)

check-floorplan-lane: place-lane
	MACRO_LEF="$(SRAM_LEF)" python3 flow/check_floorplan.py t1d_lane $(LANE)/3_place.def --start $(LANE)/starting_utilization.txt
	MACRO_LEF="$(SRAM_LEF)" python3 flow/check_floorplan.py t1d_lane $(LANE)/3_place.def --start $(LANE)/starting_utilization.txt --bad-pin out_valid
	MACRO_LEF="$(SRAM_LEF)" python3 flow/check_floorplan.py t1d_lane $(LANE)/3_place.def --start $(LANE)/starting_utilization.txt --bad-start

early-lane: place-lane
	signoff run signoff/t1d_lane.toml --early $(LANE)/3_place.def

# pictures of the final layouts for runs/, the lane at 3 um and the array at 2 um a pixel
picture-lane: gds-lane
	MACRO_LEF="$(SRAM_LEF)" PICTURE_DEF=$(LANE)/6_final.def PICTURE_RESOLUTION=3 PICTURE_PNG=runs/t1d_lane.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(LANE)/picture.log 2>&1

# array, with the lane's abstract and timing views
LANE_VIEWS := $(LANE)/views
ARRAY_VARS = LEVEL=t1d_array RESULTS=$(ARRAY) SDC=$(ARRAY_SDC) \
  MACRO_LEF="$(SRAM_LEF) $(LANE_VIEWS)/t1d_lane.lef" LIB_slow="$(CELL_LIB_slow) $(LANE_VIEWS)/t1d_lane_slow.lib" \
  LIB_fast="$(CELL_LIB_fast) $(LANE_VIEWS)/t1d_lane_fast.lib" LIB_typ="$(CELL_LIB_typ) $(LANE_VIEWS)/t1d_lane_typ.lib" \
  UTILIZATION=$(ARRAY_UTILIZATION) CORE_MARGIN=$(ARRAY_CORE_MARGIN) MACRO_HALO=$(ARRAY_MACRO_HALO) \
  CHANNEL=$(ARRAY_CHANNEL) EAST_COLUMN_MIN=$(ARRAY_EAST_COLUMN_MIN) CELL_LIB_slow=$(CELL_LIB_slow) \
  ROUTING=$(ARRAY_ROUTING) PLACE_DENSITY=$(ARRAY_PLACE_DENSITY) SCAN_CHAINS="$(ARRAY_SCAN_CHAINS)" \
  LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" STRAP_PITCH=$(LANE_STRAP_PITCH) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) HOLD_MARGIN=$(ARRAY_HOLD_MARGIN) \
  SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) SRAM_CLOCK_DELAYS=$(SRAM_CLOCK_DELAYS) CLOCK_PORT=clk_core OTHER_CLOCK_PORTS="$(ARRAY_OTHER_CLOCK_PORTS)" \
  COLUMN_STRAP_PITCH=$(ARRAY_COLUMN_STRAP_PITCH) COLUMN_STRAP_WIDTH=$(ARRAY_COLUMN_STRAP_WIDTH) RESET_TREE_FANOUT=$(RESET_TREE_FANOUT) SETUP_MARGIN=$(SETUP_MARGIN) ROUTING_UPPER="$(ARRAY_ROUTING_UPPER)" PORT_DIODES=0 CORNER_CAP_SCALES="$(CORNER_CAP_SCALES)"
ARRAY_SYNTH_VARS = SYNTH_TOP=t1d_array SYNTH_FILES="$(ARRAY_RTL)" SYNTH_BLACKBOX="t1d_lane" \
  SYNTH_LIBS="$(CELL_LIB_slow) $(SRAM_LIB_slow)" SYNTH_SDC=$(ARRAY_SDC)

.PHONY: synth-array floorplan-array place-array cts-array route-array eco-array gds-array early-array check-floorplan-array picture-array
synth-array:
	$(call stage,$(ARRAY)/synth.stamp,$(ARRAY_RTL) $(ARRAY_SDC_PIECES) tools/synth.tcl,$(ARRAY_SYNTH_VARS) $(call run_synth,t1d_array))
	@python3 flow/unit_cells.py $(ARRAY)/synth/synth.v t1d_array $(CELL_LIB_slow) > $(ARRAY)/synth/units.txt; cat $(ARRAY)/synth/units.txt

# Every stage of the array times the lanes by their views, which its database does not
# hold, so a new view of the lane redoes them.
ARRAY_LANE_TIMING = $(LANE_VIEWS)/t1d_lane_slow.lib $(LANE_VIEWS)/t1d_lane_fast.lib $(LANE_VIEWS)/t1d_lane_typ.lib

floorplan-array: synth-array abstract-lane
	$(call stage,$(ARRAY)/floorplan.stamp,$(ARRAY)/synth/synth.v $(LANE_VIEWS)/t1d_lane.lef $(LANE_VIEWS)/t1d_lane_slow.lib $(ARRAY_SDC_PIECES) $(FLOW_COMMON) flow/floorplan.py flow/floorplan.tcl flow/t1d_array_macros.tcl flow/t1d_array_pins.tcl flow/scan_swap.tcl flow/supply_nets.tcl flow/t1d_array_grid.tcl,\
	$(ARRAY_VARS) python3 flow/floorplan.py t1d_array $(ARRAY) && $(ARRAY_VARS) $(call run_stage,t1d_array,flow/floorplan.tcl,2_floorplan))

place-array: floorplan-array
	$(call stage,$(ARRAY)/place.stamp,$(ARRAY)/2_floorplan.odb $(ARRAY_LANE_TIMING) $(ARRAY_SDC_PIECES) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/revision_ties.tcl flow/spares.tcl flow/report.tcl flow/checks.tcl,\
	$(ARRAY_VARS) $(SPARE_VARS) SPARE_YS= SPARE_KEEPOUT= SPARE_ROWS=$(ARRAY_SPARE_ROWS) REVISION=$(REVISION) \
	  SPARE_MIX="$(ARRAY_SPARE_MIX)" SPARE_FLOPS=$(ARRAY_SPARE_FLOPS) SPARE_CLOCKS="$(ARRAY_SPARE_CLOCKS)" STAGE=3_place $(call run_stage,t1d_array,flow/place.tcl,3_place))

# The bad input is a copy of the placed array given a revision whose bit 0
# differs from its netlist's. The placement of the revision cells must stop on it.
.PHONY: revision-flow-selftest
revision-flow-selftest:
	@[ -s $(ARRAY)/3_place.odb ] || { echo "$@: missing $(ARRAY)/3_place.odb"; exit 1; }
	@mkdir -p $(ARRAY)/selftest && cp $(ARRAY)/3_place.odb $(ARRAY)/selftest/revision.odb
	@if $(ARRAY_VARS) REVISION=$(REVISION_WRONG) REVISION_ODB=$(ARRAY)/selftest/revision.odb \
	  $(call run_stage,t1d_array,flow/revision_check.tcl,selftest/revision); then \
	  echo "$@: revision $(REVISION_WRONG) was placed on a netlist of $(REVISION): FAIL"; exit 1; fi
	@grep -q "revision: bit 0 of revision $(REVISION_WRONG) is $(if $(filter 0,$(shell echo $$(( $(REVISION) & 1 )))),high,low)" $(ARRAY)/selftest/revision.log || \
	  { tail -5 $(ARRAY)/selftest/revision.log; echo "$@: failed for another reason than bit 0: FAIL"; exit 1; }
	@grep "revision: bit 0" $(ARRAY)/selftest/revision.log | head -1
	@echo "$@: revision $(REVISION_WRONG) stopped the placement of the revision cells: PASS"

cts-array: place-array
	$(call stage,$(ARRAY)/cts.stamp,$(ARRAY)/3_place.odb $(ARRAY_LANE_TIMING) $(ARRAY_SDC_PIECES) $(FLOW_COMMON) flow/cts.tcl flow/port_budgets.tcl flow/clock_report.tcl flow/report.tcl flow/checks.tcl,\
	$(ARRAY_VARS) STAGE=4_cts $(call run_stage,t1d_array,flow/cts.tcl,4_cts))

route-array: cts-array
	$(call stage,$(ARRAY)/route.stamp,$(ARRAY)/4_cts.odb $(ARRAY_LANE_TIMING) $(ARRAY_SDC_PIECES) $(FLOW_COMMON) flow/route.tcl flow/port_budgets.tcl flow/port_diodes.tcl flow/extract.tcl flow/clock_report.tcl flow/report.tcl,\
	$(ARRAY_VARS) ROUTE_SETUP_MARGIN=$(ARRAY_ROUTE_SETUP_MARGIN) STAGE=5_route $(call run_stage,t1d_array,flow/route.tcl,5_route))

eco-array: route-array
	$(call stage,$(ARRAY)/eco.stamp,$(ARRAY)/5_route.odb $(ARRAY_LANE_TIMING) $(ARRAY)/5_route_slow.spef $(ARRAY)/5_route_fast.spef $(ARRAY_SDC_PIECES) $(FLOW_COMMON) flow/eco.tcl flow/port_budgets.tcl flow/extract.tcl flow/clock_report.tcl flow/report.tcl flow/capture_report.tcl $(TRUNK_SCRIPTS),\
	$(call trunk_blocks,t1d_array,$(ARRAY),$(LANE)/views/t1d_lane.lef) && \
	$(ARRAY_VARS) $(ECO_VARS) TRUNK_BLOCKS=$(ARRAY)/trunk_blocks.txt STAGE=6_final $(call run_stage,t1d_array,flow/eco.tcl,6_eco) && \
	$(ARRAY_VARS) $(call run_stage,t1d_array,flow/capture_report.tcl,6_capture))

gds-array: eco-array gds-lane
	$(call stage,$(ARRAY)/gds.stamp,$(ARRAY)/6_final.def $(LANE)/6_final.gds flow/gds.py,$(call gds_merge,$(ARRAY)/6_final.def,$(ARRAY)/6_final.gds,t1d_array,$(SRAM_LEF) $(LANE_VIEWS)/t1d_lane.lef,$(LANE)/6_final.gds) > $(ARRAY)/6_gds.log 2>&1)

# Changes in metal alone. The base is the array as make rebuilds it from the
# release's RTL (BASE_TARGET), and its final DEF must have the SHA-256 that the
# release record gives. The router gives another layout at another thread
# count, so the stage refuses to run at any count but METAL_THREADS.
BASE_RECORD ?= runs/release_5_0.rst
BASE_TARGET ?= eco-array
BASE_DEF := $(ARRAY)/6_final.def
METAL_THREADS := 8
# the record (spares_used.json) of an earlier change in metal that the base
# already carries, whose registers stand on spares under the spares' names
BASE_PATCH_RECORD ?=

# Each change is a folder of patches in eco/, applied to a copy of the RTL and
# testbench, and built in a folder of its own beside the base's.
ECO ?=
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_LEVEL := t1d_array_eco
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(ARRAY_RTL))
ECO_BASE := $(ECO_BUILD)/base
METAL := $(ECO_BUILD)/metal

METAL_GOALS := metal-base-array metal-patch-array metal-route-array metal-array gds-metal signoff-metal mask-list mask-list-selftest
ifneq ($(filter $(METAL_GOALS),$(MAKECMDGOALS)),)
ifneq ($(THREADS),$(METAL_THREADS))
$(error the metal stage runs at THREADS=$(METAL_THREADS) alone, the count at which its base is rebuilt and checked)
endif
endif

.PHONY: metal-threads metal-source metal-synth metal-base-array metal-patch-array metal-route-array metal-array metal-timing gds-metal signoff-metal
metal-threads:
	@[ "$(THREADS)" = "$(METAL_THREADS)" ] || { echo "metal: THREADS=$(THREADS), and the base is rebuilt and checked at $(METAL_THREADS)"; false; }

metal-source:
	@[ -n "$(ECO)" ] && [ -n "$(ECO_PATCHES)" ] || { echo "metal: give ECO=NAME of a folder of patches in eco/ (ECO=$(ECO))"; false; }
	$(call stage,$(ECO_BUILD)/source.stamp,$(ARRAY_RTL) $(wildcard tb/*.sv tb/*/*.sv) designs/t1d_array.json $(ECO_PATCHES) flow/eco_design.py,\
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
	for file in $(ECO_PATCHES); do echo "metal: $$file"; patch -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$file || exit 1; done && \
	python3 flow/eco_design.py designs/t1d_array.json $(ECO_SOURCE) $(ECO_BUILD)/t1d_array.json)

ECO_SYNTH_VARS = SYNTH_TOP=t1d_array SYNTH_FILES="$(ECO_RTL)" SYNTH_BLACKBOX="t1d_lane" \
  SYNTH_LIBS="$(CELL_LIB_slow) $(SRAM_LIB_slow)" SYNTH_SDC=$(ARRAY_SDC)
metal-synth: metal-source
	$(call stage,$(ECO_BUILD)/synth.stamp,$(ECO_RTL) $(ARRAY_SDC_PIECES) tools/synth.tcl,$(ECO_SYNTH_VARS) $(call run_synth,$(ECO_LEVEL)))

# the base is checked on every run, before anything reads it
metal-base-array: metal-threads $(BASE_TARGET) abstract-lane
	python3 flow/base_check.py $(BASE_RECORD) build/t1d_array/6_final.def $(BASE_DEF)
	$(call stage,$(ECO_BASE)/base.stamp,$(BASE_DEF) $(LANE_VIEWS)/t1d_lane.lef $(FLOW_COMMON) flow/metal_base.tcl flow/extract.tcl,\
	mkdir -p $(ECO_BASE) && $(ARRAY_VARS) RESULTS=$(ECO_BASE) BASE_DEF=$(BASE_DEF) $(call run_stage,$(ECO_LEVEL),flow/metal_base.tcl,metal_base))

# the new synthesis against the base: changed registers, their fan-in cut at the
# base's own nets, the rest mapped onto the spares' kinds and given to spares
PATCH_CELLS := $(filter-out sg13g2_dlygate4sd3_1 sg13g2_antennanp,$(filter sg13g2_%,$(ARRAY_SPARE_MIX)))
metal-patch-array: metal-synth metal-base-array
	$(call stage,$(METAL)/patch.stamp,$(ECO_BUILD)/synth/synth.v $(ECO_BASE)/base.v $(BASE_DEF) $(ARRAY)/scan_chains.txt $(ARRAY)/spares.csv $(BASE_PATCH_RECORD) flow/flat_netlist.tcl flow/metal_patch.py flow/netlists.py tools/patch_synth.tcl,\
	mkdir -p $(METAL) && rm -f $(METAL)/patch_mapped.v && $(ARRAY_VARS) NETLIST=$(ECO_BUILD)/synth/synth.v FLAT_NETLIST=$(METAL)/synth_flat.v $(call run_stage,$(ECO_LEVEL),flow/flat_netlist.tcl,metal_flat) && \
	python3 flow/metal_patch.py analyse --base $(ECO_BASE)/base.v --new $(METAL)/synth_flat.v --liberty $(CELL_LIB_slow) \
	  --lef $(LANE_VIEWS)/t1d_lane.lef --ties "u_regs/u_revision_{bit}/u_cell:revision_{level}_{bit}" --scope "u_regs/" \
	  $(if $(BASE_PATCH_RECORD),--base-record $(BASE_PATCH_RECORD)) --out $(METAL)/patch.json --rtl $(METAL)/patch.v > $(METAL)/patch.log && \
	{ [ ! -s $(METAL)/patch.v ] || $(call run_patch_synth,$(METAL)/patch.v,$(METAL)/patch_mapped.v,$(CELL_LIB_slow),$(PATCH_CELLS),$(METAL)/patch_synth.log); } && \
	python3 flow/metal_patch.py assign --patch $(METAL)/patch.json --mapped $(METAL)/patch_mapped.v --base $(ECO_BASE)/base.v \
	  --def $(BASE_DEF) --liberty $(CELL_LIB_slow) --chains-in $(ARRAY)/scan_chains.txt \
	  --spares-in $(ARRAY)/spares.csv --tcl $(METAL)/patch.tcl --record $(METAL)/spares_used.csv \
	  --chains $(METAL)/scan_chains.txt --spares $(METAL)/spares.csv >> $(METAL)/patch.log && cat $(METAL)/patch.log)

METAL_VARS = RESULTS=$(ECO_BUILD) METAL_ROUTING=$(ARRAY_METAL_ROUTING) METAL_DIR=$(METAL) BASE_ODB=$(ECO_BASE)/base.odb \
  BASE_SPEF="$(ECO_BASE)/base_slow.spef $(ECO_BASE)/base_fast.spef" PATCH_TCL=$(METAL)/patch.tcl STAGE=6_final
metal-route-array: metal-patch-array
	$(call stage,$(ECO_BUILD)/metal.stamp,$(ECO_BASE)/base.odb $(ECO_BASE)/base_slow.spef $(METAL)/patch.tcl $(ARRAY)/spare_groups.csv $(ARRAY_SDC_PIECES) $(FLOW_COMMON) flow/settings.mk flow/metal_change.tcl flow/metal_route.tcl flow/metal_splice.py flow/extract.tcl flow/port_budgets.tcl flow/report.tcl flow/clock_report.tcl flow/capture_report.tcl,\
	$(ARRAY_VARS) $(METAL_VARS) METAL_STEP=edit $(call run_stage,$(ECO_LEVEL),flow/metal_change.tcl,metal_edit) && \
	for round in 1 2 3 4; do \
	  python3 flow/metal_splice.py scratch --edited $(METAL)/edited.def --touched $(METAL)/touched.txt --lef $(TECH_LEF) --out $(METAL)/scratch.def && \
	  $(ARRAY_VARS) $(METAL_VARS) SCRATCH_DEF=$(METAL)/scratch.def $(call run_stage,$(ECO_LEVEL),flow/metal_route.tcl,metal_route_$$round) || exit 1; \
	  python3 flow/metal_splice.py release --touched $(METAL)/touched.txt --owners $(METAL)/scratch.def.owners --report $(METAL)/route_drc.rpt; \
	  result=$$?; [ $$result -eq 0 ] && break; [ $$result -eq 3 ] && [ $$round -lt 4 ] || exit 1; \
	done && \
	python3 flow/metal_splice.py splice --edited $(METAL)/edited.def --routed $(METAL)/routed.def --touched $(METAL)/touched.txt --out $(METAL)/spliced.def && \
	$(ARRAY_VARS) $(METAL_VARS) METAL_STEP=final SPLICED_DEF=$(METAL)/spliced.def $(call run_stage,$(ECO_LEVEL),flow/metal_change.tcl,6_metal) && \
	$(ARRAY_VARS) RESULTS=$(ECO_BUILD) $(call run_stage,$(ECO_LEVEL),flow/capture_report.tcl,6_capture) && \
	cp $(METAL)/scan_chains.txt $(METAL)/spares.csv $(ECO_BUILD)/ && cp $(ARRAY)/spare_groups.csv $(ECO_BUILD)/spare_groups.csv)

# The patched array timed in each sign-off mode, one corner a session, as
# sign-off loads it. It fails on any negative slack, and on a session, line or
# patch pin that it cannot account for.
METAL_MODES := func shift bist capture
METAL_CORNERS := slow fast
# $(call metal_timing_session,MODE,CORNER,ODB,SPEF,PINS,STEM)
metal_timing_session = $(ARRAY_VARS) THREADS=$(PHYSICAL_THREADS) MODE=$(1) CORNER=$(2) TIMING_ODB=$(3) TIMING_SPEF=$(4) \
  PATCH_PINS=$(5) TIMING_OUT=$(6).txt $(call physical_session,flow/metal_timing.tcl,$(6).log) \
  || { tail -3 $(6).log; echo "metal-timing: the session of $(1) at $(2) failed"; false; }
# $(call metal_timing,ODB,SPEF_STEM,PINS,FOLDER,REPORT)
metal_timing = rm -rf $(4) && mkdir -p $(4) && \
  $(foreach mode,$(METAL_MODES),$(foreach corner,$(METAL_CORNERS),( $(call metal_timing_session,$(mode),$(corner),$(1),$(2)_$(corner).spef,$(3),$(4)/$(mode)_$(corner)) ) &&)) \
  python3 flow/metal_timing.py --pins $(3) --sessions $(4) --modes $(METAL_MODES) --corners $(METAL_CORNERS) --report $(5)
METAL_TIMING_INPUTS = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_slow.spef $(ECO_BUILD)/6_final_fast.spef $(METAL)/patch_pins.txt \
  $(LANE_VIEWS)/t1d_lane.lef $(LANE_VIEWS)/t1d_lane_slow.lib $(LANE_VIEWS)/t1d_lane_fast.lib $(ARRAY_SDC_PIECES) \
  flow/metal_timing.tcl flow/metal_timing.py flow/port_budgets.tcl
metal_timing_stage = $(call stage,$(METAL)/timing.stamp,$(METAL_TIMING_INPUTS),\
  $(call metal_timing,$(ECO_BUILD)/6_final.odb,$(ECO_BUILD)/6_final,$(METAL)/patch_pins.txt,$(METAL)/timing,$(METAL)/timing.txt))

metal-array: metal-route-array
	$(metal_timing_stage)

# the same step on a change that is already routed
metal-timing:
	$(metal_timing_stage)

gds-metal: metal-array gds-lane
	$(call stage,$(ECO_BUILD)/gds.stamp,$(ECO_BUILD)/6_final.def $(LANE)/6_final.gds flow/gds.py,$(call gds_merge,$(ECO_BUILD)/6_final.def,$(ECO_BUILD)/6_final.gds,t1d_array,$(SRAM_LEF) $(LANE_VIEWS)/t1d_lane.lef,$(LANE)/6_final.gds) > $(ECO_BUILD)/6_gds.log 2>&1)

# the change's own sign-off, against the base's final DEF, after the lane's,
# which its lvs and levels checks read
signoff-metal: gds-metal
	signoff run signoff/t1d_lane.toml $(SIGNOFF_FLAGS)
	signoff run signoff/t1d_array_eco.toml $(SIGNOFF_FLAGS)

# A detour of 2 mm of Metal2 on the patch net of the tightest setup path,
# written into a copy of the slow extraction (DETOUR_OUT). A patch that only
# moves tie cells has no timed net, and the net into the worst end point at
# the slow corner takes the detour.
DETOUR_LENGTH := 2000
METAL_SELFTEST := $(METAL)/selftest
metal_detour = python3 tests/faults/spef_detour.py --report $(METAL)/timing.txt --spef $(ECO_BUILD)/6_final_slow.spef \
  --lef $(TECH_LEF) --layer Metal2 --length $(DETOUR_LENGTH) --out $(1)

# a selftest passes when the step fails with the message: $(call metal_timing_must_fail,NAME,MESSAGE,COMMAND)
define metal_timing_must_fail
@mkdir -p $(METAL_SELFTEST)
@if ( $(3) ) > $(METAL_SELFTEST)/$(1).log 2>&1; then \
  tail -5 $(METAL_SELFTEST)/$(1).log; echo "metal-timing-selftest: $(1) passed a bad input: FAIL"; exit 1; \
elif grep -q -E "$(2)" $(METAL_SELFTEST)/$(1).log; then \
  grep -E "$(2)" $(METAL_SELFTEST)/$(1).log | head -2; echo "metal-timing-selftest: $(1) failed on the bad input: PASS"; \
else tail -5 $(METAL_SELFTEST)/$(1).log; echo "metal-timing-selftest: $(1) failed for another reason: FAIL"; exit 1; fi
endef

.PHONY: metal-detour metal-timing-selftest
metal-detour:
	$(call metal_detour,$(DETOUR_OUT))

# the bad inputs: the detour, a patch pin that the layout lacks, a missing
# extraction, and the base's extraction, which lacks the patch's wiring
metal-timing-selftest:
	$(call metal_timing_must_fail,detour,negative setup slack -?[0-9.]+ ns (through patch pin|in ),\
	  mkdir -p $(METAL_SELFTEST) && $(call metal_detour,$(METAL_SELFTEST)/detour_slow.spef) && \
	  cp $(ECO_BUILD)/6_final_fast.spef $(METAL_SELFTEST)/detour_fast.spef && \
	  $(call metal_timing,$(ECO_BUILD)/6_final.odb,$(METAL_SELFTEST)/detour,$(METAL)/patch_pins.txt,$(METAL_SELFTEST)/detour_timing,$(METAL_SELFTEST)/detour.txt))
	$(call metal_timing_must_fail,unknown-pin,no pin spare_99_inv_1/Y in the layout,\
	  mkdir -p $(METAL_SELFTEST) && { cat $(METAL)/patch_pins.txt; echo spare_99_inv_1/Y; } > $(METAL_SELFTEST)/unknown_pins.txt && \
	  $(call metal_timing,$(ECO_BUILD)/6_final.odb,$(ECO_BUILD)/6_final,$(METAL_SELFTEST)/unknown_pins.txt,$(METAL_SELFTEST)/unknown_timing,$(METAL_SELFTEST)/unknown.txt))
	$(call metal_timing_must_fail,no-extraction,the session of func at slow failed,\
	  $(call metal_timing,$(ECO_BUILD)/6_final.odb,$(METAL_SELFTEST)/missing,$(METAL)/patch_pins.txt,$(METAL_SELFTEST)/missing_timing,$(METAL_SELFTEST)/missing.txt))
	$(call metal_timing_must_fail,base-extraction,has no parasitics in,\
	  $(call metal_timing,$(ECO_BUILD)/6_final.odb,$(ECO_BASE)/base,$(METAL)/patch_pins.txt,$(METAL_SELFTEST)/base_timing,$(METAL_SELFTEST)/base.txt))

# the bad inputs: the changed array's final DEF, which is not the base's, and
# a name that the record does not give
.PHONY: base-check-selftest
base-check-selftest:
	@! python3 flow/base_check.py $(BASE_RECORD) build/t1d_array/6_final.def $(ECO_BUILD)/6_final.def
	@! python3 flow/base_check.py $(BASE_RECORD) build/t1d_array/7_final.def $(BASE_DEF)
	@echo "base-check-selftest: both bad inputs failed"

# the final timing reports again, from the final database and its extraction,
# under the constraints as they stand now
.PHONY: report-lane report-array
report-lane:
	$(LANE_VARS) STAGE=6_final $(call run_stage,t1d_lane,flow/final_report.tcl,6_report)
	$(LANE_VARS) $(call run_stage,t1d_lane,flow/capture_report.tcl,6_capture)

report-array:
	$(ARRAY_VARS) STAGE=6_final $(call run_stage,t1d_array,flow/final_report.tcl,6_report)
	$(ARRAY_VARS) $(call run_stage,t1d_array,flow/capture_report.tcl,6_capture)

# the lane's clock skew at the slow corner from the final database and its
# slow extraction, gated and free-running flip-flops apart and together
LANE_SKEW_BOUND := 0.2
LANE_SKEW := $(LANE)/skew
lane_skew = rm -f $(4).txt && $(LANE_VARS) MODE_SDC=constraints/t1d_lane_func.sdc SKEW_DB=$(1) SKEW_SPEF=$(2) SKEW_BOUND=$(3) SKEW_OUT=$(4).txt \
  $(call run_stage,t1d_lane,flow/clock_skew.tcl,skew/$(notdir $(4))) && cat $(4).txt \
  || { cat $(4).txt 2>/dev/null || grep -m1 -E "^Error|ERROR" $(LANE)/skew/$(notdir $(4)).log; echo "lane-skew: FAIL"; false; }

# a selftest passes when the check fails with the message: $(call lane_skew_must_fail,NAME,MESSAGE,COMMAND)
define lane_skew_must_fail
@mkdir -p $(LANE_SKEW)
@if ( $(3) ) > $(LANE_SKEW)/selftest_$(1).out 2>&1; then \
  tail -3 $(LANE_SKEW)/selftest_$(1).out; echo "lane-skew-selftest: $(1) passed a bad input: FAIL"; exit 1; \
elif grep -q -E "$(2)" $(LANE_SKEW)/selftest_$(1).out $(LANE_SKEW)/selftest_$(1).log; then \
  grep -h -E "$(2)" $(LANE_SKEW)/selftest_$(1).out $(LANE_SKEW)/selftest_$(1).log | head -1; echo "lane-skew-selftest: $(1) failed on the bad input: PASS"; \
else tail -3 $(LANE_SKEW)/selftest_$(1).out; echo "lane-skew-selftest: $(1) failed for another reason: FAIL"; exit 1; fi
endef

.PHONY: lane-skew lane-skew-selftest array-skew
lane-skew:
	@mkdir -p $(LANE_SKEW)
	@$(call lane_skew,$(LANE)/6_final.odb,$(LANE)/6_final_slow.spef,$(LANE_SKEW_BOUND),$(LANE_SKEW)/final)

# the array's own flip-flops read the same way, each clock apart, with no bound
ARRAY_SKEW := $(ARRAY)/skew
array_skew = rm -f $(ARRAY_SKEW)/$(1).txt && $(ARRAY_VARS) MODE_SDC=constraints/t1d_array_func.sdc SKEW_DB=$(ARRAY)/6_final.odb \
  SKEW_SPEF=$(ARRAY)/6_final_slow.spef SKEW_BOUND=none SKEW_CLOCK=$(1) SKEW_OUT=$(ARRAY_SKEW)/$(1).txt \
  $(call run_stage,t1d_array,flow/clock_skew.tcl,skew/$(1)) && cat $(ARRAY_SKEW)/$(1).txt \
  || { grep -m1 -E "^Error|ERROR" $(ARRAY_SKEW)/$(1).log; echo "array-skew: $(1) was not read: FAIL"; false; }
array-skew:
	@mkdir -p $(ARRAY_SKEW)
	@$(call array_skew,clk_core) && $(call array_skew,clk_ahb)

# the bad inputs: a bound that no routed lane meets, a missing extraction, and
# the routing stage's extraction, which lacks the nets that the repair after it made
lane-skew-selftest:
	$(call lane_skew_must_fail,tight-bound,bound 0.050 ns: FAIL,\
	  $(call lane_skew,$(LANE)/6_final.odb,$(LANE)/6_final_slow.spef,0.05,$(LANE_SKEW)/selftest_tight-bound))
	$(call lane_skew_must_fail,no-extraction,cannot read SKEW_SPEF,\
	  $(call lane_skew,$(LANE)/6_final.odb,$(LANE_SKEW)/missing_slow.spef,$(LANE_SKEW_BOUND),$(LANE_SKEW)/selftest_no-extraction))
	$(call lane_skew_must_fail,stale-extraction,drivers of loaded nets lack parasitics,\
	  $(call lane_skew,$(LANE)/6_final.odb,$(LANE)/5_route_slow.spef,$(LANE_SKEW_BOUND),$(LANE_SKEW)/selftest_stale-extraction))

.PHONY: gds signoff views
gds: gds-lane gds-array

# every level from the checkout to GDS, then the sign-off command on each, one at a
# time, its power and drop at the slow corner, and the project's own checks
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run)
SIGNOFF_FLAGS ?=
signoff: gds views
	@failed=""; \
	for level in t1d_lane t1d_array; do signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level"; done; \
	$(MAKE) --no-print-directory signoff-slow || failed="$$failed signoff-slow"; \
	for checks in sims physical supply-peak port-references views-check check-floorplan-lane check-floorplan-array; do $(MAKE) --no-print-directory $$checks || failed="$$failed $$checks"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

include flow/views.mk

early-array: synth-array
	signoff run signoff/t1d_array.toml --early $(ARRAY)/synth/synth.v

check-floorplan-array: eco-array
	MACRO_LEF="$(SRAM_LEF) $(LANE_VIEWS)/t1d_lane.lef" python3 flow/check_floorplan.py t1d_array $(ARRAY)/6_final.def \
	  --lane-def $(LANE)/3_place.def --lane-lef $(LANE_VIEWS)/t1d_lane.lef

picture-array: gds-array
	MACRO_LEF="$(SRAM_LEF) $(LANE_VIEWS)/t1d_lane.lef" PICTURE_DEF=$(ARRAY)/6_final.def PICTURE_RESOLUTION=2 PICTURE_PNG=runs/t1d_array.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(ARRAY)/picture.log 2>&1

# constraints that match nothing leave a warning in the stage's log
STA_MISSES := STA-036[0-9]

.PHONY: ci ci-flow
# The proof from the RTL takes two to three minutes on four threads.
CI_EQUIV_BUDGET := 600

# A difference, a proof without an answer and a proof that could not run all fail.
ci-flow: place-lane
	@! grep -E "$(STA_MISSES)" $(LANE)/3_place.log || (echo "ci-flow: a constraint matches nothing"; false)
	$(MAKE) --no-print-directory check-floorplan-lane spare-cells-placed
	@rm -f $(LANE)/equiv/result
	@EQUIV_BUDGET=$(CI_EQUIV_BUDGET) $(MAKE) --no-print-directory equiv-lane || { \
	  result=$$(cat $(LANE)/equiv/result 2>/dev/null); \
	  echo "ci-flow: proof of the placed lane: $${result:-not run}"; exit 1; }
	$(MAKE) --no-print-directory early-lane early-array

ci:
	python3 tests/test_model.py
	$(MAKE) --no-print-directory lane-xcheck lane-xcheck-selftest
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/t1d_lane.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/t1d_array.toml --only lock,design,bench,mutants,coverage

# the project's own checks on the built layouts
include checks/sims.mk checks/physical.mk

# the ten worst endpoints of every mode and corner, from the last sign-off runs and flat timing
.PHONY: worst-paths
worst-paths:
	@{ echo "Worst endpoints"; echo "==============="; echo; \
	  echo "Generated by \`\`make worst-paths\`\` (\`\`flow/worst_paths.py\`\`) from the sign-off runs in \`\`build/signoff/\`\` and the flat timing of \`\`make flat-timing\`\`. Slack in ns."; echo; \
	  python3 flow/worst_paths.py signoff $(BUILD)/signoff/t1d_lane $(BUILD)/signoff/t1d_array && \
	  python3 flow/worst_paths.py flat $(BUILD)/checks/physical/flat_timing; } > runs/worst_paths.rst.new && mv runs/worst_paths.rst.new runs/worst_paths.rst

# the spare groups of both levels, from their insertion lists, and the spares
# that a change in metal put to use, for the integration notes
.PHONY: spare-list patch-list
spare-list:
	@[ -f $(METAL)/spares_used.json ] || echo "spare-list: no change in metal in $(ECO_BUILD), so every spare of the base is listed as free"
	python3 flow/spare_list.py --level t1d_lane $(LANE)/spare_groups.csv $(LANE)/spares.csv \
	  --level t1d_array $(ARRAY)/spare_groups.csv $(ARRAY)/spares.csv \
	  $(if $(wildcard $(METAL)/spares_used.json),--used t1d_array $(METAL)/spares_used.json) --out doc/spare_groups.rst

# the layers on which the changed array's final DEF differs from the base's,
# that is, the masks that the change remakes, and the nets whose wiring
# differs, for the release record
MASK_LIST ?= runs/$(ECO)_masks.txt
.PHONY: mask-list
mask-list: metal-array
	{ echo "Generated by make mask-list (flow/mask_diff.py) from $(BASE_DEF) and $(ECO_BUILD)/6_final.def, change eco/$(ECO)."; \
	  python3 flow/mask_diff.py $(BASE_DEF) $(ECO_BUILD)/6_final.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(LANE_VIEWS)/t1d_lane.lef --out $(METAL)/masks.csv --nets $(METAL)/masks_nets.txt && \
	  echo && cat $(METAL)/masks.csv && echo && cat $(METAL)/masks_nets.txt; } \
	  > $(MASK_LIST).new && mv $(MASK_LIST).new $(MASK_LIST)

# the bad input: the final DEF with one cell of the base moved by a site
.PHONY: mask-list-selftest
mask-list-selftest: metal-array
	awk '$$2 == "revision_high_0" && $$5 == "FIXED" { $$7 += 480 } { print }' $(ECO_BUILD)/6_final.def > $(METAL)/moved.def
	@! cmp -s $(ECO_BUILD)/6_final.def $(METAL)/moved.def
	@! python3 flow/mask_diff.py $(BASE_DEF) $(METAL)/moved.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(LANE_VIEWS)/t1d_lane.lef --out $(METAL)/moved_masks.csv
	@echo "mask-list-selftest: a moved cell of the base failed the comparison"

# the change's spares, pins and nets, for the plan
PATCH_LIST ?= doc/metal_patch.inc
patch-list:
	python3 flow/patch_list.py $(METAL)/spares_used.json --touched $(METAL)/touched.txt --out $(PATCH_LIST)
