# Global route completion

# Balance the leaves of the port registers on the global routes
source [file join [file dirname [info script]] leaf_balance.tcl]

# Balance the partitions against the top's tree on the global routes
source [file join [file dirname [info script]] partition_balance.tcl]

# Free the delay cells for hold repair, as after the tree
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]

# Repair slew, capacitance and fanout on the global routes
source [file join [file dirname [info script]] .. scripts constraints.tcl]
estimate_parasitics -global_routing
read_constraints
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup and hold on the global routes, with delay cells where the hold repair stops
estimate_parasitics -global_routing
repair_timing_helper
source [file join [file dirname [info script]] .. scripts hold_delay.tcl]
delay_hold_misses $::env(HOLD_SLACK_MARGIN) $::env(ECO_DELAY_CELL) hold_delay
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair slew again, then report
source [file join [file dirname [info script]] .. scripts slew_repair.tcl]
