# Top ECO revision

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(ECO_STEP) eq "pins"} {
  read_db $::env(ECO_BASE)
} else {
  read_db $::env(RESULTS_DIR)/5_route.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts eco_route.tcl]
set block [ord::get_db_block]

# Route the unrouted nets around the others' wires, or every net again along its guides where
# ECO_FULL_ROUTE is 1 (flow/scripts/eco_route.tcl)
# The router keeps every net that still has wires for its first three passes. Incremental runs on
# the top stopped with DRT-1231 on g_pipe[1].u_mask.mask_links[21]'s scan enable pin, which no edit
# had touched (mgt-trim-4, mgt-eco-1); make runs the step again with such pins' nets listed
# (flow/scripts/route_tries.sh).
proc route_again {} {
  set start [clock seconds]
  if {[env_var_equals ECO_FULL_ROUTE 1]} {
    destroy_every_wire ECO
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -verbose 1
  puts "ECO: detailed routing took [expr {([clock seconds] - $start + 30) / 60}] min"
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }
}

# Move the fill pins into the span that the base keeps free, in their order from west to east
# Each pin keeps the layer and size that the base's pin script gives it.
if {$::env(ECO_STEP) eq "pins"} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set fill_span {460 500}
  set fill_pins {}
  foreach bterm [$block getBTerms] {
    if {[string match fill_* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend fill_pins [list [$box xMin] $bterm]
    }
  }
  set pitch [expr {double([lindex $fill_span 1] - [lindex $fill_span 0]) / [llength $fill_pins]}]
  set position [expr {[lindex $fill_span 0] + $pitch / 2}]
  foreach entry [lsort -integer -index 0 $fill_pins] {
    set bterm [lindex $entry 1]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $position 0] -pin_size {0.024 0.192}
    set position [expr {$position + $pitch}]

    # Unroute the pin's net, and disconnect and connect its port again, so that the incremental
    # global route gives the net guides to the pin's new place
    set net [$bterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $bterm disconnect
    $bterm connect $net
  }
  puts "ECO: [llength $fill_pins] fill pins moved to [lindex $fill_span 0] to [lindex $fill_span 1] um, their nets to route again"
  foreach net [listed_pin_nets 5_6_eco_pins ECO] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Give the moved nets new guides and keep every other net's
  # A new global route of every net took new detours (mgt-route-8 lost 140 ps of setup on them).
  global_route -end_incremental -allow_congestion
  route_again
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Time against the ECO constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Report the ports whose budgets change
# A margin of 5 ps covers the difference between this flow's wires and sign-off's extraction.
set setup_margin 5
proc eco_misses {when} {
  global setup_margin
  puts "ECO: $when"
  set total 0
  foreach {label direction pattern} {masks -to mask_* "fill levels" -from fill_*} {
    set paths [find_timing_paths $direction [get_ports $pattern] -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set misses 0
    foreach path $paths {
      if {[get_property $path slack] < $setup_margin} {
        incr misses
      }
    }
    puts [format "ECO: %s setup %.1f ps, %d of %d paths within %d ps" \
      $label [get_property [lindex $paths 0] slack] $misses [llength $paths] $setup_margin]
    incr total $misses
  }
  report_tns
  report_wns
  report_worst_slack -min
  return $total
}

# Extract the routed wires in a session of its own
# Extraction reorders the database's wires, which then lose the router's patches, so this session
# writes only the parasitics, and the repair session reads them without extracting.
set spef $::env(RESULTS_DIR)/5_6_eco.spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_misses "extracted"

  # Keep the constraints beside the database for the finish stage
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}
if {$::env(ECO_STEP) ne "repair"} {
  error "ECO_STEP is $::env(ECO_STEP), not pins, extract or repair"
}

# Repair at one corner
# The port budgets count from the register nearest the mean clock arrival of the corners that the
# session loads, and sign-off loads one a run.
if {[llength $::env(CORNERS)] != 1} {
  error "repair at one corner, not $::env(CORNERS)"
}
read_spef $spef
if {![eco_misses "before the repair"]} {
  puts "ECO: every mask and fill path meets its budget, the routed database stays as it was"
  exit
}

# Note each cell's master and place, and the fill apart
set before [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
  } else {
    dict set before [$inst getName] [list [$master getName] [$inst getLocation]]
  }
}

# Hold every clock tree cell
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "ECO: [llength $clock_cells] clock tree cells held"

# Repair setup with the fill out of the way
# The incremental global route, which starts from the base's guides, gives the new nets their
# first wire estimates and later their guides.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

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

# Unroute the nets of every new, moved or resized cell
# A swap to another threshold voltage keeps the outline and pins, so its wires stay.
set touched [dict create]
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
    puts "ECO: $name ($master) added"
  } else {
    lassign [dict get $before $name] old_master old_location
    if {$old_location ne [$inst getLocation]} {
      incr moved
      puts "ECO: $name ($old_master) moved from $old_location to [$inst getLocation] as $master"
    } elseif {$old_master ne $master} {
      incr resized
      puts "ECO: $name resized from $old_master to $master"
      regsub {_ASAP7_75t_(R|L|SL)$} $old_master {} old_cell
      regsub {_ASAP7_75t_(R|L|SL)$} $master {} cell
      if {$old_cell eq $cell} {
        continue
      }
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [listed_pin_nets 5_6_eco_repair ECO] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added cells added, $moved moved, $resized resized, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
if {[dict size $touched]} {
  route_again
}

# Fill again, and give every fill cell that stands where a base fill cell stood that cell's name
# The base's fill keeps its names and places, so that the ECO shows only the cells that it changed.
# Fill cells created here by odb are invisible to the filler placement, which filled over all of
# them (139,553 overlaps on mgt-route-13), so the placer fills every gap and the names are matched.
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set base_fill [dict create]
foreach entry $fill {
  lassign $entry name master location orient
  dict set base_fill "[$master getName] $location" $name
}
set added_fill 0
foreach inst [$block getInsts] {
  if {![string match ECO_FILL_* [$inst getName]]} {
    continue
  }
  set place "[[$inst getMaster] getName] [$inst getLocation]"
  if {[dict exists $base_fill $place]} {
    if {![$inst rename [dict get $base_fill $place]]} {
      error "ECO: fill cell [$inst getName] can't take the name [dict get $base_fill $place]"
    }
    dict unset base_fill $place
  } else {
    incr added_fill
  }
}
puts "ECO: [dict size $base_fill] fill cells removed, $added_fill added"
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
