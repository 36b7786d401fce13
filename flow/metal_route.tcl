source flow/load.tcl
read_def $::env(SCRATCH_DEF)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(METAL_ROUTING)

# Only the patched nets are in this layout, and every other wire of the base
# stands in it as a blockage, so the router can move nothing else.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer [lrange $::env(ROUTING_UPPER) 0 end] {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route
detailed_route -output_drc $::env(METAL_DIR)/route_drc.rpt -verbose 1
write_def $::env(METAL_DIR)/routed.def
