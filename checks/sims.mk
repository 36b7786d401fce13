include tools/sims.mk

# included ahead of the main targets, these must not become the default goal
sims_default_goal := $(.DEFAULT_GOAL)

CHECKS = $(BUILD)/checks
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(foreach m,$(SRAMS),$(SRAM_VERILOG)/$(m).v) \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_MODELS = $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS)

LANE_NETLIST = $(BUILD)/t1d_lane/6_final.v
ARRAY_NETLIST = $(BUILD)/t1d_array/6_final.v
LANE_CHAINS = $(BUILD)/t1d_lane/scan_chains.txt
ARRAY_CHAINS = $(BUILD)/t1d_array/scan_chains.txt

# every input must be there: the checks never build the layout themselves
need_files = @for file in $(1) $(if $(SRAMS),,SRAMS); do [ -s $$file ] || { echo "$@: missing $$file"; exit 1; }; done

# a file list for the simulator: $(call file_list,OUT,FILES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' +define+FUNCTIONAL $(2) > $(1)

# scan shift through every chain of the routed array: $(call scan_run,DIR,LANE_NETLIST,LANE_CHAINS)
scan_run = mkdir -p $(1) && \
  python3 checks/scan_chains.py lengths $(3) $(ARRAY_CHAINS) $(ARRAY_NETLIST) $(1)/chains.hex 21 > $(1)/chains.txt && \
  $(call file_list,$(1)/files.f,$(GATE_MODELS) $(2) $(ARRAY_NETLIST) checks/scan_flush_tb.sv) && \
  $(call check_sim,$(1)/files.f,scan_flush_tb,$(CHECK_SIM_GATES) +chains=$(1)/chains.hex) > $(1)/sim.log 2>&1; \
  status=$$?; grep -E "^chain|^SCAN FLUSH" $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -q "^SCAN FLUSH PASS" $(1)/sim.log

.PHONY: scan-flush scan-flush-selftest
scan-flush:
	$(call need_files,$(LANE_NETLIST) $(ARRAY_NETLIST) $(LANE_CHAINS) $(ARRAY_CHAINS) $(GATE_MODELS))
	@$(call scan_run,$(CHECKS)/scan,$(LANE_NETLIST),$(LANE_CHAINS))

# a netlist with two scan inputs of lane chain 1 exchanged must fail on chains
# 1, 5, 9 and 13 alone, and a list with lane chain 2 one flop short on 2, 6, 10 and 14
scan-flush-selftest:
	$(call need_files,$(LANE_NETLIST) $(ARRAY_NETLIST) $(LANE_CHAINS) $(ARRAY_CHAINS) $(GATE_MODELS))
	@mkdir -p $(CHECKS)/scan_swapped $(CHECKS)/scan_short
	@python3 checks/scan_chains.py swap $(LANE_NETLIST) $(LANE_CHAINS) 1 $(CHECKS)/scan_swapped/t1d_lane.v
	@! ($(call scan_run,$(CHECKS)/scan_swapped,$(CHECKS)/scan_swapped/t1d_lane.v,$(LANE_CHAINS)))
	@python3 checks/expect_fail.py $(CHECKS)/scan_swapped/sim.log 1 5 9 13
	@python3 checks/scan_chains.py shorten $(LANE_CHAINS) 2 $(CHECKS)/scan_short/scan_chains.txt
	@! ($(call scan_run,$(CHECKS)/scan_short,$(LANE_NETLIST),$(CHECKS)/scan_short/scan_chains.txt))
	@python3 checks/expect_fail.py $(CHECKS)/scan_short/sim.log 2 6 10 14
	@echo "scan-flush-selftest: both bad inputs failed on their own chains"

