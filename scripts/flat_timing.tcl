# Flat timing across the hierarchy

set project [file dirname [file dirname [file normalize [info script]]]]
sta::set_thread_count 4
set started [clock seconds]

proc progress {text} {
  puts "flat_timing: $text ([expr {[clock seconds] - $::started}] s)"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "flat_timing: $name names a missing file, $path"
  }
  return $path
}

proc figure {name value} {
  if {![string is double -strict $value]} {
    error "flat_timing: $name has no numeric value ($value)"
  }
  puts [format "FIGURE %s %.1f" $name $value]
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "flat_timing: FLAT_CORNER is $corner, not slow or fast"
}
set tag [dict get $corner_tags $corner]
set sdc $project/constraints/mgt.$mode.sdc
if {![file readable $sdc]} {
  error "flat_timing: no constraints for mode $mode ($sdc)"
}
puts "flat_timing: mode $mode, corner $corner"
set partition_netlist [existing FLAT_PARTITION_NETLIST]
set top_netlist [existing FLAT_TOP_NETLIST]
set top_spef [existing FLAT_TOP_SPEF]
set partition_spef [existing FLAT_PARTITION_SPEF]

# Read the corner's Liberty
# Three Vt sets, file names as the platform lists them, and the SRAMs' single typical view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} {
    error "flat_timing: missing Liberty $library"
  }
  read_liberty $library
}
progress "read [llength $libraries] Liberty files"

# Link the top with the partition's netlist
read_verilog $partition_netlist
read_verilog $top_netlist
link_design mgt
set partitions [get_cells * -filter "ref_name == resolver_partition"]
if {[llength $partitions] == 0} {
  error "flat_timing: the top has no resolver_partition instance"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "flat_timing: [get_full_name $partition] is not linked to the partition's netlist"
  }
}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] eq "NULL"} {
    error "flat_timing: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
  incr leaves
}
progress "linked mgt with [llength $partitions] partitions, $leaves cells"

# Read the parasitics of the top and of each partition copy
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_spef
}
progress "read parasitics"

if {[info exists ::env(FLAT_CASE)]} {
  puts "flat_timing: applying [file tail $::env(FLAT_CASE)]"
  source $::env(FLAT_CASE)
}

# Check that every loaded net is annotated
# Drivers of nets without loads (unused inputs, spare tie cells, clock tree dummy loads) have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: unreadable parasitic annotation report"
}
set missing {}
set partial_drivers {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "  *" $line]} {
    continue
  }
  if {$section eq "partially"} {
    lappend partial_drivers $name
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat_timing: unannotated driver $name is neither a pin nor a port"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
progress "$unannotated unannotated drivers, [llength $missing] of them loaded, $partial partially annotated"
if {[llength $missing] > 0 || $partial > 0} {
  foreach name [lrange $missing 0 9] {
    puts "  no parasitics at $name"
  }
  foreach name [lrange $partial_drivers 0 9] {
    puts "  partial parasitics at $name"
  }
  error "flat_timing: [llength $missing] loaded nets and $partial partial nets lack parasitics"
}

# Open the clock gates that scan_en holds
# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, as in shift mode, and
# the registers behind it would go untimed. SE held at 0 on the gates alone lets the clock through,
# as SE at 1 does in silicon, and scan_en stays at 1 on the scan flops.
suppress_msg 1521
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# Read the mode's constraints as sign-off does
# SIGNOFF_MODE makes the SDC hold scan_en by case analysis, and clock_tree_built makes its port
# budgets count from the propagated mean arrival. That mean takes in every register of the flat
# design, the partitions' and the SRAMs' too, so the reference pin can differ from sign-off's.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $tag
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
progress "read $sdc"
foreach reference [array names ::clock_arrival::chosen] {
  lassign [split $reference ,] clock pin
  puts "flat_timing: port budgets of $clock count from $pin"
}

# Derate the partition's SRAMs
# The top's constraints derate only its own SRAM. The partition's has a typical view only too, so it
# takes the same 10% that the partition's constraints give it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Time every path
progress "timing"
report_checks -path_delay max -group_path_count 1 -format full -digits 1
report_checks -path_delay min -group_path_count 1 -format full -digits 1
figure flat_setup_wns_ps [worst_slack -max]
figure flat_setup_tns_ps [total_negative_slack -max]
figure flat_hold_wns_ps [worst_slack -min]
figure flat_hold_tns_ps [total_negative_slack -min]

# Find each register's clock pin and its arrival
# The arrival is midway between the early and the late one, as the port budgets take it. A register
# that no rising clock edge reaches is listed instead.
set clock_pins [dict create]
set arrivals [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $inst ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "flat_timing: unreadable clock arrival at [get_full_name $pin] ($early, $late)"
    }
    if {abs($early) > 1e20 || abs($late) > 1e20} {
      continue
    }
    dict set clock_pins [get_full_name $inst] [get_full_name $pin]
    dict set arrivals [get_full_name $pin] [list [get_name $clock] [expr {($early + $late) / 2}]]
  }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $arrivals [get_full_name $pin]] && ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend unclocked [get_full_name $pin]
  }
}
progress "[dict size $arrivals] registers clocked, [llength $unclocked] without a clock"
puts "FIGURE flat_unclocked_registers [llength $unclocked]"
foreach pin [lrange $unclocked 0 4] {
  puts "  no clock at $pin"
}

