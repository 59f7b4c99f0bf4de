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

# Repair at one corner
# The port budgets reference the register nearest the mean clock arrival over every corner that the
# session loads, and sign-off loads one a run. With slow and fast loaded, the top's reference register
# sat 22 ps later than sign-off's at the slow corner, which hid a port path's hold miss of 16 ps.
if {[llength $::env(CORNERS)] != 1} {
  error "repair at one corner, not $::env(CORNERS)"
}
read_spef $spef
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

# Legalize the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net on a new, moved or resized cell
set touched [dict create]
set added 0
set changed 0
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  } else {
    incr changed
  }
  lappend changed_names $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Unroute the nets of the cells beside each new, moved or resized cell too
# A new buffer beside a register took the access point of the register's scan enable pin, whose net
# kept its wires, and the router stopped with DRT-1231 on that pin (partition, route-10).
set reach [expr {round($::env(ECO_NEIGHBOUR_REACH) * [$block getDbUnitsPerMicron])}]
set bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
      dict lappend buckets "$bx,$by" $inst
    }
  }
}
set neighbours [dict create]
foreach name $changed_names {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach other [dict get $buckets "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        if {[[$other getMaster] getType] ne "CORE"} {
          continue
        }
        dict set neighbours [$other getName] 1
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
}
# Unroute the nets of the pins that an earlier try of this session left without an access point
# The router stopped with DRT-1231 on a register's scan enable pin that no new cell stood beside;
# the make target lists such pins from the log and runs this session again.
set unroute_file $::env(RESULTS_DIR)/5_5_repair.unroute
if {[file exists $unroute_file]} {
  set file [open $unroute_file]
  set pin_names [split [string trim [read $file]] "\n"]
  close $file
  foreach pin_name $pin_names {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin_name in $unroute_file"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on the pin $pin_name in $unroute_file"
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  puts "Repair: [llength $pin_names] pins without an access point in an earlier try, their nets routed again"
}
puts "Repair: [dict size $neighbours] cells within $::env(ECO_NEIGHBOUR_REACH) um of them, [dict size $touched] nets to route again in all"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
if {![dict size $touched]} {
  puts "Repair: nothing to repair, the routed database stays as it was"
  exit
}

# Route the touched nets around the others' wires
# The router keeps every net that still has wires for its first three passes.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_repair_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the repaired design has unrouted nets"
}

# Fill again and join the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