# memory BIST through the AHB port on the routed array: $(call bist_run,DIR,SRAM_MODELS,ARGUMENTS)
bist_run = mkdir -p $(1) && \
  $(call file_list,$(1)/files.f,$(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(2) $(LANE_NETLIST) $(ARRAY_NETLIST) checks/bist_netlist_tb.sv) && \
  $(call check_sim,$(1)/files.f,bist_netlist_tb,$(CHECK_SIM_GATES) $(3)) > $(1)/sim.log 2>&1; \
  status=$$?; grep -E "^BIST|^march|^FAIL|stuck at" $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -q "^BIST NETLIST PASS" $(1)/sim.log

STUCK_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
STUCK_MODELS = $(filter-out $(SRAM_VERILOG)/$(STUCK_SRAM).v,$(SRAM_MODELS)) $(CHECKS)/bist_stuck/$(STUCK_SRAM).v

.PHONY: bist-netlist bist-netlist-selftest
bist-netlist:
	$(call need_files,$(LANE_NETLIST) $(ARRAY_NETLIST) $(GATE_MODELS))
	@$(call bist_run,$(CHECKS)/bist,$(SRAM_MODELS),)

# bit 5 of u_mag in lane 2 stuck at 0 must fail the run with FAIL bit 11 alone
bist-netlist-selftest:
	$(call need_files,$(LANE_NETLIST) $(ARRAY_NETLIST) $(GATE_MODELS))
	@mkdir -p $(CHECKS)/bist_stuck
	@python3 checks/sram_stuck.py $(SRAM_VERILOG)/$(STUCK_SRAM).v $(CHECKS)/bist_stuck/$(STUCK_SRAM).v 5
	@! ($(call bist_run,$(CHECKS)/bist_stuck,$(STUCK_MODELS),+stuck_sram=u_lane2))
	@grep -q "^BIST_RESULT 00000800, expected 00000000" $(CHECKS)/bist_stuck/sim.log || \
	  { echo "bist-netlist-selftest: the stuck bit did not give FAIL bit 11 alone"; exit 1; }
	@echo "bist-netlist-selftest: the stuck bit failed the run with FAIL bit 11"

# the testbench's BLOCK_DONE tests on an array netlist: $(call block_done_run,DIR,NETLIST)
# block_count_wrap needs the module that deposits a count in the netlist's flops beside the bench
BLOCK_DONE_TESTS = block_done,block_done_pairs,block_done_resets,block_done_irq,sync_bounds,block_done_alive,block_count_wrap
block_done_run = mkdir -p $(1) && \
  $(call file_list,$(1)/files.f,$(GATE_MODELS) tb/models/sram_faults.sv $(LANE_NETLIST) $(2) tb/t1d_array_tb.sv tb/block_count_preset_netlist.sv) && \
  $(call check_sim,$(1)/files.f,t1d_array_tb block_count_preset,$(CHECK_SIM_GATES) +test=$(BLOCK_DONE_TESTS)) > $(1)/sim.log 2>&1; \
  status=$$?; grep -E "^ERROR|^SUMMARY|^BENCH|edge [0-9]+ early" $(1)/sim.log; \
  [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log)" = "BENCH PASS" ]

.PHONY: block-done-netlist block-done-netlist-selftest
block-done-netlist:
	$(call need_files,$(LANE_NETLIST) $(ARRAY_NETLIST) $(GATE_MODELS) tests/cases/errors_in.hex tests/cases/errors_blocks.hex)
	@$(call block_done_run,$(CHECKS)/block_done,$(ARRAY_NETLIST))

# The bad input is the array synthesized from a copy of the RTL that never
# sets BLOCK_DONE (tests/faults/block_done_removed.patch) and flattened, so
# that the bench's deposit finds the count's flops by their final names.
BLOCK_DONE_FAULT := $(CHECKS)/block_done_removed
block-done-netlist-selftest:
	$(call need_files,$(LANE_NETLIST) $(GATE_MODELS) $(ARRAY_RTL))
	@mkdir -p $(BLOCK_DONE_FAULT)/synth
	@patch -s -o - rtl/top/top_regs.sv tests/faults/block_done_removed.patch > $(BLOCK_DONE_FAULT)/top_regs.sv
	@$(subst rtl/top/top_regs.sv,$(BLOCK_DONE_FAULT)/top_regs.sv,$(ARRAY_SYNTH_VARS)) $(call run_synth,checks/block_done_removed) || \
	  { tail -5 $(BLOCK_DONE_FAULT)/synth.log; echo "block-done-netlist-selftest: synthesis of the bad RTL failed"; exit 1; }
	@$(ARRAY_VARS) NETLIST=$(BLOCK_DONE_FAULT)/synth/synth.v FLAT_NETLIST=$(BLOCK_DONE_FAULT)/flat.v \
	  $(call run_stage,checks/block_done_removed,flow/flat_netlist.tcl,flat) || \
	  { tail -5 $(BLOCK_DONE_FAULT)/flat.log; echo "block-done-netlist-selftest: the bad netlist was not flattened"; exit 1; }
	@! ($(call block_done_run,$(CHECKS)/block_done_fault,$(BLOCK_DONE_FAULT)/flat.v))
	@grep -q "^ERROR .*BLOCK_DONE" $(CHECKS)/block_done_fault/sim.log || \
	  { echo "block-done-netlist-selftest: the netlist without BLOCK_DONE did not fail on it"; exit 1; }
	@echo "block-done-netlist-selftest: the netlist without BLOCK_DONE failed the test"

# the count's wrap on the RTL, with the module that deposits a count in the RTL's registers
block_count_wrap_run = mkdir -p $(1) && \
  $(call file_list,$(1)/files.f,$(GATE_MODELS) tb/models/sram_faults.sv $(2) tb/t1d_array_tb.sv $(3)) && \
  $(call check_sim,$(1)/files.f,t1d_array_tb block_count_preset,+test=block_count_wrap) > $(1)/sim.log 2>&1; \
  status=$$?; grep -E "^ERROR|^SUMMARY|^BENCH" $(1)/sim.log; \
  [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log)" = "BENCH PASS" ]

.PHONY: block-count-wrap block-count-wrap-selftest
block-count-wrap:
	$(call need_files,$(ARRAY_RTL) $(GATE_MODELS) tests/cases/sparse_in.hex tests/cases/sparse_blocks.hex)
	@$(call block_count_wrap_run,$(CHECKS)/block_count_wrap,$(ARRAY_RTL),tb/block_count_preset.sv)

# without the deposit the test must stop on the missing module, not pass
block-count-wrap-selftest:
	$(call need_files,$(ARRAY_RTL) $(GATE_MODELS) tests/cases/sparse_in.hex tests/cases/sparse_blocks.hex)
	@mkdir -p $(CHECKS)/block_count_wrap_none
	@printf 'module block_count_preset;\nendmodule\n' > $(CHECKS)/block_count_wrap_none/block_count_preset.sv
	@! ($(call block_count_wrap_run,$(CHECKS)/block_count_wrap_none,$(ARRAY_RTL),$(CHECKS)/block_count_wrap_none/block_count_preset.sv))
	@grep -q "^ERROR .*no module beside the bench set the count" $(CHECKS)/block_count_wrap_none/sim.log || \
	  { echo "block-count-wrap-selftest: the run without a deposit did not fail on it"; exit 1; }
	@echo "block-count-wrap-selftest: the run without a deposit failed"

# four-state reset and traffic check: $(call xcheck_run,DIR,DESIGN_FILES,ARGUMENTS)
XCHECK_CASE = tests/cases/sparse
xcheck_run = mkdir -p $(1) && \
  $(call file_list,$(1)/files.f,$(GATE_MODELS) $(2) checks/xcheck_tb.sv) && \
  $(call check_sim,$(1)/files.f,xcheck_tb,$(3) +case=$(XCHECK_CASE)) > $(1)/sim.log 2>&1; \
  status=$$?; grep -E "^XCHECK|^FAIL|packets sent" $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(1)/sim.log

XCHECK_BAD_FILE = rtl/top/top_gather.sv
XCHECK_BAD_REGISTER = skid_valid

.PHONY: xcheck xcheck-selftest
xcheck:
	$(call need_files,$(ARRAY_RTL) $(LANE_NETLIST) $(ARRAY_NETLIST) $(GATE_MODELS) $(XCHECK_CASE)_in.hex $(XCHECK_CASE)_blocks.hex)
	@echo "xcheck: RTL"; $(call xcheck_run,$(CHECKS)/xcheck_rtl,$(ARRAY_RTL),)
	@echo "xcheck: routed netlist"; $(call xcheck_run,$(CHECKS)/xcheck_netlist,$(LANE_NETLIST) $(ARRAY_NETLIST),$(CHECK_SIM_GATES))

# the gather's skid_valid without its reset must leave coef_valid unknown after release
xcheck-selftest:
	$(call need_files,$(ARRAY_RTL) $(GATE_MODELS) $(XCHECK_CASE)_in.hex $(XCHECK_CASE)_blocks.hex)
	@mkdir -p $(CHECKS)/xcheck_bad
	@python3 checks/drop_reset.py $(XCHECK_BAD_FILE) $(XCHECK_BAD_REGISTER) $(CHECKS)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE))
	@! ($(call xcheck_run,$(CHECKS)/xcheck_bad,$(patsubst $(XCHECK_BAD_FILE),$(CHECKS)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE)),$(ARRAY_RTL)),))
	@grep -q "^FAIL.*coef_valid is unknown" $(CHECKS)/xcheck_bad/sim.log || \
	  { echo "xcheck-selftest: the missing reset did not show as an unknown coef_valid"; exit 1; }
	@echo "xcheck-selftest: the missing reset of $(XCHECK_BAD_REGISTER) failed the check"

