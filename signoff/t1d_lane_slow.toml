include = ["signoff/t1d_lane_common.toml"]
design = "designs/t1d_lane.json"

[files]
synth = "build/t1d_lane/synth/synth.v"
def = "build/t1d_lane/6_final.def"
gds = "build/t1d_lane/6_final.gds"

# power, drop and supply current at the slow corner, whose 125 C draws the most leakage
[power]
corner = "slow_1p08V_125C"
