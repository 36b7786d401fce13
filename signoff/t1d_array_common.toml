include = ["signoff/t1d_array.limits.toml", "signoff/t1d_array_bench.toml"]

[[mode]]
name = "func"
sdc = ["constraints/t1d_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t1d_array_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/t1d_array_bist.sdc"]

# scan capture, with scan_en switching at the shift period
[[mode]]
name = "capture"
sdc = ["constraints/t1d_array_capture.sdc"]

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

# the hardened lane, placed four times
[[macro]]
name = "t1d_lane"
lef = "build/t1d_lane/views/t1d_lane.lef"
gds = "build/t1d_lane/6_final.gds"
lib = { slow = "build/t1d_lane/views/t1d_lane_slow.lib", typical = "build/t1d_lane/views/t1d_lane_typ.lib", fast = "build/t1d_lane/views/t1d_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched into chains 16 to 20 after the first global placement"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_lane*.rst_core_n"]
modes = ["func", "bist"]
reason = "each lane takes the core reset at its port and releases it through its own reset synchronizer, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["shift", "capture"]
reason = "in scan shift and capture test_mode takes the resets straight from their ports, past the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_feeder.expect_header", "u_gather.block_gray", "u_lane*.ctl_busy", "u_regs.bist_busy_core", "u_regs.ctrl_lane_enable", "u_regs.done_toggle", "u_regs.error_toggle", "u_regs.request", "u_regs.request_taken"]
reason = "status bits, event toggles, the Gray-coded block count, the lane enables and the BIST request handshake each cross through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_alive"]
reason = "core_alive is set once the core domain leaves reset and cleared by its reset; the AHB side reads it through its synchronizer as the core domain's reset state"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_regs.ahb_hrdata", "u_regs.bist_result"]
reason = "the fail flags hold still from the end of a run, and the AHB side takes them only once the synchronized done toggle shows that the run has ended"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "HRESP is always OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access, so HSIZE and the two lowest address bits are ignored; HTRANS[1] alone tells a transfer; the registers' fields use write-data bits 4:0"

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# ports that the limits leave open: scan in every mode, the others in the scan modes
[[timing.port]]
name = "scan_*"
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cs_*"
modes = ["shift", "capture"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "coef_*"
modes = ["shift", "capture"]
input_ns = [0.1, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.1, 5.5]
output_ns = [0.0, 5.5]

# The six taps a rail on TopMetal2 are the supply's sources, three at the
# north edge and three at the south edge. The VDD taps lie on the lane VDD
# straps nearest 1/6, 1/2 and 5/6 of the die's width, each VSS tap over the
# next VDD strap east. flow/check_floorplan.py holds these points to the taps of the layout.
# Each point is the tap's end on the die's edge, where the chip joins it, so
# that the lead from the edge to the bar is solved with the rest of the grid.
# The solver holds a square as wide as the tap at the supply there, the first
# 12 um of a VDD tap's 14 um lead.
[power]
sources.VDD = [["TopMetal2", 568.32, 0.0], ["TopMetal2", 1727.52, 0.0], ["TopMetal2", 2886.72, 0.0], ["TopMetal2", 568.32, 2305.8], ["TopMetal2", 1727.52, 2305.8], ["TopMetal2", 2886.72, 2305.8]]
sources.VSS = [["TopMetal2", 618.72, 0.0], ["TopMetal2", 1777.92, 0.0], ["TopMetal2", 2937.12, 0.0], ["TopMetal2", 618.72, 2305.8], ["TopMetal2", 1777.92, 2305.8], ["TopMetal2", 2937.12, 2305.8]]
