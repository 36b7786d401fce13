source constraints/t1d_lane_func.sdc

# release 2.0 held every SRAM's BIST enable at 0 in this mode
set_case_analysis 0 [get_pins -of_objects $srams -filter "name =~ *_BIST_EN"]
