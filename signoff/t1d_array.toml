include = ["signoff/t1d_array.limits.toml", "signoff/t1d_array_bench.toml"]
design = "designs/t1d_array.json"

[files]
synth = "build/t1d_array/synth/synth.v"
def = "build/t1d_array/6_final.def"
gds = "build/t1d_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/t1d_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t1d_array_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/t1d_array_bist.sdc"]

# the SRAMs have no -40 C view: the fast corner takes their -55 C one
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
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
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["shift"]
reason = "in scan shift test_mode takes the resets straight from their ports, past the synchronizers"

# ports that the limits leave open: scan in every mode, the others in shift
[[timing.port]]
name = "scan_*"
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cs_*"
modes = ["shift"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.1, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.1, 5.5]
output_ns = [0.0, 5.5]

# The six taps a rail on TopMetal2 are the supply's sources: three on the
# north and three on the south bar, at 1/6, 1/2 and 5/6 of the die's width.
# flow/check_floorplan.py holds these points to the taps of the layout.
[power]
sources.VDD = [["TopMetal2", 580.0, 18.0], ["TopMetal2", 1740.0, 18.0], ["TopMetal2", 2900.0, 18.0], ["TopMetal2", 580.0, 2302.92], ["TopMetal2", 1740.0, 2302.92], ["TopMetal2", 2900.0, 2302.92]]
sources.VSS = [["TopMetal2", 580.0, 5.0], ["TopMetal2", 1740.0, 5.0], ["TopMetal2", 2900.0, 5.0], ["TopMetal2", 580.0, 2315.92], ["TopMetal2", 1740.0, 2315.92], ["TopMetal2", 2900.0, 2315.92]]
