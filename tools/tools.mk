# the tools that run each step
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

THREADS := 8

# synthesis of one level: $(call run_synth,LEVEL)
run_synth = SYNTH_OUT=$(BUILD)/$(1)/synth $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1

# one Tcl stage of the layout: $(call run_stage,LEVEL,SCRIPT,LOGNAME)
run_stage = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(3).log $(2) > /dev/null

# the layout tool writes databases that only it reads
PNR_DB_EXT := odb

# equivalence of a layout's netlist with the RTL: $(call run_equiv,LEVEL,NETLIST,RTL,LIBS,BLACKBOXES,CLOCKS,RESETS)
run_equiv = THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(BUILD)/$(1)/synth/stages "$(3)" "$(4)" "$(5)" "$(6)" "$(7)"

# a metal patch mapped onto spare kinds: $(call run_patch_synth,RTL,NETLIST,LIBERTY,CELLS,LOG)
run_patch_synth = PATCH_RTL=$(1) PATCH_OUT=$(2) PATCH_LIB=$(3) PATCH_CELLS="$(4)" $(SYNTH) tools/patch_synth.tcl > $(5) 2>&1
