# Slew repair after timing repair

# Repair slew and capacitance again on the global routes
# Timing repair and the incremental routes after it left 100 pins of the top over the slew limit.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# Repair the setup that the slew repair's buffers and routes broke
# With the partitions' inputs held to 200 ps, it took the top from -25 ps to -135 ps.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt

# Report what is left
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_tns
report_wns
report_worst_slack -min

# Go on to the level's own hook
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_HOOK_TCL]} {
  source $::env(GLOBAL_ROUTE_HOOK_TCL)
}
