# floorplan checks: constraints
source $::env(FLOW_SCRIPTS)/flow_checks.tcl
check_sdc_matches
check_constraints
