# the simulator of the netlist and four-state checks: $(call check_sim,FILE_LIST,TOPS,ARGUMENTS)
check_sim = poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --threads 3 $(3)

# gate netlists run from X with the kit's cell models, without their specify blocks
CHECK_SIM_GATES := -nospecify
