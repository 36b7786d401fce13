include tools/sims.mk

CHECKS := $(BUILD)/checks
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(foreach m,$(SRAMS),$(SRAM_VERILOG)/$(m).v) \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_MODELS := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS)

LANE_NETLIST := $(BUILD)/t1d_lane/5_route.v
ARRAY_NETLIST := $(BUILD)/t1d_array/5_route.v
LANE_CHAINS := $(BUILD)/t1d_lane/scan_chains.txt
ARRAY_CHAINS := $(BUILD)/t1d_array/scan_chains.txt

# every input must be there: the checks never build the layout themselves
need_files = @for file in $(1); do [ -s $$file ] || { echo "$@: missing $$file"; exit 1; }; done

# a file list for the simulator: $(call file_list,OUT,FILES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' +define+FUNCTIONAL $(2) > $(1)

# scan shift through every chain of the routed array: $(call scan_run,DIR,LANE_NETLIST,LANE_CHAINS)
scan_run = mkdir -p $(1) && \
  python3 checks/scan_chains.py lengths $(3) $(ARRAY_CHAINS) $(ARRAY_NETLIST) $(1)/chains.hex 21 > $(1)/chains.txt && \
  $(call file_list,$(1)/files.f,$(GATE_MODELS) $(2) $(ARRAY_NETLIST) checks/scan_flush_tb.sv) && \
  $(call check_sim,$(1)/files.f,scan_flush_tb,$(CHECK_SIM_GATES) +chains=$(1)/chains.hex) > $(1)/sim.log 2>&1; \
  status=$$?; cat $(1)/chains.txt; grep -E "^chain|^SCAN FLUSH" $(1)/sim.log; \
  [ $$status -eq 0 ] && tail -1 $(1)/sim.log | grep -q "^SCAN FLUSH PASS"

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
  [ $$status -eq 0 ] && tail -1 $(1)/sim.log | grep -q "^BIST NETLIST PASS"

STUCK_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
STUCK_MODELS := $(filter-out $(SRAM_VERILOG)/$(STUCK_SRAM).v,$(SRAM_MODELS)) $(CHECKS)/bist_stuck/$(STUCK_SRAM).v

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
