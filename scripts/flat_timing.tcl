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
# The ECO revision's functional constraints replace the base's where FLAT_FUNC_SDC names them
if {$mode eq "func" && [info exists ::env(FLAT_FUNC_SDC)] && $::env(FLAT_FUNC_SDC) ne ""} {
  set sdc [file normalize $::env(FLAT_FUNC_SDC)]
}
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

# Name the level of an instance or pin
proc level_of {name} {
  foreach partition $::partitions {
    if {[string first "[get_full_name $partition]/" $name] == 0} {
      return [get_full_name $partition]
    }
  }
  return top
}

# Find the clock arrival of each register of one level
# Each register counts at the midpoint of its early and late arrival, as the port budgets' helper
# counts it. SRAMs are left out, as the helper leaves out every macro, and a falling-edge register
# stops the run, since only rising edges are measured here.
proc register_midpoints {clock level} {
  set found [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[level_of $name] ne $level || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      continue
    }
    dict set found $name [list $pin [expr {($early + $late) / 2}]]
  }
  foreach cell [all_registers -fall_clock $clock -edge_triggered] {
    if {[level_of [get_full_name $cell]] eq $level} {
      error "flat_timing: [get_full_name $cell] in $level takes the falling edge of $clock"
    }
  }
  if {[dict size $found] == 0} {
    error "flat_timing: $clock reaches no register in $level"
  }
  return $found
}

# Pick the register nearest the mean arrival, the first by name among equals
proc nearest_to_mean {midpoints} {
  set total 0.0
  dict for {name value} $midpoints {
    set total [expr {$total + [lindex $value 1]}]
  }
  set mean [expr {$total / [dict size $midpoints]}]
  set ranked {}
  dict for {name value} $midpoints {
    lappend ranked [list $name [expr {abs([lindex $value 1] - $mean)}]]
  }
  set nearest [lindex [lsort -real -index 1 [lsort -index 0 $ranked]] 0 0]
  return [list $nearest $mean]
}

# Count the top's port budgets from the top's own registers
# Sign-off times the top with each partition as a view, so the helper that the constraints source
# finds the mean clock arrival, and the register nearest it, among the top's registers alone. On the
# flat netlist it would count the partitions' registers too. The run therefore answers
# at_mean_arrival itself, with the same rule on the top's registers, so that flat and hierarchical
# port paths start from the same register.
set helper /opt/signoff/sdc.tcl
proc top_reference {clock} {
  set_propagated_clock [all_clocks]
  set midpoints [register_midpoints $clock top]
  lassign [nearest_to_mean $midpoints] name mean
  lassign [dict get $midpoints $name] pin time
  set ::top_references($clock) [list $name $time $mean [dict size $midpoints]]
  return [list -clock $clock -reference_pin $pin]
}
proc take_over_reference {command code result operation} {
  if {[file normalize [lindex $command end]] eq $::helper} {
    proc ::at_mean_arrival {clock} {top_reference $clock}
  }
}

# Read the mode's constraints as sign-off does
# SIGNOFF_MODE makes the SDC hold scan_en by case analysis, and clock_tree_built makes its port
# budgets count from the propagated clock arrival.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $tag
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
trace add execution source leave take_over_reference
read_sdc $sdc
trace remove execution source leave take_over_reference
set_propagated_clock [all_clocks]
progress "read $sdc"
if {![array exists top_references]} {
  error "flat_timing: $sdc counts no port budget from the mean clock arrival"
}
foreach clock [lsort [array names top_references]] {
  lassign $top_references($clock) name time mean count
  puts [format "flat_timing: port budgets of %s count from %s at %.1f ps (mean of %d top registers %.1f ps)" \
    $clock $name $time $count $mean]
  figure flat_reference_${clock}_ps $time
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

# Read the partition's port budgets
# The partition's constraints run in an interpreter of their own, whose commands only record what
# they are given. A command that is not known there, a pattern that matches no port and a port left
# without a budget each stop the run, so that no port can go without one.
namespace eval budget {
  variable mean "mean clock arrival"
}

proc budget::fail {text} {
  return -code error "flat_timing: partition constraints: $text"
}

proc budget::option {words name} {
  set at [lsearch -exact $words $name]
  if {$at < 0} {
    return ""
  }
  return [lindex $words [expr {$at + 1}]]
}

proc budget::get_ports {patterns} {
  variable ports
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched 0
    foreach port [dict keys $ports] {
      if {[string match $glob $port] || [string match $glob [regsub {\[\d+\]$} $port ""]]} {
        lappend found $port
        set matched 1
      }
    }
    if {!$matched} {
      fail "get_ports $pattern matches no port"
    }
  }
  return [lsort -unique $found]
}

