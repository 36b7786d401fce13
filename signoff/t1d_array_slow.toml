include = ["signoff/t1d_array_common.toml"]
design = "designs/t1d_array.json"

[files]
synth = "build/t1d_array/synth/synth.v"
def = "build/t1d_array/6_final.def"
gds = "build/t1d_array/6_final.gds"

# power, drop and supply current at the slow corner, whose 125 C draws the most
# leakage, with each lane at a typed power above its own run at this corner
[power]
corner = "slow_1p08V_125C"
macro_mw.t1d_lane = 44.1
