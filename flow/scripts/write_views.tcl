# Block views for the level above

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
if {[llength $::env(CORNERS)] != 1} {
  error "write one corner a run, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from it, which hides hold at the top.
set tree [expr {[string index $::env(VIEW_SOURCE) 0] >= 4}]
set ::clock_tree_built $tree
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Take the routed database's extracted parasitics, and estimate them before routing
set spef $::env(RESULTS_DIR)/[file rootname $::env(VIEW_SOURCE)].spef
if {[string index $::env(VIEW_SOURCE) 0] >= 6} {
  if {![file exists $spef]} {
    error "no parasitics for $::env(VIEW_SOURCE): $spef is missing"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the corner's timing model and the abstract
set name $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
