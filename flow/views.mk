# hand-off views of the array, from the final database of each level
VIEWS_SOURCE ?= 6_final
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist capture

# One SDC a mode holds the budgets resolved with slow and fast loaded
# together, where at_mean_arrival takes one register for both. Sign-off and
# the layout's repair take the register nearest each corner's own mean, so
# each corner also gets a file of its own.
LAYOUT_CORNERS := slow fast

VIEWS_VARS = VIEWS=$(VIEWS) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEW_CORNERS="$(VIEW_CORNERS)"
VIEWS_SCRIPTS := flow/views_extract.tcl flow/extract.tcl flow/views_model.tcl flow/views_sdc.tcl flow/abstract_taps.py
VIEWS_INPUTS = $(LANE)/$(VIEWS_SOURCE).odb $(ARRAY)/$(VIEWS_SOURCE).odb $(ARRAY)/6_final.gds \
  $(LANE_VIEWS)/t1d_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/t1d_lane_$(corner).lib) \
  $(ARRAY_SDC_PIECES) $(VIEWS_SCRIPTS)

# the lane's abstract and timing views are copied as the array's layout read them
views: gds-array
	$(call stage,$(VIEWS)/views.stamp,$(VIEWS_INPUTS),\
	$(LANE_VARS) $(VIEWS_VARS) WRITE_LEF=0 $(call run_stage,views,flow/views_extract.tcl,t1d_lane_extract) && \
	$(ARRAY_VARS) $(VIEWS_VARS) WRITE_LEF=1 $(call run_stage,views,flow/views_extract.tcl,t1d_array_extract) && \
	python3 flow/abstract_taps.py $(VIEWS)/t1d_array.lef && \
	for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	  $(ARRAY_VARS) $(VIEWS_VARS) CORNER=$$corner MODE=$$mode MODE_SDC=constraints/t1d_array_$$mode.sdc \
	  $(call run_stage,views,flow/views_model.tcl,t1d_array_$${mode}_$$corner) || exit 1; done; done && \
	for mode in $(VIEW_MODES); do \
	  $(ARRAY_VARS) $(VIEWS_VARS) MODE=$$mode MODE_SDC=constraints/t1d_array_$$mode.sdc CORNERS="$(LAYOUT_CORNERS)" \
	  OUT=$(VIEWS)/t1d_array_$$mode.sdc $(call run_stage,views,flow/views_sdc.tcl,t1d_array_$${mode}_sdc) || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    $(ARRAY_VARS) $(VIEWS_VARS) MODE=$$mode MODE_SDC=constraints/t1d_array_$$mode.sdc CORNERS=$$corner \
	    OUT=$(VIEWS)/t1d_array_$${mode}_$$corner.sdc $(call run_stage,views,flow/views_sdc.tcl,t1d_array_$${mode}_$${corner}_sdc) || exit 1; done; done && \
	cp $(ARRAY)/6_final.gds $(VIEWS)/t1d_array.gds && \
	cp $(LANE_VIEWS)/t1d_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/t1d_lane_$(corner).lib) $(VIEWS)/)

VIEWS_CHECK := $(VIEWS)/check
VIEW_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(VIEWS)/t1d_lane.lef
view_libs = $(CELL_LIB_$(1)) $(SRAM_LIB_$(1)) $(VIEWS)/t1d_lane_$(1).lib

# the written SDC of a mode, timed alone and beside the mode's own files:
# $(call sdc_timing,SDC,ORIGINAL,CORNERS,OUT)
sdc_timing = LEFS="$(VIEW_LEFS)" $(foreach each,$(VIEW_CORNERS),LIB_$(each)="$(call view_libs,$(each))" SPEF_$(each)=$(VIEWS)/t1d_array_$(each).spef) \
  NETLIST=$(VIEWS)/t1d_array.v SDC=$(1) ORIGINAL=$(2) CORNERS="$(3)" OUT=$(4).txt $(call physical_session,checks/views/sdc_timing.tcl,$(4).log) \
  || { tail -3 $(4).log; echo "views-sdc: $(4) did not run: FAIL"; false; }
same_timing = python3 checks/views/same_timing.py

