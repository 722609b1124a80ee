# flow constraints: the sign-off file, read without a mode
source $::env(PROJECT_ROOT)/constraints/ec_thp.sdc
