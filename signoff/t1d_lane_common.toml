include = ["signoff/t1d_lane.limits.toml", "signoff/t1d_lane_bench.toml"]

# Lane port budgets, derived from the top: the top keeps 4.4 ns of each lane port
# path for its own register and the wire down the lane stack.
[timing]
max_delay_ns = 7.407

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_*"
input_ns = [0.1, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "out_*"
input_ns = [0.1, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "bist_*"
input_ns = [0.1, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ctl_*"
input_ns = [0.1, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "scan_*"
input_ns = [0.1, 4.4]
output_ns = [0.0, 4.4]

[[mode]]
name = "func"
sdc = ["constraints/t1d_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t1d_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/t1d_lane_bist.sdc"]

# scan capture, with scan_en switching at the shift period
[[mode]]
name = "capture"
sdc = ["constraints/t1d_lane_capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# the SRAMs have no -40 C view: the fast corner takes their -55 C one
# the testbench plants stuck bits in these models for its BIST run
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_model.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_model.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_model.sv"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through the lane's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "in scan shift and capture test_mode takes the reset straight from its port, past the synchronizer"

# the extra rules run on one core for over an hour at this size; a release leaves them out too
[decks]
extra_rules = false
