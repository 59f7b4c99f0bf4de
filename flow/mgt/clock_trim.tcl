# Clock trim on the routed database
#
# The tree is built and the partitions are balanced against it on estimated wires, and the routed
# clock differs from both estimates where it matters most. In mgt-signoff-6 the clock gates' feed
# net of pipes 0 and 1 ran 280 um around the bank row where the placement estimate saw 155 um
# straight (130 ps routed against 62 estimated), so their mask registers came 46 and 73 ps after
# the mean; the global-route estimate put the top's registers 120 ps later than routing did, and
# the partitions, delayed to match it, came 81 ps late. These sessions read the routed wires at the
# slow corner. TRIM_STEP=extract writes their parasitics; TRIM_STEP=trim then
# - sizes up each clock buffer whose loads see more than CLOCK_TRIM_SLEW ps of slew, and gives the
#   far loads of a clock net whose farthest load sees more than CLOCK_TRIM_WIRE ps of wire a buffer
#   of their own;
# - in rounds, advances leaves (the registers on one clock net) later than the registers' mean by
#   more than CLOCK_TRIM_WINDOW ps, by taking out a delay buffer of the tree builder on their path;
#   sets a target at the mean, or at the latest leaf less CLOCK_TRIM_LATE ps where that is later,
#   and delays each leaf earlier than the target by more than the window, by clock buffers ahead
#   of its driver (or of its registers, where the driver has other loads); and delays or advances
#   each partition, whose registers see its clock pin's arrival plus the insertion delay of its
#   view, by a clock buffer ahead of its pin or by taking out one of its delay stages;
# - repairs hold, then legalizes and routes the edits. TRIM_STEP=balance does the rounds alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
if {[llength $::env(CORNERS)] != 1} {
  error "trim the clock at one corner, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set script_dir [file join [file dirname [info script]] .. scripts]
source [file join $script_dir constraints.tcl]
source [file join $script_dir eco_route.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The partitions' insertion delay, from the slow view, and the arrival at a pin
source [file join [file dirname [info script]] partition_arrivals.tcl]
set corner [lindex $::env(CORNERS) 0]
proc arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $::env(CLOCK_TRIM_CLOCK) $::corner]} {
    return ""
  }
  return [expr {[dict get $arrivals $::env(CLOCK_TRIM_CLOCK) $::corner] * 1e12}]
}

# Extract the routed wires in a session of its own
# Extraction reorders the database's wires, which then lose the router's patches, so this session
# writes only the parasitics, and the trim sessions read them without extracting.
set step $::env(TRIM_STEP)
# The trim is off unless CLOCK_TRIM is 1: on mgt-route-6 its balance, computed on the routed wires with
# the edited nets unextracted, left the routed registers further from their mean than before
# (mgt-trim-5: 448 registers beyond 45 ps of the mean, against 329; see the run record).
if {![env_var_equals CLOCK_TRIM 1]} {
  puts "Clock trim: off (CLOCK_TRIM is not 1), the routed database stays as it was"
  exit
}
set spef $::env(RESULTS_DIR)/5_4_clock_trim.spef
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$step ni {trim balance}} {
  error "TRIM_STEP is $step, not extract, trim or balance"
}
if {![file exists $spef]} {
  error "no parasitics of the routed database: $spef is missing"
}
read_spef $spef
read_constraints

# Note each cell's master and place, to find the nets that the trim touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find the driver of a net (net_driver)
source [file join $script_dir clock_buffer.tcl]
source [file join [file dirname [info script]] leaf_stages.tcl]

# The next larger buffer of the same threshold voltage, or "" at the top of the ladder
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc larger {master} {
  if {![regexp {^(BUFx[0-9]+f?)_(.*)$} $master -> size rest]} {
    return ""
  }
  set index [lsearch -exact $::ladder $size]
  if {$index < 0} {
    return ""
  }
  foreach next [lrange $::ladder [expr {$index + 1}] end] {
    set candidate [[ord::get_db] findMaster ${next}_$rest]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# The clock pins of the top's registers, each with its net
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The partitions' clock pins and the delay stages ahead of each, nearest first
proc partition_stages {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {_clock_(balance|delay)_|_clock_trim_} [$driver getName]]} {
      break
    }
    lappend stages $driver
    set net [[clock_input $driver] getNet]
  }
  return $stages
}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend partition_pins $iterm
    }
  }
}