# the lane's sign-off testbench in four states, one run for each line that RUNS_COMMAND prints:
# $(call lane_xcheck_run,DIR,DESIGN_FILES,MEMORY_MODELS,RUNS_COMMAND)
LANE_DESIGN = designs/t1d_lane.json
lane_design = $(shell python3 -c "import json; design = json.load(open('$(LANE_DESIGN)')); print($(1))")
LANE_BENCH_TOP = $(call lane_design,design['bench']['top'])
LANE_BENCH_FILES = $(call lane_design,' '.join(design['bench']['files']))
LANE_PERIOD = $(call lane_design,design['clocks'][0]['period_ns'])
LANE_RUNS = python3 -c "import json; print('\\n'.join(json.load(open('$(LANE_DESIGN)'))['bench']['plusargs']))"
# cells are the kit's models, but the memories are the bench's own, which hold the faults of its BIST run
LANE_MEMORY_MODELS = tb/models/sram_faults.sv tb/models/sram_model.sv
LANE_XCHECK_SECONDS = 300

lane_xcheck_run = mkdir -p $(1) && \
  $(call file_list,$(1)/files.f,$(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(3) $(2) $(LANE_BENCH_FILES)) && \
  $(4) > $(1)/runs.txt || exit 1; \
  runs=0; failed=0; \
  while read -r arguments; do \
    name=$$(echo "$$arguments" | sed "s/^+//; s/ +/,/g"); runs=$$((runs + 1)); \
    timeout $(LANE_XCHECK_SECONDS) $(call check_sim,$(1)/files.f,$(LANE_BENCH_TOP),$$arguments +period_ns=$(LANE_PERIOD)) \
      < /dev/null > $(1)/$$name.log 2>&1; \
    if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $(1)/$$name.log && ! grep -q "^BENCH FAIL" $(1)/$$name.log; then \
      echo "$$name PASS"; else echo "$$name FAIL"; grep "^ERROR" $(1)/$$name.log | head -3; failed=$$((failed + 1)); fi; \
  done < $(1)/runs.txt; \
  echo "LANE XCHECK $$([ $$runs -gt 0 ] && [ $$failed -eq 0 ] && echo PASS || echo FAIL): $$failed of $$runs runs failed"; \
  [ $$runs -gt 0 ] && [ $$failed -eq 0 ]

LANE_XCHECK_BAD_FILE = rtl/lane/lane_ingest.sv
LANE_XCHECK_BAD_REGISTER = state[0]
LANE_XCHECK_BAD_MEMORY = 3

.PHONY: lane-xcheck lane-xcheck-selftest
lane-xcheck:
	$(call need_files,$(LANE_RTL) $(LANE_MEMORY_MODELS) $(LANE_BENCH_FILES) $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v)
	@$(call lane_xcheck_run,$(CHECKS)/lane_xcheck,$(LANE_RTL),$(LANE_MEMORY_MODELS),$(LANE_RUNS))

# The first buffer's state without its reset must fail the workload run on an unknown status
# output, and u_mag reading x on an unknown beat. Both are copies under build/.
lane-xcheck-selftest:
	$(call need_files,$(LANE_RTL) $(LANE_MEMORY_MODELS) $(LANE_BENCH_FILES) $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v)
	@mkdir -p $(CHECKS)/lane_xcheck_reset $(CHECKS)/lane_xcheck_memory
	@python3 checks/drop_reset.py $(LANE_XCHECK_BAD_FILE) '$(LANE_XCHECK_BAD_REGISTER)' $(CHECKS)/lane_xcheck_reset/$(notdir $(LANE_XCHECK_BAD_FILE))
	@! ($(call lane_xcheck_run,$(CHECKS)/lane_xcheck_reset,$(patsubst $(LANE_XCHECK_BAD_FILE),$(CHECKS)/lane_xcheck_reset/$(notdir $(LANE_XCHECK_BAD_FILE)),$(LANE_RTL)),$(LANE_MEMORY_MODELS),echo +test=workload))
	@grep -q "^ERROR .*unknown output" $(CHECKS)/lane_xcheck_reset/test=workload.log || \
	  { echo "lane-xcheck-selftest: the missing reset did not show as an unknown status output"; exit 1; }
	@python3 checks/unknown_reads.py tb/models/sram_model.sv $(CHECKS)/lane_xcheck_memory/sram_model.sv $(LANE_XCHECK_BAD_MEMORY)
	@! ($(call lane_xcheck_run,$(CHECKS)/lane_xcheck_memory,$(LANE_RTL),$(patsubst tb/models/sram_model.sv,$(CHECKS)/lane_xcheck_memory/sram_model.sv,$(LANE_MEMORY_MODELS)),echo +test=workload))
	@grep -q "^ERROR .*unknown beat while out_valid is high" $(CHECKS)/lane_xcheck_memory/test=workload.log || \
	  { echo "lane-xcheck-selftest: unknown read data did not show as an unknown beat"; exit 1; }
	@echo "lane-xcheck-selftest: the missing reset of $(LANE_XCHECK_BAD_REGISTER) and the unknown reads both failed the check"

.PHONY: sims sims-selftest
sims: scan-flush bist-netlist block-done-netlist block-count-wrap xcheck lane-xcheck
sims-selftest: scan-flush-selftest bist-netlist-selftest block-done-netlist-selftest block-count-wrap-selftest xcheck-selftest lane-xcheck-selftest

.DEFAULT_GOAL := $(sims_default_goal)
