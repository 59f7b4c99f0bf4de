# Repair on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] constraints.tcl]
set block [ord::get_db_block]

# Time the routed wires against the committed constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]

# Report what the timer sees
proc report_state {when} {
  puts "Repair: $when"
  report_tns
  report_wns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# Extract the routed wires in a session of its own
# Extraction reorders the database's wires, which then lose the router's patches, so this session
# writes only the parasitics, and the repair session reads them without extracting.
set spef $::env(RESULTS_DIR)/5_5_repair.spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_constraints
  report_state before
  exit
}
if {$::env(ECO_STEP) ne "repair"} {
  error "ECO_STEP is $::env(ECO_STEP), not extract or repair"
}

# Repair at the corners that the level names
# The port budgets reference the register nearest the mean clock arrival over every corner that the
# session loads, and sign-off loads one a run. With slow and fast loaded, the top's reference register
# sat 22 ps later than sign-off's at the slow corner, which hid a port path's hold miss of 16 ps, so
# the partition repairs at the slow corner alone. The top loads both, because its config decoder's
# register paths missed hold by up to 17.8 ps at the fast corner alone after the Vt repair (mgt-route-7).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_constraints
report_state before

# Note each cell's master and place, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair only the pins over their limits and the hold misses, with the fill cells out of the way
# Setup is left to the Vt repair, so that few nets need new wires.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Delay each endpoint that the hold repair left
source [file join [file dirname [info script]] hold_delay.tcl]
delay_hold_misses $::env(ECO_HOLD_MARGIN) $::env(ECO_DELAY_CELL) eco_hold_delay

# Legalize, route again and fill
source [file join [file dirname [info script]] eco_route.tcl]
if {[eco_route $before 5_5_repair Repair] == 0} {
  puts "Repair: nothing to repair, the routed database stays as it was"
  exit
}
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
