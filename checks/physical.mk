ifndef CELL_LIB_slow
include flow/settings.mk
endif
include tools/physical.mk

BUILD ?= build
PHYSICAL := $(BUILD)/checks/physical
PHYSICAL_MODES := func shift bist capture
PHYSICAL_CORNERS := slow fast
PHYSICAL_LEVELS := t1d_lane t1d_array
PHYSICAL_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
PHYSICAL_SUPPLY := 1.2

# the newest sign-off output of a level that holds the files: $(call physical_run,LEVEL,FILES)
physical_run = $(shell python3 checks/physical/common.py $(1) $(2))
spef_name = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(CELL_LIB_$(1)))).spef

# a selftest passes when its check fails on the bad input: $(call physical_must_fail,NAME,COMMAND)
define physical_must_fail
@mkdir -p $(PHYSICAL)/selftest
@if ( $(2) ) > $(PHYSICAL)/selftest/$(1).log 2>&1; then \
  tail -5 $(PHYSICAL)/selftest/$(1).log; echo "$(1): the check passed a bad input: FAIL"; exit 1; \
elif grep -q "^MISS" $(PHYSICAL)/selftest/$(1).log; then \
  grep -E "MISS|FAIL|missing" $(PHYSICAL)/selftest/$(1).log | head -3; echo "$(1): failed on the bad input: PASS"; \
else tail -5 $(PHYSICAL)/selftest/$(1).log; echo "$(1): failed for another reason than the bad input: FAIL"; exit 1; fi
endef

.PHONY: physical physical-selftest flat-timing bist-enable-timing bist-enable-timing-selftest supply-em ir-total tap-currents idle-power clock-trunks clock-report supply-peak lane-straps revision-ties \
  spare-cells spare-cells-selftest spare-cells-placed
physical: flat-timing bist-enable-timing supply-em ir-total tap-currents idle-power clock-trunks clock-report revision-ties spare-cells
physical-selftest: flat-timing-selftest bist-enable-timing-selftest supply-em-selftest ir-total-selftest tap-currents-selftest idle-power-selftest clock-trunks-selftest clock-report-selftest \
  lane-straps-selftest revision-ties-selftest spare-cells-selftest

# flat timing: each lane's netlist and parasitics under its instance in the array
FLAT_SPEFS = layout/final.v $(foreach corner,$(PHYSICAL_CORNERS),parasitics/$(call spef_name,$(corner)))
# $(call flat_vars,CORNER,LANE_RUN,ARRAY_RUN)
flat_vars = LEFS="$(PHYSICAL_LEFS)" LIBS="$(CELL_LIB_$(1)) $(SRAM_LIB_$(1))" LANES=4 \
  LANE_NETLIST=$(2)/layout/final.v ARRAY_NETLIST=$(3)/layout/final.v \
  LANE_SPEF=$(2)/parasitics/$(call spef_name,$(1)) ARRAY_SPEF=$(3)/parasitics/$(call spef_name,$(1))
flat_session = $(call flat_vars,$(2),$(3),$(4)) \
  MODE=$(1) CORNER=$(2) MODE_SDC=$(5) OUT=$(6).txt $(call physical_session,checks/physical/flat_timing.tcl,$(6).log)

FLAT_LANE = $(call physical_run,t1d_lane,$(FLAT_SPEFS))
FLAT_ARRAY = $(call physical_run,t1d_array,$(FLAT_SPEFS))
flat_one = ( $(call flat_session,$(1),$(2),$(FLAT_LANE),$(FLAT_ARRAY),constraints/t1d_array_$(1).sdc,$(PHYSICAL)/flat_timing/$(1)_$(2)) \
  || { tail -3 $(PHYSICAL)/flat_timing/$(1)_$(2).log; echo "flat-timing: $(1) $(2) did not run: FAIL"; false; } )

