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

# a count that reaches the AHB side as core_alive_sync rises after a short core reset is
# masked by core_alive_seen alone, which block_done_alive must show
[[fault]]
patch = "tests/faults/alive_seen_mask.patch"
fails = "bench"
