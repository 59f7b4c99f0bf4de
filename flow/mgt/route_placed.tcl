# Global route of the placed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Route with the platform's layer adjustments, before any clock tree
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
write_guides $::env(RESULTS_DIR)/route.guide

# Report the timing that the routes estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Count the tracks at the bank row and save the pictures
source $::env(CONGESTION_TCL)
