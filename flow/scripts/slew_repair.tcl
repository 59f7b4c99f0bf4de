# Slew repair after timing repair

# Repair slew and capacitance again on the global routes
# Timing repair and the incremental routes after it left 100 pins of the top over the slew limit.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# Size up the SLVT drivers that stand near the slew limit
# The Vt repair after routing speeds up a slow driver by its SLVT twin, so it cannot reach a driver
# that is SLVT already. In mgt-signoff-5, 16 pins ended up to 362 ps against 320 ps, most behind
# OR4x1 SLVT drivers that had met the limit on the global routes.
estimate_parasitics -global_routing
set larger_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.+)x(\d+)_ASAP7_75t_SL$} [$master getName] -> base drive]} {
    continue
  }
  set slew 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew <= $::env(UPSIZE_SLEW)} {
    continue
  }
  set larger ""
  foreach stronger {2 3 4 5 6 8} {
    if {$stronger > $drive && $larger eq ""} {
      set candidate [[ord::get_db] findMaster ${base}x${stronger}_ASAP7_75t_SL]
      if {$candidate ne "NULL"} {
        set larger $candidate
      }
    }
  }
  if {$larger ne ""} {
    lappend larger_masters $inst $larger
  }
}
# Swap inside an incremental route and legalize, since a stronger cell is wider.
global_route -start_incremental
set sized 0
foreach {inst larger} $larger_masters {
  $inst swapMaster $larger
  incr sized
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_upsize.rpt
puts "Slew repair: $sized SLVT drivers above $::env(UPSIZE_SLEW) ps sized up"

# Repair the setup that the slew repair's buffers and routes broke
# With the partitions' inputs held to 200 ps, it took the top from -25 ps to -135 ps.
# The parasitics estimate above registered the database callbacks, so each swap since has left its
# nets on the estimator's list of stale parasitics. Estimation from the global routes keeps that list,
# and repair_timing refuses to start on a list that is not empty (EST-0104, in mgt-grt-16 and 17).
# Estimation from placement empties it; the global routes' parasitics then replace its values.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt

# Repair the hold that the setup repair and the slew buffers broke
# In mgt-grt-20 hold was met after its repair above, and -38.5 ps at the end of this script.
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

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
