# coverage exclusions, kept mutants and further benches of the array

# a count that reaches the AHB side as core_alive_sync rises after a short core reset is
# masked by core_alive_seen alone, which block_done_alive must show
[[fault]]
patch = "tests/faults/alive_seen_mask.patch"
fails = "bench"
