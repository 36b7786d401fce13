include = ["signoff/t1d_array_common.toml"]
design = "designs/t1d_array.json"

[files]
synth = "build/t1d_array/synth/synth.v"
def = "build/t1d_array/6_final.def"
gds = "build/t1d_array/6_final.gds"

# Power, drop and supply current at the fast corner, which draws the most
# current; signoff/t1d_array_slow.toml runs them at the slow corner. Each lane
# is counted at a typed power at the workload and at this corner, above the
# lane's own sign-off figure there. The supply checks fail once the lane's
# run at the corner draws more.
[power]
corner = "fast_1p32V_m40C"
macro_mw.t1d_lane = 66.9

# a count that reaches the AHB side as core_alive_sync rises after a short core reset is
# masked by core_alive_seen alone, which block_done_alive must show
[[fault]]
patch = "tests/faults/alive_seen_mask.patch"
fails = "bench"
