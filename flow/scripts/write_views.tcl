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

# Write the corner's timing model at no input slew and at the input slew budget
# The model gives each input one setup and one hold value, taken at the slew that the session sets.
# Behind the partition's input hold buffers setup grows and hold shrinks with the slew: at
# level_values[9], from 7 ps and 128 ps at no slew to 103 ps and 33 ps at 300 ps.
set name $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set budget $::env(VIEW_INPUT_SLEW)
set_clock_latency -source 0 [all_clocks]
set data_inputs [all_inputs -no_clocks]
set view $::env(VIEWS_DIR)/${name}_$corner.lib
write_timing_model -scene $corner -library_name ${name}_$corner $view.no_slew
set_input_transition $budget $data_inputs
write_timing_model -scene $corner -library_name ${name}_$corner $view.budget

# Take setup at the budget and hold at no slew, and give every data input the budget as its limit
# Both models list the same arcs in the same order, so they are read line by line.
set file [open $view.no_slew]
set no_slew [split [read $file] "\n"]
close $file
set file [open $view.budget]
set at_budget [split [read $file] "\n"]
close $file
if {[llength $no_slew] != [llength $at_budget]} {
  error "the timing models at no slew and at $budget ps differ in length"
}
set data_pins {}
foreach port $data_inputs {
  lappend data_pins [get_full_name $port]
}
set merged {}
set type ""
set pin ""
set limits 0
foreach line $no_slew other $at_budget {
  regexp {^\s*timing_type : (\S+);} $line -> type
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*values\(} $line]} {
    if {[string match setup_* $type]} {
      set line $other
    }
  } elseif {$line ne $other} {
    error "the timing models differ outside their values: $line"
  }
  lappend merged $line
  if {[regexp {^\s*direction : input;} $line] && $pin in $data_pins} {
    lappend merged "      max_transition : $budget;"
    incr limits
  }
}
if {$limits != [llength $data_pins]} {
  error "$limits of [llength $data_pins] data inputs got a transition limit"
}
set file [open $view w]
puts -nonewline $file [join $merged "\n"]
close $file
file delete $view.no_slew $view.budget
puts "Views: $view, setup at $budget ps of input slew, hold at none, $limits inputs limited to $budget ps"
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