proc budget::all_inputs {} {
  variable ports
  return [dict keys [dict filter $ports value input]]
}

proc budget::all_outputs {} {
  variable ports
  return [dict keys [dict filter $ports value output]]
}

proc budget::get_clocks {names} {
  variable clocks
  foreach name $names {
    if {![dict exists $clocks $name]} {
      fail "get_clocks $name names no clock"
    }
  }
  return $names
}

proc budget::set_units {args} {
  variable unit
  set unit [option $args -time]
}

proc budget::create_clock {args} {
  variable clocks
  set name [option $args -name]
  set period [option $args -period]
  if {$name eq "" || ![string is double -strict $period]} {
    fail "create_clock $args: give -name and -period"
  }
  dict set clocks $name [list $period [lindex $args end]]
}

proc budget::set_clock_uncertainty {args} {
  variable setup_uncertainty
  if {"-setup" in $args} {
    foreach clock [lindex $args end] {
      dict set setup_uncertainty $clock [lindex $args end-1]
    }
  }
}

proc budget::source {file} {
  if {[file normalize $file] ne $::helper} {
    fail "source $file: only the sign-off helper may be sourced"
  }
}

proc budget::at_mean_arrival {clock} {
  variable mean
  get_clocks $clock
  return [list -clock $clock -reference_pin $mean]
}

proc budget::ignored {args} {
}

proc budget::set_port_delay {direction words} {
  variable ports
  variable delays
  variable mean
  if {[option $words -reference_pin] ne $mean} {
    fail "set_${direction}_delay $words: a budget must count from at_mean_arrival"
  }
  set sides [lmap side {max min} {expr {"-$side" in $words ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set value [lindex $words end-1]
  if {![string is double -strict $value]} {
    fail "set_${direction}_delay $words: no delay value"
  }
  foreach port [lindex $words end] {
    if {![dict exists $ports $port] || [dict get $ports $port] ne $direction} {
      fail "set_${direction}_delay on $port, which is not an $direction port"
    }
    foreach side $sides {
      dict set delays $port $side [list [option $words -clock] $value]
    }
  }
}

proc budget::set_input_delay {args} {
  set_port_delay input $args
}

proc budget::set_output_delay {args} {
  set_port_delay output $args
}

# Evaluate the constraint files and return the clock, its period and setup uncertainty, and each port's -max
proc partition_budgets {ports files} {
  set budget::ports $ports
  set budget::delays [dict create]
  set budget::clocks [dict create]
  set budget::setup_uncertainty [dict create]
  set budget::unit ""
  set reader [interp create]
  $reader eval {proc unknown {args} {error "flat_timing: partition constraints: [lindex $args 0] is not known to the budget reader"}}
  foreach command {get_ports all_inputs all_outputs get_clocks set_units create_clock set_clock_uncertainty
      source at_mean_arrival set_input_delay set_output_delay} {
    interp alias $reader $command {} budget::$command
  }
  foreach command {get_lib_cells set_timing_derate set_case_analysis set_driving_cell set_load set_max_delay} {
    interp alias $reader $command {} budget::ignored
  }
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {$reader eval $text} message]} {
      interp delete $reader
      error "$message (in $file)"
    }
  }
  interp delete $reader

  # Check the unit, the clock and every port
  if {$budget::unit ne "ps"} {
    error "flat_timing: partition constraints: the time unit is '$budget::unit', not ps"
  }
  if {[dict size $budget::clocks] != 1} {
    error "flat_timing: partition constraints: [dict size $budget::clocks] clocks, where the budget reader takes one"
  }
  set clock [lindex [dict keys $budget::clocks] 0]
  lassign [dict get $budget::clocks $clock] period clock_ports
  if {![dict exists $budget::setup_uncertainty $clock]} {
    error "flat_timing: partition constraints: $clock has no setup uncertainty"
  }
  set budgets [dict create]
  set missing {}
  dict for {port direction} $ports {
    if {$port in $clock_ports} {
      continue
    }
    if {![dict exists $budget::delays $port max]} {
      lappend missing $port
      continue
    }
    lassign [dict get $budget::delays $port max] delay_clock value
    if {$delay_clock ne $clock} {
      error "flat_timing: partition constraints: $port counts from $delay_clock, not $clock"
    }
    dict set budgets $port $value
  }
  if {[llength $missing] > 0} {
    error "flat_timing: partition constraints: [llength $missing] ports have no budget, [lrange $missing 0 9]"
  }
  return [list $clock $period [dict get $budget::setup_uncertainty $clock] $budgets]
}