# Each written file must time as the mode's own files do, with the corners
# that it was written for, to the last digit of the reports:
# $(call sdc_compare,MODE,NAME,CORNERS,SDC)
sdc_compare = ( $(call sdc_timing,constraints/t1d_array_$(1).sdc,1,$(3),$(VIEWS_CHECK)/$(1)_$(2)_original) ) && \
  ( $(call sdc_timing,$(4),0,$(3),$(VIEWS_CHECK)/$(1)_$(2)_written) ) && \
  $(same_timing) --tolerance 0.0001 --sdc $(4) --original $(VIEWS_CHECK)/$(1)_$(2)_original.txt \
    --written $(VIEWS_CHECK)/$(1)_$(2)_written.txt > $(VIEWS_CHECK)/$(1)_$(2)_sdc.txt 2>&1

# the layout's file at one corner alone, against the mode's own files there, for the record
sdc_alone = ( $(call sdc_timing,$(VIEWS)/t1d_array_$(1).sdc,0,$(2),$(VIEWS_CHECK)/$(1)_layout_$(2)_written) ) && \
  $(same_timing) --record --sdc $(VIEWS)/t1d_array_$(1).sdc --original $(VIEWS_CHECK)/$(1)_$(2)_original.txt \
    --written $(VIEWS_CHECK)/$(1)_layout_$(2)_written.txt > $(VIEWS_CHECK)/$(1)_layout_$(2)_sdc.txt 2>&1 && \
  echo "$(1): $(notdir $(VIEWS))/t1d_array_$(1).sdc at $(2) alone: $$(grep largest_difference_ns $(VIEWS_CHECK)/$(1)_layout_$(2)_sdc.txt)"

.PHONY: views-check views-sdc views-model views-model-nominal views-taps views-selftest
views-check: views-sdc views-model views-taps

views-sdc:
	@mkdir -p $(VIEWS_CHECK)
	@failed=""; $(foreach mode,$(VIEW_MODES),\
	  { $(call sdc_compare,$(mode),layout,$(LAYOUT_CORNERS),$(VIEWS)/t1d_array_$(mode).sdc) || failed="$$failed $(mode)"; }; \
	  $(foreach corner,$(VIEW_CORNERS),{ $(call sdc_compare,$(mode),$(corner),$(corner),$(VIEWS)/t1d_array_$(mode)_$(corner).sdc) \
	    || failed="$$failed $(mode)_$(corner)"; };) \
	  tail -qn 1 $(foreach set,layout $(VIEW_CORNERS),$(VIEWS_CHECK)/$(mode)_$(set)_sdc.txt) 2>/dev/null | sed "s/^/$(mode): /";) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  { $(call sdc_alone,$(mode),$(corner)) || failed="$$failed $(mode)_layout_$(corner)"; };)) \
	if [ -n "$$failed" ]; then echo "views-sdc: failed:$$failed"; exit 1; fi

# The chip times its paths into and out of the array by the model's arcs, with
# the array's own 0.05 ns hold uncertainty and nothing for model error, so a
# model may differ from flat timing by half of that at most.
MODEL_BOUND := 0.025
model_lib = $(VIEWS)/t1d_array_$(if $(filter func,$(1)),,$(1)_)$(2).lib
# $(call model_flat_one,MODE,CORNER[,LANE_PARASITICS_CORNER])
model_run = $(1)_$(2)$(if $(3),_lane_$(3))
model_flat_session = LEFS="$(VIEW_LEFS)" LIBS="$(CELL_LIB_$(2)) $(SRAM_LIB_$(2))" LANES=4 \
  LANE_NETLIST=$(VIEWS)/t1d_lane.v ARRAY_NETLIST=$(VIEWS)/t1d_array.v \
  LANE_SPEF=$(VIEWS)/t1d_lane_$(or $(3),$(2)).spef ARRAY_SPEF=$(VIEWS)/t1d_array_$(2).spef \
  MODE_SDC=$(VIEWS_CHECK)/$(1)_ports.sdc PORTS=$(VIEWS_CHECK)/$(1)_$(2).ports OUT=$(VIEWS_CHECK)/$(model_run)_flat.txt \
  $(call physical_session,checks/views/model_flat.tcl,$(VIEWS_CHECK)/$(model_run)_flat.log)
