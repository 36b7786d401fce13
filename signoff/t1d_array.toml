include = ["signoff/t1d_array_common.toml"]
design = "designs/t1d_array.json"

[files]
synth = "build/t1d_array/synth/synth.v"
def = "build/t1d_array/6_final.def"
gds = "build/t1d_array/6_final.gds"

[power]
# Each lane is counted at a typed power at the workload, above the lane's own
# sign-off figure. The supply checks fail once the lane's latest run draws more.
macro_mw.t1d_lane = 48.95
