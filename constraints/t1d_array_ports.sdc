# the array's timing views are written without drivers, which would count into every arc
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
# The layout's repair loads slow and fast together and names the corner whose
# budgets it times, so that it takes that corner's registers as sign-off does.
if {[info exists ::port_budget_corner]} {
    set core_outside [nearest_mean_arrival clk_core $::port_budget_corner]
    set ahb_outside [nearest_mean_arrival clk_ahb $::port_budget_corner]
} else {
    set core_outside [at_mean_arrival clk_core]
    set ahb_outside [at_mean_arrival clk_ahb]
}

# codestream from the parser
set_input_delay {*}$core_outside -max 3.0 [get_ports {cs_tdata* cs_tkeep* cs_tlast cs_tvalid}]
set_input_delay {*}$core_outside -min 0.1 [get_ports {cs_tdata* cs_tkeep* cs_tlast cs_tvalid}]
set_output_delay {*}$core_outside -max 3.0 [get_ports cs_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cs_tready]

# coefficients to the wavelet stage
set_output_delay {*}$core_outside -max 3.7 [get_ports {coef_data* coef_tag* coef_last coef_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {coef_data* coef_tag* coef_last coef_valid}]
set_input_delay {*}$core_outside -max 3.7 [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0.1 [get_ports coef_ready]

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_outside -max 5.5 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.1 $ahb_inputs
set_output_delay {*}$ahb_outside -max 5.5 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# test: chains 0 to 19 shift on clk_core and chain 20 on clk_ahb
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3.0 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0.1 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 3.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ahb_outside -max 3.0 [get_ports {scan_in[20]}]
set_input_delay {*}$ahb_outside -min 0.1 [get_ports {scan_in[20]}]
set_output_delay {*}$ahb_outside -max 3.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[20]}]

# Each reset is asserted asynchronously and released through its domain's
# synchronizer, so it is bounded to one core period and has no hold check.
# The delays give the paths into the lanes' own synchronizers a start, and
# count from the clock's edge, since the bound leaves clock latency out.
set_input_delay -clock clk_core 0.1 [get_ports rst_core_n]
set_input_delay -clock clk_ahb 0.1 [get_ports rst_ahb_n]
set_max_delay -ignore_clock_latency 7.407 -from [get_ports {rst_core_n rst_ahb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]
