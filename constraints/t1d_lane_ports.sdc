# the lane's timing views are written without drivers, which would count into every arc
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
# The layout's repair loads slow and fast together and names the corner whose
# budgets it times, so that it takes that corner's register as sign-off does.
if {[info exists ::port_budget_corner]} {
    set outside [nearest_mean_arrival clk_core $::port_budget_corner]
} else {
    set outside [at_mean_arrival clk_core]
}

# The top's share of a lane port path is its own register, up to 1,800 um of
# buffered wire down the lane stack and a little logic: 4.4 ns of the period.
# The lane keeps 7.407 - 0.22 - 4.4 = 2.8 ns between its port and its register.
set lane_inputs [get_ports -filter "direction == input" {in_* out_* bist_* ctl_* scan_in* scan_en}]
set lane_outputs [get_ports -filter "direction == output" {in_* out_* bist_* ctl_* scan_out*}]
set_input_delay {*}$outside -max 4.4 $lane_inputs
set_input_delay {*}$outside -min 0.1 $lane_inputs
set_output_delay {*}$outside -max 4.4 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# The reset is asserted asynchronously and released through the lane's own
# synchronizer, so it is bounded to one core period and has no hold check.
# Its delay is the top's buffer tree from the array's port down the lane
# stack, and gives the lane's timing view a check on the pin. It counts from
# the clock's edge, not from the registers' mean arrival, since the bound
# leaves clock latency out.
set_input_delay -clock clk_core -max 1.0 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0.1 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 7.407 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
