include = ["signoff/t1d_lane_common.toml"]
design = "designs/t1d_lane.json"

[files]
synth = "build/t1d_lane/synth/synth.v"
def = "build/t1d_lane/6_final.def"
gds = "build/t1d_lane/6_final.gds"

# Power, drop and supply current at the fast corner, which draws the most
# current; signoff/t1d_lane_slow.toml runs them at the slow corner.
[power]
corner = "fast_1p32V_m40C"
