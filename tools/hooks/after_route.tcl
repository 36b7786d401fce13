# laypnr: repair on extracted parasitics after detailed routing, rerouting what it changes;
# the setup margin stands for sign-off's slow-corner capacitance, 1.12 times the nominal
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 0.05 -extract_args "-ext_model_file $::env(RCX_RULES)"