flat-timing:
	@mkdir -p $(PHYSICAL)/flat_timing
	@echo "note: read $(FLAT_LANE) and $(FLAT_ARRAY)"
	@rm -f $(PHYSICAL)/flat_timing/*.txt
	@$(foreach mode,$(PHYSICAL_MODES),$(foreach corner,$(PHYSICAL_CORNERS),$(call flat_one,$(mode),$(corner)) &&)) \
	python3 checks/physical/figures.py --name flat-timing --at-least 0 \
	  --expect $(foreach mode,$(PHYSICAL_MODES),$(foreach corner,$(PHYSICAL_CORNERS),$(foreach kind,setup hold,$(kind)_wns_$(mode)_$(corner) internal_$(kind)_wns_$(mode)_$(corner)))) \
	  --files $(foreach mode,$(PHYSICAL_MODES),$(foreach corner,$(PHYSICAL_CORNERS),$(PHYSICAL)/flat_timing/$(mode)_$(corner).txt))

flat-timing-selftest:
	$(call physical_must_fail,flat-timing,mkdir -p $(PHYSICAL)/selftest/flat && \
	  $(call flat_session,func,slow,$(FLAT_LANE),$(FLAT_ARRAY),checks/physical/cases/flat_tight.sdc,$(PHYSICAL)/selftest/flat/func_slow) && \
	  python3 checks/physical/figures.py --name flat-timing --at-least 0 --expect setup_wns_func_slow hold_wns_func_slow --files $(PHYSICAL)/selftest/flat/func_slow.txt)

# The BIST enable as the data signal it is, in the core clock's modes at each
# corner: from the sequencer's register to each lane's bist_en, from bist_en to
# every end point that it reaches in the lane, and from the registers that it
# feeds to every SRAM's *_BIST_EN and to the lane's clock gate, at each level
# alone and flat. A path that is missing, unconstrained or negative fails it.
BIST_ENABLE := $(PHYSICAL)/bist_enable
BIST_ENABLE_MODES := func bist
BIST_ENABLE_SCOPES := t1d_lane t1d_array flat
BIST_ENABLE_JUDGE = python3 checks/physical/bist_enable.py --clock clk_core=7.407 --lanes 4 --srams 5 --gates 1 \
  --sequencer "u_mbist/bist_en*" --corners $(PHYSICAL_CORNERS)
bist_enable_level = LEFS="$(PHYSICAL_LEFS)$(if $(filter t1d_array,$(1)), $(LANE_ABSTRACT))" \
  LIBS="$(CELL_LIB_$(2)) $(if $(filter t1d_array,$(1)),$(BUILD)/t1d_lane/views/t1d_lane_$(2).lib,$(SRAM_LIB_$(2)))" \
  NETLIST=$(call physical_run,$(1),$(FLAT_SPEFS))/layout/final.v SPEF=$(call physical_run,$(1),$(FLAT_SPEFS))/parasitics/$(call spef_name,$(2))
# $(call bist_enable_session,SCOPE,MODE,CORNER,SDC,OUT)
bist_enable_session = $(if $(filter flat,$(1)),$(call flat_vars,$(3),$(FLAT_LANE),$(FLAT_ARRAY)),$(call bist_enable_level,$(1),$(3))) \
  SCOPE=$(1) MODE=$(2) CORNER=$(3) MODE_SDC=$(4) OUT=$(5).txt $(call physical_session,checks/physical/bist_enable.tcl,$(5).log) \
  || { tail -3 $(5).log; echo "bist-enable: $(1) $(2) $(3) did not run: FAIL"; false; }
bist_enable_sdc = $(if $(filter t1d_lane,$(1)),constraints/t1d_lane_$(2).sdc,constraints/t1d_array_$(2).sdc)

bist-enable-timing:
	@mkdir -p $(BIST_ENABLE)
	@echo "note: read $(FLAT_LANE) and $(FLAT_ARRAY)"
	@rm -f $(BIST_ENABLE)/*.txt
	@$(foreach scope,$(BIST_ENABLE_SCOPES),$(foreach mode,$(BIST_ENABLE_MODES),$(foreach corner,$(PHYSICAL_CORNERS),\
	  ( $(call bist_enable_session,$(scope),$(mode),$(corner),$(call bist_enable_sdc,$(scope),$(mode)),$(BIST_ENABLE)/$(scope)_$(mode)_$(corner)) ) &&))) \
	$(BIST_ENABLE_JUDGE) --sessions $(BIST_ENABLE) --scopes $(BIST_ENABLE_SCOPES) --modes $(BIST_ENABLE_MODES)

# The bad input is release 2.0's functional mode, which held the lanes'
# bist_en and the SRAMs' *_BIST_EN pins by case analysis.
bist-enable-timing-selftest:
	$(call physical_must_fail,bist-enable-timing,mkdir -p $(PHYSICAL)/selftest/bist_enable && \
	  $(foreach scope,$(BIST_ENABLE_SCOPES),$(foreach corner,$(PHYSICAL_CORNERS),\
	    ( $(call bist_enable_session,$(scope),func,$(corner),checks/physical/cases/bist_held_$(if $(filter t1d_lane,$(scope)),lane,array).sdc,$(PHYSICAL)/selftest/bist_enable/$(scope)_func_$(corner)) ) &&)) \
	  $(BIST_ENABLE_JUDGE) --sessions $(PHYSICAL)/selftest/bist_enable --scopes $(BIST_ENABLE_SCOPES) --modes func)

# The supply is judged at two corners: fast, which draws the most switching
# current, from each level's own sign-off run, and slow, whose 125 C draws the
# most leakage, from a power and drop run of each level's _slow configuration.
# Each check reads the runs of one corner, fails where a run took its power at
# another, and names its figures after the corner.
SUPPLY_CORNERS := fast slow
SUPPLY_CORNER_fast := fast_1p32V_m40C
SUPPLY_CORNER_slow := slow_1p08V_125C
SUPPLY_VOLTS_fast := 1.32
SUPPLY_VOLTS_slow := 1.08
SUPPLY_CONFIG_fast :=
SUPPLY_CONFIG_slow := _slow
supply_run = $(BUILD)/signoff/$(1)$(SUPPLY_CONFIG_$(2))
at_corner = SUPPLY_CORNER=$(SUPPLY_CORNER_$(1)) SUPPLY_LABEL=$(1) \
  RUN_t1d_lane=$(call supply_run,t1d_lane,$(1)) RUN_t1d_array=$(call supply_run,t1d_array,$(1))

# the power and drop runs of the slow corner, after the levels' own runs
.PHONY: signoff-slow
signoff-slow:
	@failed=""; for level in $(PHYSICAL_LEVELS); do \
	  signoff run signoff/$${level}_slow.toml --only power,ir --out $(BUILD)/signoff/$${level}_slow || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "signoff-slow: failed:$$failed"; exit 1; fi

# The array counts each lane at the typed power.macro_mw of its configuration at
# the corner. Both supply checks fail where the lane's run at that corner draws
# more, or where the array's run read here counted less for its lanes.
lane_power = --macro-power t1d_lane t1d_array signoff/t1d_array$(SUPPLY_CONFIG_$(1)).toml

# supply electromigration at the workload's current, against 0.7 x 0.6 / 1.25 of the LEF's DC figure
EM_SHARE := 0.336
supply_em = python3 checks/physical/supply_em.py --tech-lef $(TECH_LEF) \
  --lefs $(CELL_LEF) $(SRAM_LEF) $(BUILD)/t1d_lane/views/t1d_lane.lef

supply-em:
	@mkdir -p $(PHYSICAL)
	@failed=""; $(foreach corner,$(SUPPLY_CORNERS),echo "supply-em at $(corner)"; \
	  $(call at_corner,$(corner)) $(supply_em) --levels $(PHYSICAL_LEVELS) --share $(EM_SHARE) $(call lane_power,$(corner)) \
	    --report $(PHYSICAL)/supply_em_$(corner).csv || failed="$$failed $(corner)";) \
	[ -z "$$failed" ] || { echo "supply-em: failed at$$failed"; exit 1; }

# bad inputs at each corner: a tenth of the bound; at fast, a lane run that draws more than the array counts
supply-em-selftest:
	$(call physical_must_fail,supply-em-fast,$(call at_corner,fast) \
	  $(supply_em) --levels $(PHYSICAL_LEVELS) --share 0.0336 --report $(PHYSICAL)/selftest/supply_em_fast.csv)
	$(call physical_must_fail,supply-em-slow,$(call at_corner,slow) \
	  $(supply_em) --levels $(PHYSICAL_LEVELS) --share 0.0336 --report $(PHYSICAL)/selftest/supply_em_slow.csv)
	$(call physical_must_fail,supply-em-lane-power-fast,$(call at_corner,fast) RUN_t1d_lane=checks/physical/cases/lane_power_fast \
	  $(supply_em) --levels t1d_array --share $(EM_SHARE) $(call lane_power,fast) --report $(PHYSICAL)/selftest/supply_em_lane.csv)

# static drop of both levels, which add, against the shares of 1.6% at the workload's power
ir_total = python3 checks/physical/ir_total.py --supply $(SUPPLY_VOLTS_$(1)) $(call lane_power,$(1))

ir-total:
	@failed=""; $(foreach corner,$(SUPPLY_CORNERS),echo "ir-total at $(corner)"; \
	  $(call at_corner,$(corner)) $(call ir_total,$(corner)) --level t1d_lane 1.0 --level t1d_array 0.6 --total 1.6 || failed="$$failed $(corner)";) \
	[ -z "$$failed" ] || { echo "ir-total: failed at$$failed"; exit 1; }

# bad inputs: at slow, a lane that drops 3%; at fast, a lane run that draws more than the array counts
ir-total-selftest:
	$(call physical_must_fail,ir-total-slow,$(call at_corner,slow) RUN_t1d_lane=checks/physical/cases/ir_drop_slow \
	  $(call ir_total,slow) --level t1d_lane 1.0 --level t1d_array 0.6 --total 1.6)
	$(call physical_must_fail,ir-total-lane-power-fast,$(call at_corner,fast) RUN_t1d_lane=checks/physical/cases/lane_power_fast \
	  $(call ir_total,fast) --level t1d_lane 1.0 --level t1d_array 0.6 --total 1.6)

# The array's supply taps, each against its width's share of the LEF's DC
# figure. The solver holds a tap at the supply, so no wire inside it is judged
# by supply-em, and its current is the sum over the segments that leave it.
tap_currents = python3 checks/physical/tap_currents.py --level t1d_array --tech-lef $(TECH_LEF)

tap-currents:
	@failed=""; $(foreach corner,$(SUPPLY_CORNERS),echo "tap-currents at $(corner)"; \
	  $(call at_corner,$(corner)) $(tap_currents) --share $(EM_SHARE) || failed="$$failed $(corner)";) \
	[ -z "$$failed" ] || { echo "tap-currents: failed at$$failed"; exit 1; }

# the bad input at each corner is a tenth of the bound
tap-currents-selftest:
	$(call physical_must_fail,tap-currents-fast,$(call at_corner,fast) $(tap_currents) --share 0.0336)
	$(call physical_must_fail,tap-currents-slow,$(call at_corner,slow) $(tap_currents) --share 0.0336)

# The supply checks again at 1.25 times peak, against the requirements' own
# bounds: 2% of drop on each rail (lane 1.25%, top 0.75%), and 70% of a limit at 60%
# of the LEF's DC figure. Drop and current are linear in power, so each level's
# sign-off results are scaled by 1.25 times its peak over the power it was run at.
# The peak is the busiest quarter of the workload's stream at the typical corner:
# 46.36 mW for the lane against 45.54 mW over the whole run, and at the array
# 5.88 mW for the top's own cells against 5.54 mW. The same ratios serve at fast
# and slow, where the constant leakage only lowers a level's peak over its mean.
PEAK_SCALE_t1d_lane := 1.273
PEAK_SCALE_t1d_array := 1.328

supply-peak:
	@mkdir -p $(PHYSICAL)
	@failed=""; $(foreach corner,$(SUPPLY_CORNERS),echo "supply-peak at $(corner)"; \
	  $(call at_corner,$(corner)) $(supply_em) --levels $(PHYSICAL_LEVELS) --share 0.42 $(call lane_power,$(corner)) --report $(PHYSICAL)/supply_peak_$(corner).csv \
	    $(foreach level,$(PHYSICAL_LEVELS),--scale $(level) $(PEAK_SCALE_$(level))) || failed="$$failed $(corner)"; \
	  $(call at_corner,$(corner)) $(call ir_total,$(corner)) --level t1d_lane 1.25 --level t1d_array 0.75 --total 2.0 \
	    $(foreach level,$(PHYSICAL_LEVELS),--scale $(level) $(PEAK_SCALE_$(level))) || failed="$$failed $(corner)"; \
	  $(call at_corner,$(corner)) $(tap_currents) --share 0.42 --scale $(PEAK_SCALE_t1d_array) || failed="$$failed $(corner)"; \
	  $(call at_corner,$(corner)) $(lane_straps) --share 0.42 --report $(PHYSICAL)/lane_straps_$(corner).csv || failed="$$failed $(corner)";) \
	[ -z "$$failed" ] || { echo "supply-peak: failed at$$failed"; exit 1; }

# The lane's TopMetal1 straps at 1.25 times peak, which no run solves along the
# lane: the lane's own run holds them at the supply, and the array's draws each
# lane's current at the ends of its pins. A lane strap takes its share of the
# current that enters its pair of straps, by the kit's sheet resistances or the
# LEF's, whichever gives it more, and all of it near the ends of the overlap,
# where a jumper lands on it.
KIT_ITF := $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
LANE_ABSTRACT := $(BUILD)/t1d_lane/views/t1d_lane.lef
lane_straps = python3 checks/physical/lane_straps.py --tech-lef $(TECH_LEF) --itf $(KIT_ITF) --lane-lef $(LANE_ABSTRACT) \
  $(foreach level,$(PHYSICAL_LEVELS),--scale $(level) $(PEAK_SCALE_$(level)))

lane-straps:
	@mkdir -p $(PHYSICAL)
	@failed=""; $(foreach corner,$(SUPPLY_CORNERS),echo "lane-straps at $(corner)"; \
	  $(call at_corner,$(corner)) $(lane_straps) --share 0.42 --report $(PHYSICAL)/lane_straps_$(corner).csv || failed="$$failed $(corner)";) \
	[ -z "$$failed" ] || { echo "lane-straps: failed at$$failed"; exit 1; }

# the bad input at each corner is a tenth of the bound
lane-straps-selftest:
	$(call physical_must_fail,lane-straps-fast,$(call at_corner,fast) $(lane_straps) --share 0.042 --report $(PHYSICAL)/selftest/lane_straps_fast.csv)
	$(call physical_must_fail,lane-straps-slow,$(call at_corner,slow) $(lane_straps) --share 0.042 --report $(PHYSICAL)/selftest/lane_straps_slow.csv)

# clock trunks in each level's routed layout, at twice the minimum width of their layers, tapered only at pins
clock_trunks = python3 checks/physical/clock_trunks.py --clocks clk_core clk_ahb --tech-lef $(TECH_LEF) --libs $(CELL_LIB_typ) \
  --lefs $(CELL_LEF) $(SRAM_LEF) $(BUILD)/t1d_lane/views/t1d_lane.lef

clock-trunks:
	@mkdir -p $(PHYSICAL)
	@$(clock_trunks) $(foreach level,$(PHYSICAL_LEVELS),--layout $(level) $(BUILD)/$(level)/6_final.def) --report $(PHYSICAL)/clock_trunks.csv

# the bad inputs are the lane's layout with the trunks' wide rule taken off,
# and with every Metal4 wire marked as a taper
long_tapers := s/NEW Metal4 (/NEW Metal4 TAPER (/
clock-trunks-selftest:
	$(call physical_must_fail,clock-trunks,mkdir -p $(PHYSICAL)/selftest && \
	  sed 's/ + NONDEFAULTRULE clock_trunk//' $(BUILD)/t1d_lane/6_final.def > $(PHYSICAL)/selftest/narrow_trunks.def && \
	  $(clock_trunks) --layout t1d_lane $(PHYSICAL)/selftest/narrow_trunks.def --report $(PHYSICAL)/selftest/clock_trunks.csv)
	$(call physical_must_fail,clock-trunks-taper,mkdir -p $(PHYSICAL)/selftest && \
	  sed '$(long_tapers)' $(BUILD)/t1d_lane/6_final.def > $(PHYSICAL)/selftest/long_tapers.def && \
	  ! cmp -s $(BUILD)/t1d_lane/6_final.def $(PHYSICAL)/selftest/long_tapers.def && \
	  $(clock_trunks) --layout t1d_lane $(PHYSICAL)/selftest/long_tapers.def --report $(PHYSICAL)/selftest/clock_trunks_taper.csv)

# Spare groups of each level against the list that their insertion wrote: a
# whole group within 300 um of every logic cell, every input tied, no output
# on a net, the same cells in the same places, and each flop on its clock and
# in its scan chain, with its Q on the next flop's scan input alone. The plan
# keeps room for two changes of release 1.3's six registers on clk_ahb.
SPARE_AHB_FLOPS := 12
spare_cells = python3 checks/physical/spare_cells.py --lefs $(CELL_LEF) $(SRAM_LEF)
spare_chains = $(foreach level,$(1),--chains $(level) $(BUILD)/$(level)/scan_chains.txt)
# a change in metal on the final array lists the spares that it put to use
SPARES_USED = $(wildcard $(BUILD)/t1d_array/metal/spares_used.csv)
spare_checked = --flops-near t1d_array clk_ahb $(SPARE_AHB_FLOPS) $(if $(SPARES_USED),--used t1d_array $(SPARES_USED))

spare-cells:
	@$(spare_cells) $(BUILD)/t1d_lane/views/t1d_lane.lef \
	  $(foreach level,$(PHYSICAL_LEVELS),--layout $(level) $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/spares.csv) \
	  $(call spare_chains,$(PHYSICAL_LEVELS)) $(spare_checked)

# the placed lane, in CI
spare-cells-placed:
	@$(spare_cells) --layout t1d_lane $(BUILD)/t1d_lane/3_place.def $(BUILD)/t1d_lane/spares.csv $(call spare_chains,t1d_lane)

# a selftest of one miss: $(call physical_must_miss,NAME,PATTERN,COMMAND)
define physical_must_miss
@mkdir -p $(PHYSICAL)/selftest
@if ( $(3) ) > $(PHYSICAL)/selftest/$(1).log 2>&1; then \
  tail -5 $(PHYSICAL)/selftest/$(1).log; echo "$(1): the check passed a bad input: FAIL"; exit 1; \
elif grep -q -E "^MISS .*$(2)" $(PHYSICAL)/selftest/$(1).log; then \
  grep -E "^MISS .*$(2)" $(PHYSICAL)/selftest/$(1).log | head -3; echo "$(1): failed on the bad input: PASS"; \
else tail -5 $(PHYSICAL)/selftest/$(1).log; echo "$(1): failed for another reason than the bad input: FAIL"; exit 1; fi
endef

# The bad inputs are copies of each level's layout with a group removed, one
# input taken off its tie net, one output joined to a net of the design, one
# flop moved to the clock net of a spare flop on another clock, and a spare
# flop taken out of its chain, and the array's with its clk_ahb spare flops
# 2 mm east, with a list to match; and the lane's chains listed with chain 2
# one flop short of the others.
spare_case = mkdir -p $(PHYSICAL)/selftest && \
  python3 checks/physical/spare_cases.py $(2) $(BUILD)/$(1)/6_final.def $(PHYSICAL)/selftest/spares_$(1)_$(2).def --list $(BUILD)/$(1)/spares.csv \
    --chains $(BUILD)/$(1)/scan_chains.txt --list-out $(PHYSICAL)/selftest/spares_$(1)_$(2).csv && \
  $(spare_cells) $(BUILD)/t1d_lane/views/t1d_lane.lef --layout $(1) $(PHYSICAL)/selftest/spares_$(1)_$(2).def \
    $(if $(filter flops-far,$(2)),$(PHYSICAL)/selftest/spares_$(1)_$(2).csv,$(BUILD)/$(1)/spares.csv) \
    $(call spare_chains,$(1)) $(if $(filter t1d_array,$(1)),$(spare_checked))
spare-cells-selftest:
	$(call physical_must_fail,spare-cells-lane-group-removed,$(call spare_case,t1d_lane,group-removed))
	$(call physical_must_fail,spare-cells-lane-input-floating,$(call spare_case,t1d_lane,input-floating))
	$(call physical_must_fail,spare-cells-lane-output-connected,$(call spare_case,t1d_lane,output-connected))
	$(call physical_must_fail,spare-cells-lane-clock-moved,$(call spare_case,t1d_lane,clock-moved))
	$(call physical_must_fail,spare-cells-array-group-removed,$(call spare_case,t1d_array,group-removed))
	$(call physical_must_fail,spare-cells-array-input-floating,$(call spare_case,t1d_array,input-floating))
	$(call physical_must_fail,spare-cells-array-output-connected,$(call spare_case,t1d_array,output-connected))
	$(call physical_must_fail,spare-cells-array-clock-moved,$(call spare_case,t1d_array,clock-moved))
	$(call physical_must_miss,spare-cells-lane-unchained,SCD takes spare_01_tielo,$(call spare_case,t1d_lane,unchained))
	$(call physical_must_miss,spare-cells-array-unchained,SCD takes spare_01_tielo,$(call spare_case,t1d_array,unchained))
	$(call physical_must_miss,spare-cells-array-flops-far,spare flops of clk_ahb lie within,$(call spare_case,t1d_array,flops-far))
	$(call physical_must_miss,spare-cells-lane-unbalanced,chains on clk_core differ by,mkdir -p $(PHYSICAL)/selftest && \
	  python3 checks/scan_chains.py shorten $(BUILD)/t1d_lane/scan_chains.txt 2 $(PHYSICAL)/selftest/scan_chains_short.txt && \
	  $(spare_cells) --layout t1d_lane $(BUILD)/t1d_lane/6_final.def $(BUILD)/t1d_lane/spares.csv --chains t1d_lane $(PHYSICAL)/selftest/scan_chains_short.txt)

# utilization by region, and clock insertion, skew and SRAM lead from the flat
# design's arrivals at every register and SRAM clock pin, in functional mode
SRAM_LEAD := 0.8
clock_session = LEFS="$(PHYSICAL_LEFS)" LIBS="$(CELL_LIB_$(1)) $(SRAM_LIB_$(1))" LANES=4 \
  LANE_NETLIST=$(FLAT_LANE)/layout/final.v ARRAY_NETLIST=$(FLAT_ARRAY)/layout/final.v \
  LANE_SPEF=$(FLAT_LANE)/parasitics/$(call spef_name,$(1)) ARRAY_SPEF=$(FLAT_ARRAY)/parasitics/$(call spef_name,$(1)) \
  CORNER=$(1) MODE_SDC=constraints/t1d_array_func.sdc OUT=$(PHYSICAL)/clock_report/$(1).txt \
  $(call physical_session,checks/physical/clock_arrivals.tcl,$(PHYSICAL)/clock_report/$(1).log) \
  || { tail -3 $(PHYSICAL)/clock_report/$(1).log; echo "clock-report: $(1) did not run: FAIL"; false; }
clock_report = python3 checks/physical/clock_report.py --lefs $(CELL_LEF) $(SRAM_LEF) $(BUILD)/t1d_lane/views/t1d_lane.lef \
  $(foreach level,$(PHYSICAL_LEVELS),--layout $(level) $(BUILD)/$(level)/6_final.def) \
  $(foreach corner,$(PHYSICAL_CORNERS),--arrivals $(corner) $(PHYSICAL)/clock_report/$(corner).txt)

clock-report:
	@mkdir -p $(PHYSICAL)/clock_report
	@echo "note: read $(FLAT_LANE) and $(FLAT_ARRAY)"
	@rm -f $(PHYSICAL)/clock_report/*.txt
	@$(foreach corner,$(PHYSICAL_CORNERS),$(call clock_session,$(corner)) &&) \
	$(clock_report) --sram-lead $(SRAM_LEAD)

# the bad input is a lead that the plan does not ask for
clock-report-selftest:
	$(call physical_must_fail,clock-report,$(clock_report) --sram-lead 5.0)

# idle power: lanes waiting and the AHB port alive, simulated once on the final
# netlists and judged at each supply corner against full load at that corner
IDLE_OUT := $(PHYSICAL)/idle
IDLE_SHARE := 0.15
IDLE_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach memory,$(SRAMS),$(SRAM_DIR)/verilog/$(memory).v)
idle_netlists = $(call physical_run,t1d_lane,layout/final.v parasitics/$(call spef_name,$(1))) \
  $(call physical_run,t1d_array,layout/final.v parasitics/$(call spef_name,$(1)))
IDLE_NETLISTS = $(call idle_netlists,fast)
idle_session = LEFS="$(PHYSICAL_LEFS)" LIBS="$(CELL_LIB_$(3)) $(SRAM_LIB_$(3))" LANES=4 \
  LANE_NETLIST=$(word 1,$(call idle_netlists,$(3)))/layout/final.v ARRAY_NETLIST=$(word 2,$(call idle_netlists,$(3)))/layout/final.v \
  LANE_SPEF=$(word 1,$(call idle_netlists,$(3)))/parasitics/$(call spef_name,$(3)) ARRAY_SPEF=$(word 2,$(call idle_netlists,$(3)))/parasitics/$(call spef_name,$(3)) \
  MODE_SDC=constraints/t1d_array_func.sdc SCOPE=idle_tb/dut VCD=$(1) OUT=$(2).txt \
  $(call physical_session,checks/physical/idle_power.tcl,$(2).log) \
  || { tail -3 $(2).log; echo "idle-power: the power run at $(3) failed: FAIL"; false; }
idle_power = $(call at_corner,$(1)) python3 checks/physical/idle_power.py --lanes 4 --share $(IDLE_SHARE)

idle-power:
	@mkdir -p $(IDLE_OUT)
	@echo "note: simulated $(IDLE_NETLISTS)"
	@rm -f $(IDLE_OUT)/idle.vcd $(IDLE_OUT)/power_*.txt
	@printf '%s\n' -nospecify $(abspath $(IDLE_MODELS) $(foreach folder,$(IDLE_NETLISTS),$(folder)/layout/final.v) checks/physical/idle_tb.sv) > $(IDLE_OUT)/files.f
	@cd $(IDLE_OUT) && $(call physical_simulation,files.f,idle_tb,sim.log) \
	  || { tail -5 $(IDLE_OUT)/sim.log; echo "idle-power: the idle simulation failed: FAIL"; false; }
	@# the simulator writes the netlist's escaped instance names bare, slashes and all, so
	@# they are escaped again to keep the power tool from reading them as hierarchy
	@sed '/^\$$scope/ s#/#\\/#g' $(IDLE_OUT)/idle.vcd > $(IDLE_OUT)/idle_escaped.vcd
	@failed=""; $(foreach corner,$(SUPPLY_CORNERS),echo "idle-power at $(corner)"; \
	  ( $(call idle_session,$(IDLE_OUT)/idle_escaped.vcd,$(IDLE_OUT)/power_$(corner),$(corner)) ) && \
	  $(call idle_power,$(corner)) --idle $(IDLE_OUT)/power_$(corner).txt --vcd $(IDLE_OUT)/idle_escaped.vcd || failed="$$failed $(corner)";) \
	[ -z "$$failed" ] || { echo "idle-power: failed at$$failed"; exit 1; }

# bad inputs: at slow, the dump with its names left bare; at each corner, a limit under the idle figure
idle-power-selftest:
	$(call physical_must_fail,idle-power-names-slow,$(call idle_session,$(IDLE_OUT)/idle.vcd,$(PHYSICAL)/selftest/idle_bare,slow) && \
	  $(call idle_power,slow) --idle $(PHYSICAL)/selftest/idle_bare.txt --vcd $(IDLE_OUT)/idle.vcd)
	$(call physical_must_fail,idle-power-limit-fast,$(call idle_power,fast) --share 0.001 --idle $(IDLE_OUT)/power_fast.txt --vcd $(IDLE_OUT)/idle_escaped.vcd)
	$(call physical_must_fail,idle-power-limit-slow,$(call idle_power,slow) --share 0.001 --idle $(IDLE_OUT)/power_slow.txt --vcd $(IDLE_OUT)/idle_escaped.vcd)

# The register that the port budgets count from, as the SDC resolves it with
# slow and fast loaded together and as a session at one corner alone does, and
# the port slacks of both. The flow's own choice at slow and at fast must time
# as the session at that corner alone, to 0.1 ps.
PORT_REFERENCES := $(PHYSICAL)/port_references
# Every run states the sign-off modes that it leaves out, and why, and fails on
# a mode that is neither timed nor listed here.
PORT_REFERENCE_MODES_t1d_lane := flow func shift bist capture
PORT_REFERENCE_MODES_t1d_array := flow func shift bist
PORT_REFERENCE_LEFT_OUT_t1d_lane :=
PORT_REFERENCE_LEFT_OUT_t1d_array := "capture=because the layout repairs nothing against it, and with clk_ahb's edge at 20 ns the session with slow and fast loaded takes another clk_ahb register than a session at one corner, up to 22 ps of AHB port slack (record Both levels: scan_en timed as the tester drives it)"
port_reference_modes = python3 checks/physical/mode_cover.py --config $(2) --covered $(filter-out flow,$(PORT_REFERENCE_MODES_$(1))) \
  --left-out $(PORT_REFERENCE_LEFT_OUT_$(1))
PORT_GROUPS_t1d_lane := in out bist ctl scan
PORT_GROUPS_t1d_array := cs coef ahb scan
# $(call port_reference_session,LEVEL,MODE,CORNERS,NAME[,FORCED_FROM])
port_reference_session = $(if $(filter t1d_lane,$(1)),$(LANE_VARS),$(ARRAY_VARS)) THREADS=$(PHYSICAL_THREADS) \
  ODB=$(BUILD)/$(1)/6_final.odb MODE_SDC=constraints/$(1)_$(2).sdc PORT_GROUPS="$(PORT_GROUPS_$(1))" CORNERS="$(3)" \
  $(foreach corner,slow fast,$(if $(filter $(corner),$(3)),SPEF_$(corner)=$(BUILD)/$(1)/6_final_$(corner).spef)) \
  $(if $(5),FORCED_FROM=$(5)) OUT=$(PORT_REFERENCES)/$(1)_$(2)_$(4).txt \
  $(call physical_session,checks/physical/port_references.tcl,$(PORT_REFERENCES)/$(1)_$(2)_$(4).log) \
  || { tail -3 $(PORT_REFERENCES)/$(1)_$(2)_$(4).log; echo "port-references: $(1) $(2) $(4) did not run: FAIL"; false; }
port_references = python3 checks/physical/port_references.py --label $(1)_$(2) --layout $(3) \
  --alone $(foreach corner,slow typ fast,$(corner)=$(PORT_REFERENCES)/$(1)_$(2)_$(corner).txt)
port_reference_one = ( $(call port_reference_session,$(1),$(2),slow fast,layout) ) && \
  $(foreach corner,slow typ fast,( $(call port_reference_session,$(1),$(2),$(corner),$(corner),$(PORT_REFERENCES)/$(1)_$(2)_layout.txt) ) &&) \
  $(call port_references,$(1),$(2),$(PORT_REFERENCES)/$(1)_$(2)_layout.txt) > $(PORT_REFERENCES)/$(1)_$(2).txt 2>&1; \
  status=$$?; echo "$(1) $(2)"; grep -v "^FIGURE" $(PORT_REFERENCES)/$(1)_$(2).txt; exit $$status

.PHONY: port-references port-references-selftest
port-references:
	@mkdir -p $(PORT_REFERENCES)
	@failed=""; $(foreach level,$(PHYSICAL_LEVELS),echo "$(level) modes"; \
	  $(call port_reference_modes,$(level),signoff/$(level).toml) || failed="$$failed $(level)_modes"; \
	  $(foreach mode,$(PORT_REFERENCE_MODES_$(level)),\
	  ( $(call port_reference_one,$(level),$(mode)) ) || failed="$$failed $(level)_$(mode)";)) \
	if [ -n "$$failed" ]; then echo "port-references: failed:$$failed"; exit 1; fi

# the bad inputs are the lane's layout session with the flow's register at fast
# swapped for the slow one's, and the array's modes with capture neither timed nor left out
port-references-selftest:
	$(call physical_must_fail,port-references-modes,$(call port_reference_modes,t1d_array,signoff/t1d_array.toml) && \
	  python3 checks/physical/mode_cover.py --config signoff/t1d_array.toml --covered func shift bist)
	$(call physical_must_fail,port-references,mkdir -p $(PHYSICAL)/selftest && \
	  slow=$$(awk '$$1 == "REFERENCE" && $$2 == "nearest_slow" && $$4 == "fast" { print $$5 }' $(PORT_REFERENCES)/t1d_lane_func_layout.txt) && \
	  awk -v slow="$$slow" '$$1 == "REFERENCE" && $$2 == "nearest_fast" { $$5 = slow } { print }' \
	    $(PORT_REFERENCES)/t1d_lane_func_layout.txt > $(PHYSICAL)/selftest/port_references_layout.txt && \
	  $(call port_references,t1d_lane,func,$(PHYSICAL)/selftest/port_references_layout.txt))

# The metal revision in ID[7:0] of the final array, REVISION of the flow's
# settings: each bit's tie cell is of the bit's value and drives logic that
# reaches the D pin of its ahb_hrdata register, and a spare tie cell of the
# other value sits beside it with no load, both fixed.
REVISION_NETLIST = $(BUILD)/t1d_array/6_final.v
REVISION_LAYOUT = $(BUILD)/t1d_array/6_final.def
revision_ties = python3 checks/physical/revision_ties.py --top t1d_array --revision $(REVISION) \
  --libs $(CELL_LIB_slow) --lefs $(CELL_LEF)

revision-ties:
	@$(revision_ties) --netlist $(REVISION_NETLIST) --layout $(REVISION_LAYOUT)

# bad inputs: the array synthesized from a copy of the RTL whose tie wrapper
# gives a constant, which synthesis folds into the read logic; the final
# netlist with the tie cells of bits 2 and 3 exchanged; the final netlist
# with bit 0 and then bit 6 tied the other way, each cell and its spare
# swapped (in revision 0x40 one bit of each value); the final array held to
# a revision whose bit 0 differs; and the layout with the spare of bit 4
# moved 20 um away
REVISION_FOLDED := $(PHYSICAL)/selftest/revision_folded
revision_flipped = mkdir -p $(PHYSICAL)/selftest && \
  python3 checks/physical/revision_cases.py --bit $(1) $(REVISION_NETLIST) $(PHYSICAL)/selftest/revision_flipped_$(1).v && \
  $(revision_ties) --netlist $(PHYSICAL)/selftest/revision_flipped_$(1).v --layout $(REVISION_LAYOUT)
revision-ties-selftest:
	$(call physical_must_fail,revision-ties-folded,mkdir -p $(REVISION_FOLDED)/synth && \
	  patch -s -o - rtl/common/tie_low.sv checks/physical/cases/tie_low_folded.patch > $(REVISION_FOLDED)/tie_low.sv && \
	  $(subst rtl/common/tie_low.sv,$(REVISION_FOLDED)/tie_low.sv,$(ARRAY_SYNTH_VARS)) $(call run_synth,checks/physical/selftest/revision_folded) && \
	  $(revision_ties) --netlist $(REVISION_FOLDED)/synth/synth.v --layout $(REVISION_LAYOUT))
	$(call physical_must_fail,revision-ties-crossed,mkdir -p $(PHYSICAL)/selftest && \
	  sed 's#u_revision_2/u_cell#u_revision_swap/u_cell#; s#u_revision_3/u_cell#u_revision_2/u_cell#; s#u_revision_swap/u_cell#u_revision_3/u_cell#' \
	    $(REVISION_NETLIST) > $(PHYSICAL)/selftest/revision_crossed.v && \
	  $(revision_ties) --netlist $(PHYSICAL)/selftest/revision_crossed.v --layout $(REVISION_LAYOUT))
	$(call physical_must_fail,revision-ties-flipped-0,$(call revision_flipped,0))
	$(call physical_must_fail,revision-ties-flipped-6,$(call revision_flipped,6))
	$(call physical_must_fail,revision-ties-wrong-revision,python3 checks/physical/revision_ties.py --top t1d_array --revision $(REVISION_WRONG) \
	  --libs $(CELL_LIB_slow) --lefs $(CELL_LEF) --netlist $(REVISION_NETLIST) --layout $(REVISION_LAYOUT))
	$(call physical_must_fail,revision-ties-spare,mkdir -p $(PHYSICAL)/selftest && \
	  awk '$$2 ~ /^revision_(high|low)_4$$/ && $$5 == "FIXED" { $$7 += 20000 } { print }' $(REVISION_LAYOUT) > $(PHYSICAL)/selftest/revision_spare.def && \
	  ! cmp -s $(REVISION_LAYOUT) $(PHYSICAL)/selftest/revision_spare.def && \
	  $(revision_ties) --netlist $(REVISION_NETLIST) --layout $(PHYSICAL)/selftest/revision_spare.def)
