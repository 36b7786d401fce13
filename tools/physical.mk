# tools of the physical checks, at most four threads each
PHYSICAL_THREADS := 4
PHYSICAL_PNR := laypnr
PHYSICAL_SIM := poppy

# one Tcl session of the layout tool: $(call physical_session,SCRIPT,LOG)
physical_session = $(PHYSICAL_PNR) -exit -no_init -no_splash -threads $(PHYSICAL_THREADS) -log $(2) $(1) > /dev/null

# a four-state simulation that compiles and runs at once: $(call physical_simulation,FILELIST,TOP,LOG)
physical_simulation = $(PHYSICAL_SIM) sim -f $(1) --top $(2) > $(3) 2>&1