# Name the interface of a partition port
proc interface_of {port direction} {
  switch -glob -- $port {
    req_* {return request}
    level_* {return level}
    link_live* {return live}
    row_* {return [expr {$direction eq "input" ? "row in" : "row out"}]}
    mask_* {return mask}
    core_rst_n {return reset}
    scan_* {return scan}
  }
  error "flat_timing: partition port $port belongs to no interface"
}

# Find the cell pins on a partition port's net, inside or outside the partition
# The net inside bears the port's name. Hierarchical pins carry no timing in OpenSTA, so each port
# is measured at the cell pins inside, which counts the partition's own wire against the top.
proc port_cell_pins {partition port side} {
  set net [get_nets -quiet $partition/$port]
  if {$net eq ""} {
    error "flat_timing: no net $partition/$port inside the partition"
  }
  if {$side eq "outside"} {
    set net [get_nets -of_objects [get_pins $partition/$port]]
  }
  return [lmap pin [get_pins -quiet -of_objects $net] {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}]
}

# Take the greatest or least finite value of a property over both edges
proc worst_of {pins property extreme} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$extreme {*}$values]
}

# Find an output's required time at its driver from the top's loads alone
# The driver's own slack could come from a path inside the partition, so each edge takes the driver's
# arrival plus the least slack at the top's loads.
proc output_required {drivers loads} {
  set times {}
  foreach edge {rise fall} {
    foreach driver $drivers {
      set arrival [get_property $driver arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        continue
      }
      foreach load $loads {
        set slack [get_property $load slack_max_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          lappend times [expr {$arrival + $slack}]
        }
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Tell whether case analysis holds every pin at a constant
proc held_constant {pins} {
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      return 0
    }
  }
  return 1
}

# Hold each partition's ports to its budgets
# An input's latest arrival counts against the late clock arrival at the partition's reference
# register plus its input delay. An output's required time counts against one period after the early
# arrival there, less the setup uncertainty and its output delay. OpenSTA counts a delay with a
# reference pin in the same way. Only the slow corner is judged, since the budgets are setup budgets.
if {$corner eq "slow"} {
  set ports [dict create]
  foreach pin [get_pins -of_objects [lindex $partitions 0]] {
    dict set ports [get_name $pin] [get_property $pin direction]
  }
  set budget_files [list $project/constraints/resolver_partition.$mode.sdc]
  if {[info exists ::env(FLAT_BUDGET_CASE)]} {
    lappend budget_files [existing FLAT_BUDGET_CASE]
    puts "flat_timing: adding [file tail $::env(FLAT_BUDGET_CASE)] to the partition's constraints"
  }
  lassign [partition_budgets $ports $budget_files] budget_clock budget_period budget_uncertainty budgets
  set period [get_property [get_clocks $budget_clock] period]
  if {abs($period - $budget_period) > 0.01} {
    error "flat_timing: $budget_clock has a period of $budget_period ps in the partition's constraints and $period ps here"
  }
  set slew_limit [setting FLAT_SLEW_LIMIT]
  progress "[dict size $budgets] partition ports have a budget, inputs a slew limit of $slew_limit ps"

  # Measure every port of every instance
  set rows {}
  foreach partition $partitions {
    set name [get_full_name $partition]
    set midpoints [register_midpoints $budget_clock $name]
    lassign [nearest_to_mean $midpoints] reference mean
    set reference_pin [lindex [dict get $midpoints $reference] 0]
    set early [get_property $reference_pin arrival_min_rise]
    set late [get_property $reference_pin arrival_max_rise]
    puts [format "flat_timing: %s budgets count from %s, early %.1f ps, late %.1f ps (mean of %d registers %.1f ps)" \
      $name $reference $early $late [dict size $midpoints] $mean]
    dict for {port budget} $budgets {
      set direction [dict get $ports $port]
      set inside [port_cell_pins $name $port inside]
      set slew ""
      if {$direction eq "input"} {
        set check arrival
        set limit [expr {$late + $budget}]
        set value [worst_of $inside arrival_max max]
        set slew [worst_of $inside slew_max max]
      } else {
        set check required
        set limit [expr {$period + $early - $budget_uncertainty - $budget}]
        set drivers [lmap pin $inside {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
        set loads [lmap pin [port_cell_pins $name $port outside] {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
        set value [output_required $drivers $loads]
        if {[llength $loads] == 0} {
          set check unloaded
        }
      }
      set margin ""
      if {$value ne ""} {
        set margin [expr {$direction eq "input" ? $limit - $value : $value - $limit}]
      } elseif {[llength $inside] == 0 || $check eq "unloaded"} {
        set check unloaded
      } elseif {[held_constant $inside]} {
        set check constant
      } else {
        set check untimed
      }
      lappend rows [list $name [interface_of $port $direction] $port $check $value $limit $margin $slew]
    }
  }
  progress "measured [llength $rows] partition pins"

  # Write the table of every pin
  set order [dict create request 0 level 1 live 2 {row in} 3 {row out} 4 mask 5 reset 6 scan 7]
  set rows [lsort -dictionary -index 2 $rows]
  set rows [lsort -command {apply {{a b} {
    expr {[dict get $::order [lindex $a 1]] - [dict get $::order [lindex $b 1]]}
  }}} $rows]
  set rows [lsort -index 0 $rows]
  set table_file [setting FLAT_BUDGET_TABLE]
  set table [open $table_file w]
  set row_format "%-13s %-9s %-18s %-10s %9s %9s %9s %9s %9s"
  puts $table [format $row_format instance interface pin check figure budget margin slew "slew margin"]
  foreach row $rows {
    lassign $row name interface port check value limit margin slew
    set slew_margin [expr {$slew eq "" ? "" : $slew_limit - $slew}]
    set cells [lmap number [list $value $limit $margin $slew $slew_margin] {expr {$number eq "" ? "-" : [format %.1f $number]}}]
    puts $table [format $row_format $name $interface $port $check {*}$cells]
  }
  close $table

  # Print the worst pin of each interface
  set summary_format "budget  %-13s %-9s %5s  %-9s %-18s %8s %8s %8s %6s"
  puts [format $summary_format instance interface pins check "worst pin" figure budget margin misses]
  set budget_misses {}
  set slew_misses {}
  foreach partition $partitions {
    set name [get_full_name $partition]
    foreach interface [dict keys $order] {
      set group [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $name] $interface]
      if {[llength $group] == 0} {
        continue
      }
      set timed [lsearch -all -inline -not -exact -index 6 $group ""]
      set missed [lmap row $timed {expr {[lindex $row 6] < 0 ? $row : [continue]}}]
      lappend budget_misses {*}$missed {*}[lsearch -all -inline -exact -index 3 $group untimed]
      if {[llength $timed] > 0} {
        lassign [lindex [lsort -real -index 6 $timed] 0] - - port check value limit margin
        puts [format $summary_format $name $interface [llength $group] $check $port \
          [format %.1f $value] [format %.1f $limit] [format %.1f $margin] [llength $missed]]
      }
      set slewed [lsearch -all -inline -not -exact -index 7 $group ""]
      if {[llength $slewed] > 0} {
        set over [lmap row $slewed {expr {[lindex $row 7] > $slew_limit ? $row : [continue]}}]
        lappend slew_misses {*}$over
        set port [lindex [lsort -real -decreasing -index 7 $slewed] 0 2]
        set slew [lindex [lsort -real -decreasing -index 7 $slewed] 0 7]
        puts [format $summary_format $name $interface [llength $group] slew $port \
          [format %.1f $slew] [format %.1f $slew_limit] [format %.1f [expr {$slew_limit - $slew}]] [llength $over]]
      }
    }
  }

  # List every pin that misses
  foreach row $budget_misses {
    lassign $row name interface port check value limit margin
    if {$check eq "untimed"} {
      puts "miss    $name/$port  untimed, no arrival reaches it"
    } else {
      puts [format "miss    %s/%s  %s %.1f ps, budget %.1f ps, margin %.1f ps" $name $port $check $value $limit $margin]
    }
  }
  foreach row $slew_misses {
    lassign $row name interface port check value limit margin slew
    puts [format "miss    %s/%s  slew %.1f ps, limit %.1f ps, margin %.1f ps" $name $port $slew $slew_limit [expr {$slew_limit - $slew}]]
  }
  progress "[llength $budget_misses] pins miss their budget and [llength $slew_misses] their slew limit, table in $table_file"

  # Report the worst margin and slew of each instance and of all
  foreach partition $partitions {
    set name [get_full_name $partition]
    set own [lsearch -all -inline -exact -index 0 $rows $name]
    figure flat_budget_margin_${name}_ps [tcl::mathfunc::min {*}[lmap row $own {expr {[lindex $row 6] eq "" ? [continue] : [lindex $row 6]}}]]
    figure flat_input_slew_${name}_ps [tcl::mathfunc::max {*}[lmap row $own {expr {[lindex $row 7] eq "" ? [continue] : [lindex $row 7]}}]]
  }
  figure flat_budget_margin_ps [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 6] eq "" ? [continue] : [lindex $row 6]}}]]
  figure flat_input_slew_ps [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex $row 7] eq "" ? [continue] : [lindex $row 7]}}]]
  puts "FIGURE flat_budget_misses [llength $budget_misses]"
  puts "FIGURE flat_slew_misses [llength $slew_misses]"
}
progress "done"
