# global placement checks

# Port buffers come after the grid, so their supply pins are joined here.
global_connect

source $::env(FLOW_SCRIPTS)/flow_checks.tcl
check_sdc_matches
check_constraints
check_macros
check_supplies
