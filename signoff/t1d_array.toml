include = ["signoff/t1d_array_common.toml"]
design = "designs/t1d_array.json"

[files]
synth = "build/t1d_array/synth/synth.v"
def = "build/t1d_array/6_final.def"
gds = "build/t1d_array/6_final.gds"

# Release 1.3 is a change in metal alone on release 1.2's routed array: every
# cell of the base keeps its place, and the change routes on Metal1 to Metal5
[frozen]
start = "build/t1d_array/base/release.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the functional change of release 1.3 is made in metal alone on release 1.2's base layers, below the supply's top layers"

# Power, drop and supply current at the fast corner, which draws the most
# current; signoff/t1d_array_slow.toml runs them at the slow corner. Each lane
# is counted at a typed power at the workload and at this corner, above the
# lane's own sign-off figure there. The supply checks fail once the lane's
# run at the corner draws more.
[power]
corner = "fast_1p32V_m40C"
macro_mw.t1d_lane = 57.0

# A route detour of 2 mm on the patch net of the tightest setup path, written
# into the slow extraction, fails the metal stage's own timing. The stamp is
# removed so that the clean copy is timed again too.
[[fault]]
name = "metal_detour"
build = "make metal-detour DETOUR_OUT=build/t1d_array/6_final_slow.spef"
command = "rm -f build/t1d_array/metal/timing.stamp && make metal-timing"
says = "negative setup slack"
needs = ["build/t1d_array/6_final.odb", "build/t1d_array/6_final_slow.spef", "build/t1d_array/6_final_fast.spef"]
