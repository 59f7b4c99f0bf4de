# Slew repair on the routed database by threshold voltage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires against the committed constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Read the routed wires' parasitics for every corner
# Extraction reorders the database's wires, which then lose the router's patches, so a first
# session extracts and lists the drivers and a second one, without extraction, swaps them.
set spef $::env(RESULTS_DIR)/5_4_vt_repair.spef
set list_file $::env(RESULTS_DIR)/5_4_vt_repair.drivers
source [file join [file dirname [info script]] constraints.tcl]
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# List the drivers of nets with a pin over the slew limit, from the timer's own report
proc slew_drivers {} {
  set report $::env(REPORTS_DIR)/5_4_vt_slew.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] $pin_name
    }
  }
  return $drivers
}

if {$::env(VT_STEP) eq "find"} {
  # Extract the wires and list the drivers
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
  set drivers [slew_drivers]
  set file [open $list_file w]
  dict for {name pin} $drivers {
    puts $file [list $name $pin]
  }
  close $file
  puts "Vt repair: [dict size $drivers] drivers of nets over the slew limit"
  exit
}

# List the clock network's cells, buffers and gates, before any path is searched
# Reading a pin's clocks after a path search left the search's paths invalid, and the session crashed.
set ::clock_cells [dict create]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {[get_property $pin clocks] ne ""} {
    dict set ::clock_cells [get_full_name [$pin instance]] 1
  }
}
puts "Vt repair: [dict size $::clock_cells] cells on the clock network, which keep their threshold voltage"

# Swap each listed driver to the SLVT cell of its footprint
# A cell of another threshold voltage has the same outline and pins, so no wire moves and the
# routed database needs only a new GDS.
set file [open $list_file]
set drivers [read $file]
close $file
set swapped 0
foreach entry [split [string trim $drivers] "\n"] {
  if {$entry eq ""} {
    continue
  }
  lassign $entry name pin
  # The timer's names drop the escapes that the database keeps on a hierarchical name's brackets.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "Vt repair: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[env_var_equals VT_CLOCK_FROZEN 1] && [dict exists $::clock_cells $name]} {
    puts "Vt repair: $name ($master) drives a clock net of the frozen tree, for $pin"
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> cell]} {
    puts "Vt repair: $name ($master) has no faster twin, for $pin"
    continue
  }
  set faster [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$faster eq "NULL"} {
    puts "Vt repair: no ${cell}_ASAP7_75t_SL for $name"
    continue
  }
  $inst swapMaster $faster
  incr swapped
  puts "Vt repair: $name from $master to [$faster getName], for $pin"
}
puts "Vt repair: $swapped drivers swapped"

# Time the result on the same wires
read_parasitics $spef
report_check_types -max_slew -violators
report_tns
report_wns
report_worst_slack -min

# Find a cell's twin of another threshold voltage
proc twin {inst flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> cell]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
}

# List the cell names on the data path of each path end that is within a margin
# The names are read before any cell changes, because a change leaves the timer's paths stale.
# A path's pins run back through its launching clock, or through the reference clock of an input's
# delay, to the clock's source. Swapping those clock buffers moved the top's whole tree: in mgt-route-7
# its registers came out 131 ps later on average, and setup fell from -42.9 ps to -100.5 ps.
proc failing_paths {delay margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set names {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $::clock_cells $name]} {
        continue
      }
      if {$name ne "" && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    lappend paths $names
  }
  return $paths
}

# Repair timing by threshold voltage where the level's settings ask for it
if {![env_var_exists_and_non_empty VT_SETUP_MARGIN]} {
  write_db $::env(RESULTS_DIR)/$::env(VT_TARGET)
  exit
}

# Speed up the cells of each path that misses setup
# Each goes to its SLVT twin, which keeps the outline and pins, so that no wire moves.
proc speed_up {margin} {
  set total 0
  for {set round 1} {$round <= 5} {incr round} {
    set ends [failing_paths max $margin]
    set changed 0
    foreach names $ends {
      foreach name $names {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {$inst eq "NULL" || [string match *_SL [[$inst getMaster] getName]] || [twin $inst SL] eq "NULL"} {
          continue
        }
        $inst swapMaster [twin $inst SL]
        incr changed
      }
    }
    puts "Vt repair: setup round $round, [llength $ends] endpoints within $margin ps, $changed cells to SLVT"
    incr total $changed
    if {$changed == 0} {
      break
    }
  }
  return $total
}

# Worst setup slack at any pin of a cell
proc cell_setup_slack {instance} {
  set worst 1e30
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slow down one cell of each path that misses hold, nearest its end
# The cell goes one threshold voltage up only where its own setup slack stays above the guard.
proc slow_down {margin guard} {
  set total 0
  for {set round 1} {$round <= 20} {incr round} {
    set ends [failing_paths min $margin]
    set changed 0
    foreach names $ends {
      foreach name [lreverse $names] {
        set instance [get_cells $name]
        set inst [sta::sta_to_db_inst $instance]
        if {$inst eq "NULL" || ![regexp {_(L|SL)$} [[$inst getMaster] getName] -> flavour]} {
          continue
        }
        # Keep the swap only where the cell's setup slack stays above the guard at every pin
        # A register slowed for its own input's hold gets a longer setup time there, and a weak
        # cell with a long wire slows by more than any guard: judged before the swap, on the output
        # alone, the hold rounds took mgt-route-7's config decoder from +5 ps to -38.1 ps.
        set master [$inst getMaster]
        $inst swapMaster [twin $inst [dict get {SL L L R} $flavour]]
        if {[cell_setup_slack $instance] < $guard} {
          $inst swapMaster $master
          continue
        }
        incr changed
        break
      }
    }
    puts "Vt repair: hold round $round, [llength $ends] endpoints within $margin ps, $changed cells slowed"
    incr total $changed
    if {$changed == 0} {
      break
    }
  }
  return $total
}

# Repair each mode with the scan enable held as sign-off holds it
# The flow's constraints leave the enable free, which times paths from the enable port that
# neither mode has.
set setup_margin $::env(VT_SETUP_MARGIN)
set guard [expr {$setup_margin + 15.0}]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set faster [speed_up $setup_margin]
set slower [slow_down $::env(VT_HOLD_MARGIN) $guard]
set_case_analysis 1 [get_ports $::env(SCAN_ENABLE)]
incr slower [slow_down $::env(VT_HOLD_MARGIN) $guard]

# Report each mode's worst slack
foreach scan {0 1} {
  set_case_analysis $scan [get_ports $::env(SCAN_ENABLE)]
  puts "Vt repair: scan enable at $scan"
  report_worst_slack -max
  report_worst_slack -min
}
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
puts "Vt repair: $faster cells sped up for setup, $slower slowed for hold"
write_db $::env(RESULTS_DIR)/$::env(VT_TARGET)
