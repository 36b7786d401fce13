include = ["signoff/t1d_array_common.toml"]
design = "build/t1d_array_eco/t1d_array.json"

# a change in metal alone, built from the patched copy of the RTL
[files]
synth = "build/t1d_array_eco/synth/synth.v"
def = "build/t1d_array_eco/6_final.def"
gds = "build/t1d_array_eco/6_final.gds"

# Every cell of the base keeps its place, and the change routes on Metal1 to
# Metal5, below the supply's top layers.
[frozen]
start = "build/t1d_array/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a change in metal alone is made on the release's base layers, below the supply's top layers"

# power, drop and supply current at the fast corner, as the base's own
# configuration takes them, with each lane at its own power there
[power]
corner = "fast_1p32V_m40C"
macro_mw.t1d_lane = 66.9

# A route detour of 2 mm on the patch net of the tightest setup path, or on the
# net into the worst end point where the patch has no timed net, written into
# the slow extraction, fails the metal stage's own timing. The stamp is removed
# so that the clean copy is timed again too.
[[fault]]
name = "metal_detour"
build = "make metal-detour DETOUR_OUT=build/t1d_array_eco/6_final_slow.spef"
command = "rm -f build/t1d_array_eco/metal/timing.stamp && make metal-timing"
says = "negative setup slack"
needs = ["build/t1d_array_eco/6_final.odb", "build/t1d_array_eco/6_final_slow.spef", "build/t1d_array_eco/6_final_fast.spef", "build/t1d_array_eco/metal/timing.txt", "build/t1d_array_eco/metal/patch_pins.txt"]

# The mask fault of the array's configuration, planted in the patched copy
# that this configuration reads.
[[fault]]
patch = "tests/faults/alive_seen_mask_eco.patch"
fails = "bench"