model_flat_one = python3 checks/views/model_flat.py ports --lib $(call model_lib,$(1),$(2)) --sdc $(VIEWS)/t1d_array_$(1).sdc \
    --out $(VIEWS_CHECK)/$(1)_$(2).ports --check-sdc $(VIEWS_CHECK)/$(1)_ports.sdc > $(VIEWS_CHECK)/$(1)_$(2)_ports.txt && \
  ( $(model_flat_session) || { tail -3 $(VIEWS_CHECK)/$(model_run)_flat.log; echo "views-model: the flat run $(model_run) failed"; false; } ) && \
  python3 checks/views/model_flat.py compare --lib $(call model_lib,$(1),$(2)) --sdc $(VIEWS)/t1d_array_$(1).sdc \
    --flat $(VIEWS_CHECK)/$(model_run)_flat.txt --bound $(MODEL_BOUND) --label $(model_run) > $(VIEWS_CHECK)/$(model_run)_model.txt 2>&1

views-model:
	@mkdir -p $(VIEWS_CHECK)
	@failed=""; $(foreach mode,func shift,$(foreach corner,slow fast,\
	  { $(call model_flat_one,$(mode),$(corner)) || failed="$$failed $(mode)_$(corner)"; }; \
	  grep -v "^FIGURE\|^note" $(VIEWS_CHECK)/$(mode)_$(corner)_model.txt 2>/dev/null;)) \
	if [ -n "$$failed" ]; then echo "views-model: failed:$$failed"; exit 1; fi

# Flat timing with the lane's typical parasitics at the slow corner shows how
# far the model's arcs move when the lane's views miss its corner scaling.
views-model-nominal:
	@mkdir -p $(VIEWS_CHECK)
	@$(call model_flat_one,func,slow,typ); status=$$?; \
	grep -v "^FIGURE\|^note" $(VIEWS_CHECK)/func_slow_lane_typ_model.txt; exit $$status

# every supply pin shape of both abstracts reaches the outline on its own layer,
# with no obstruction or other pin over it or on the way
supply_taps = python3 checks/views/supply_taps.py

views-taps:
	@$(supply_taps) --lef $(VIEWS)/t1d_array.lef $(VIEWS)/t1d_lane.lef

# bad inputs: a budget of the written SDC moved by 0.5 ns, the slow model against
# fast flat timing, and the array's abstract with TopMetal2 obstructed over the
# whole die again, as release 1.0 wrote it
views-selftest:
	$(call physical_must_fail,views-sdc,mkdir -p $(VIEWS_CHECK)/selftest && \
	  sed "/cs_tvalid/ s/^set_input_delay 3.000000 \(.*\)-max /set_input_delay 2.500000 \1-max /" $(VIEWS)/t1d_array_func.sdc > $(VIEWS_CHECK)/selftest/func.sdc && \
	  ! cmp -s $(VIEWS)/t1d_array_func.sdc $(VIEWS_CHECK)/selftest/func.sdc && \
	  ( $(call sdc_timing,$(VIEWS_CHECK)/selftest/func.sdc,0,$(LAYOUT_CORNERS),$(VIEWS_CHECK)/selftest/func_written) ) && \
	  $(same_timing) --tolerance 0.0001 --sdc $(VIEWS_CHECK)/selftest/func.sdc --original $(VIEWS_CHECK)/func_layout_original.txt \
	    --written $(VIEWS_CHECK)/selftest/func_written.txt)
	$(call physical_must_fail,views-model,python3 checks/views/model_flat.py compare --lib $(call model_lib,func,slow) --sdc $(VIEWS)/t1d_array_func.sdc \
	  --flat $(VIEWS_CHECK)/func_fast_flat.txt --bound $(MODEL_BOUND) --label selftest)
	$(call physical_must_fail,views-taps,mkdir -p $(VIEWS_CHECK)/selftest && \
	  awk '/^  SIZE/ { width = $$2; height = $$4 } { print } /^  OBS/ { inside = 1 } \
	    inside && /^    LAYER TopMetal2 ;/ { print "     RECT  0 0 " width " " height " ;" }' \
	    $(VIEWS)/t1d_array.lef > $(VIEWS_CHECK)/selftest/t1d_array.lef && \
	  $(supply_taps) --lef $(VIEWS_CHECK)/selftest/t1d_array.lef)