# Take a buffer out: its loads join its input's net
proc bypass_buffer {inst} {
  set input_net [[clock_input $inst] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Group the registers by leaf net: returns the leaves' mean arrivals and the mean of all
proc measure_leaves {round} {
  set leaves [dict create]
  set total 0.0
  set count 0
  foreach iterm [register_clock_pins] {
    set value [arrival [get_pins [$iterm getName /]]]
    if {$value eq ""} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $value
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    error "no register sees $::env(CLOCK_TRIM_CLOCK)"
  }
  set mean [expr {$total / $count}]
  set earliest 1e9
  set latest -1e9
  dict for {name values} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set leaves $name $leaf_mean
    set earliest [expr {min($earliest, $leaf_mean)}]
    set latest [expr {max($latest, $leaf_mean)}]
  }
  puts [format "Clock trim: round %d, %d registers at a mean of %.1f ps, leaves from %.1f to %.1f ps" \
    $round $count $mean $earliest $latest]
  return [list $leaves $mean]
}

set slew_limit $::env(CLOCK_TRIM_SLEW)
set window $::env(CLOCK_TRIM_WINDOW)
set stage $::env(CLOCK_TRIM_STAGE)
set added 0
set resized 0
set removed 0
# Structure: size up slow clock drivers, and give the far loads of a long clock net a buffer
if {$step eq "trim"} {
  sta::worst_slack_cmd max
  set edits 0
  # Size up the drivers of slow clock nets
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [$iterm getName /]]
        set slew [get_property $pin slew_max_rise]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst <= $slew_limit} {
      continue
    }
    set master [larger [[$driver getMaster] getName]]
    if {$master eq ""} {
      puts [format "Clock trim: %s drives %.1f ps of slew and has no larger size" [$driver getName] $worst]
      continue
    }
    puts [format "Clock trim: %s from %s to %s, %.1f ps of slew on its loads" [$driver getName] \
      [[$driver getMaster] getName] [$master getName] $worst]
    replace_cell [$driver getName] [$master getName]
    incr resized
    incr edits
  }


  # A net whose farthest load sees more than CLOCK_TRIM_WIRE ps of wire gets a buffer beside the
  # loads that see more than half of that, fed from the same driver
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] < 3} {
      continue
    }
    set out ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [arrival [get_pins [$iterm getName /]]]
      }
    }
    if {$out eq ""} {
      continue
    }
    set wires [dict create]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set value [arrival [get_pins [$iterm getName /]]]
        if {$value ne ""} {
          dict set wires [$iterm getName /] [list $iterm [expr {$value - $out}]]
          set worst [expr {max($worst, $value - $out)}]
        }
      }
    }
    if {$worst <= $::env(CLOCK_TRIM_WIRE)} {
      continue
    }
    set loads {}
    set xs 0
    set ys 0
    dict for {name entry} $wires {
      lassign $entry iterm wire
      if {$wire > $worst / 2.0} {
        lappend loads $name
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
      }
    }
    if {[llength $loads] == [dict size $wires]} {
      puts [format "Clock trim: %s, %.1f ps of wire to every load, left" [$net getName] $worst]
      continue
    }
    incr added
    set buffer_name clock_reach_$added
    insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -net [$net getName] -load_pins $loads \
      -location [list [expr {$xs / double([llength $loads]) / $dbu}] [expr {$ys / double([llength $loads]) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    [[lindex [dict get $wires [lindex $loads 0]] 0] getNet] setSigType CLOCK
    puts [format "Clock trim: %s, %.1f ps of wire to its farthest load, a buffer for %d of its %d loads" \
      [$net getName] $worst [llength $loads] [dict size $wires]]
  }
  puts "Clock trim: $resized buffers sized up, $added added for far loads"
}

# Balance
# The nets that the structure step changed keep their extracted wires, so a split net's driver
# still sees the wire to the loads that its new buffer took, and the new buffer's own short net
# has none. The balance reads them so rather than route twice: a detailed route of the top took
# 25 minutes for 110 nets.
for {set round 0} {$round < 6} {incr round} {
  sta::worst_slack_cmd max
  set edits 0

  # Advance the late leaves by taking out one of the tree builder's delay buffers on their path
  # A delay buffer goes only where the leaves below it are late on average, since it advances
  # them all: taking out shared ones in the first trial (mgt-trim-1) sent a hundred leaves early, and
  # the stages that brought them back cost 515 buffers.
  lassign [measure_leaves $round] leaves mean
  set below [dict create]
  dict for {name leaf_mean} $leaves {
    foreach delay [delay_buffers [$block findNet $name]] {
      dict lappend below [$delay getName] $leaf_mean
    }
  }
  set bypass {}
  dict for {name leaf_mean} $leaves {
    if {$leaf_mean <= $mean + $window} {
      continue
    }
    set taken ""
    foreach delay [delay_buffers [$block findNet $name]] {
      set values [dict get $below [$delay getName]]
      if {[tcl::mathop::+ {*}$values] / [llength $values] > $mean + $window / 2.0} {
        set taken $delay
        break
      }
    }
    if {$taken eq ""} {
      continue
    }
    if {[lsearch -exact $bypass [$taken getName]] < 0} {
      lappend bypass [$taken getName]
    }
  }
  foreach delay_name $bypass {
    bypass_buffer [$block findInst $delay_name]
    puts "Clock trim: $delay_name taken out, [llength [dict get $below $delay_name]] leaves below it"
    incr removed
    incr edits
  }
  if {[llength $bypass] > 0} {
    sta::worst_slack_cmd max
    lassign [measure_leaves $round] leaves mean
  }

  # The target: the mean, or the latest leaf less the late allowance where that is later
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set target [expr {max($mean, $latest - $::env(CLOCK_TRIM_LATE))}]
  puts [format "Clock trim: target %.1f ps, mean %.1f ps, latest leaf %.1f ps" $target $mean $latest]
  dict for {name leaf_mean} $leaves {
    if {$leaf_mean > $target + $::env(CLOCK_TRIM_LATE)} {
      puts [format "Clock trim: %s at %.1f ps, %.1f ps after the target, left late" $name $leaf_mean [expr {$leaf_mean - $target}]]
    }
  }

  # Delay each early leaf ahead of its driver
  dict for {name leaf_mean} $leaves {
    if {$leaf_mean >= $target - $window} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set input [clock_input $driver]
    if {$input eq ""} {
      continue
    }
    # Only a driver of registers alone: a stage ahead of a trunk buffer would delay other leaves too
    set pure 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
        set pure 0
      }
    }
    if {!$pure} {
      # One stage ahead of the registers alone, at their centre
      set loads {}
      set xs 0
      set ys 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
          lappend loads [$iterm getName /]
          lassign [[$iterm getInst] getLocation] x y
          incr xs $x
          incr ys $y
        }
      }
      incr added
      set buffer_name clock_trim_$added
      insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -net $name -load_pins $loads \
        -location [list [expr {$xs / double([llength $loads]) / $dbu}] [expr {$ys / double([llength $loads]) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      [[[$block findInst [lindex [split [lindex $loads 0] /] 0]] findITerm CLK] getNet] setSigType CLOCK
      puts [format "Clock trim: %s at %.1f ps, a stage ahead of its %d registers, since %s drives more" \
        $name $leaf_mean [llength $loads] [$driver getName]]
      incr edits
      continue
    }
    set stages [expr {max(1, min(4, round(($target - $leaf_mean) / $stage)))}]
    incr added [add_stages $driver $stages clock_trim [expr {$added + 1}]]
    puts [format "Clock trim: %s at %.1f ps, %d stages ahead of %s" $name $leaf_mean $stages [$driver getName]]
    incr edits
  }

  # Balance each partition against the mean
  foreach iterm $partition_pins {
    set pin_name [$iterm getName /]
    set value [expr {[arrival [get_pins $pin_name]] + $::partition_insertion}]
    set stages [partition_stages $iterm]
    if {$value > $target + $window && [llength $stages] > 0} {
      # Take out the stage nearest the pin: its loads join its input's net
      set first [lindex $stages 0]
      puts [format "Clock trim: %s at %.1f ps, %s taken out" $pin_name $value [$first getName]]
      bypass_buffer $first
      incr removed
      incr edits
    } elseif {$value < $target - $window} {
      set pin [$iterm getBBox]
      incr added
      set buffer_name [[$iterm getInst] getName]_clock_trim_$added
      insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
        -location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[$pin yMin] / double($dbu) - 2.0}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      [$iterm getNet] setSigType CLOCK
      puts [format "Clock trim: %s at %.1f ps, a stage added" $pin_name $value]
      incr edits
    } else {
      puts [format "Clock trim: %s at %.1f ps" $pin_name $value]
    }
  }
  if {$edits == 0} {
    break
  }
}
puts "Clock trim: $added buffers added, $removed taken out, in $round rounds"

# Repair hold on the trimmed clock, ahead of the route, so that the repair after it has little left
# A register that the trim delays sees its hold window move by as much. The trimmed nets read no
# wire yet, which the repair after routing covers.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize, route again and fill
if {[eco_route $before 5_4_clock_trim "Clock trim"] == 0} {
  puts "Clock trim: nothing to trim, the routed database stays as it was"
  exit
}
write_db $::env(RESULTS_DIR)/5_route.odb
