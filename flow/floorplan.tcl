source flow/load.tcl
read_verilog $results/synth/synth.v
link_design $level
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)

# outline from flow/floorplan.py
source $results/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/tracks.tcl

source flow/${level}_macros.tcl
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/${level}_pins.tcl

# scan twins go in before the grid
source flow/scan_swap.tcl

source flow/${level}_grid.tcl

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
