# power grid checks: macros and supplies
source $::env(FLOW_SCRIPTS)/flow_checks.tcl
check_macros
check_supplies