# Name the level of an instance or pin
proc level_of {name} {
  foreach partition $::partitions {
    if {[string first "[get_full_name $partition]/" $name] == 0} {
      return [get_full_name $partition]
    }
  }
  return top
}

# Report the least, mean and greatest arrival
proc spread {name pins} {
  set times [lmap pin $pins {lindex [dict get $::arrivals $pin] 1}]
  set total [tcl::mathop::+ {*}$times]
  figure ${name}_min_ps [tcl::mathfunc::min {*}$times]
  figure ${name}_mean_ps [expr {$total / [llength $times]}]
  figure ${name}_max_ps [tcl::mathfunc::max {*}$times]
}

# Report the clock insertion delay of each level
set groups [dict create]
dict for {pin value} $arrivals {
  lassign $value clock time
  set level [level_of $pin]
  set group [expr {$clock eq "core_clk" ? $level : "${level}_$clock"}]
  dict lappend groups $group $pin
}
dict for {group pins} $groups {
  puts "flat_timing: $group has [llength $pins] registers"
  spread flat_insertion_$group $pins
}

# Time the paths that cross a partition's boundary
# Their start and end registers are the port registers of each interface. A path starts at the
# first register clock pin on its way from the clock source.
set boundary [get_pins -of_objects $partitions]
set port_registers [dict create]
foreach {delay name} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "flat_timing: no $name path crosses a partition's boundary"
  }
  set total 0.0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    set start ""
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[dict exists $arrivals [get_full_name $pin]]} {
        set start [get_full_name $pin]
        break
      }
    }
    set end_cell [get_full_name [get_cells -of_objects [$path_end pin]]]
    set end [expr {[dict exists $clock_pins $end_cell] ? [dict get $clock_pins $end_cell] : ""}]
    foreach level [list [level_of $start] [level_of $end]] {
      foreach pin [list $start $end] {
        if {$level ne "top" && $pin ne ""} {
          dict set port_registers $level $pin 1
        }
      }
    }
  }
  progress "[llength $ends] $name endpoints behind a partition's boundary"
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 1
  sta::report_path_ends [lrange $ends 0 1]
  figure flat_crossing_${name}_wns_ps [expr {[[lindex $ends 0] slack] * 1e12}]
  figure flat_crossing_${name}_tns_ps $total
}

# Report the spread of arrivals at each interface's port registers
foreach partition $partitions {
  set name [get_full_name $partition]
  if {![dict exists $port_registers $name]} {
    error "flat_timing: no port register found at $name"
  }
  set inside {}
  set outside {}
  foreach pin [dict keys [dict get $port_registers $name]] {
    if {[level_of $pin] eq $name} {
      lappend inside $pin
    } else {
      lappend outside $pin
    }
  }
  puts "flat_timing: $name has [llength $inside] port registers inside and [llength $outside] in the top"
  if {[llength $inside] == 0 || [llength $outside] == 0} {
    error "flat_timing: $name lacks port registers on one side"
  }
  spread flat_port_registers_${name}_inside $inside
  spread flat_port_registers_${name}_outside $outside
  set times [lmap pin [concat $inside $outside] {lindex [dict get $arrivals $pin] 1}]
  figure flat_port_skew_${name}_ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
progress "done"
