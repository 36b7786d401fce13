source constraints/t1d_array_func.sdc

# release 2.0 held each lane's bist_en at 0 in this mode
set_case_analysis 0 [get_pins u_lane*/bist_en]
