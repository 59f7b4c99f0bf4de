# Port register balance on global routes

# The tree builder balances its leaves on its own wire estimate, against which the routed leaves of
# port registers spread over 225 ps (mgt-route-10: 552 to 776 ps at SS about a mean of 674 ps).
# The global-route estimate reads every routed leaf 78 ps late within 10 ps (standard deviation),
# so the leaves of port registers are balanced here, against the mean of the port registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. scripts clock_buffer.tcl]
source [file join [file dirname [info script]] leaf_stages.tcl]
source /opt/signoff/sdc.tcl

# Find the registers on port paths: through combinational cells from a data input, or to an output
# Scan, reset and clock ports reach every register, so they are left out.
proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}
proc trace_ports {} {
  set registers [dict create]
  set seen [dict create]
  set front {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $::env(LEAF_BALANCE_SKIP_PORTS) [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend front [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net direction
      set key "[$net getName] $direction"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] INPUT]
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
              lappend next [list [$input getNet] OUTPUT]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $registers]
}
set ::port_registers [trace_ports]
puts "Leaf balance: [llength $::port_registers] registers on port paths"

# Group the port registers by leaf net, with each leaf's mean arrival at the slow corner
proc measure_leaves {round} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set leaves [dict create]
  set total 0.0
  set count 0
  foreach name $::port_registers {
    set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName /]] vertices] 0] rise]
    if {![dict exists $arrivals $::env(LEAF_BALANCE_CLOCK) slow]} {
      continue
    }
    set value [expr {[dict get $arrivals $::env(LEAF_BALANCE_CLOCK) slow] * 1e12}]
    dict lappend leaves [[$iterm getNet] getName] $value
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    error "no port register sees $::env(LEAF_BALANCE_CLOCK)"
  }
  set mean [expr {$total / $count}]
  set earliest 1e9
  set latest -1e9
  set outside 0
  dict for {name values} $leaves {
    foreach value $values {
      if {abs($value - $mean) > $::env(LEAF_BALANCE_LIMIT)} {
        incr outside
      }
    }
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set leaves $name $leaf_mean
    set earliest [expr {min($earliest, $leaf_mean)}]
    set latest [expr {max($latest, $leaf_mean)}]
  }
  puts [format "Leaf balance: round %d, %d port registers on %d leaves at a mean of %.1f ps, leaves from %.1f to %.1f ps, %d registers beyond %.1f ps" \
    $round $count [dict size $leaves] $mean $earliest $latest $outside $::env(LEAF_BALANCE_LIMIT)]
  return [list $leaves $mean]
}

# Advance late leaves and delay early ones, in rounds
# A delay buffer is taken out only where every port leaf below it is late, since it advances them
# all, and a late leaf loses about as many as it is late by stages. An early leaf gets clock buffers
# ahead of its driver, beside it.
set window $::env(LEAF_BALANCE_WINDOW)
set stage $::env(LEAF_BALANCE_STAGE)
set added 0
set removed 0
for {set round 0} {$round < $::env(LEAF_BALANCE_ROUNDS)} {incr round} {
  lassign [measure_leaves $round] leaves mean
  set below [dict create]
  dict for {name leaf_mean} $leaves {
    foreach delay [delay_buffers [$block findNet $name]] {
      dict lappend below [$delay getName] $leaf_mean
    }
  }
  global_route -start_incremental
  set edits 0

  # Find a delay buffer above late leaves
  set bypass {}
  dict for {name leaf_mean} $leaves {
    if {$leaf_mean <= $mean + $window} {
      continue
    }
    set wanted [expr {round(($leaf_mean - $mean) / $stage)}]
    foreach delay [delay_buffers [$block findNet $name]] {
      if {$wanted <= 0} {
        break
      }
      if {[tcl::mathfunc::min {*}[dict get $below [$delay getName]]] > $mean + $window} {
        if {[lsearch -exact $bypass [$delay getName]] < 0} {
          lappend bypass [$delay getName]
        }
        incr wanted -1
      }
    }
  }

  # Delay each early leaf ahead of its driver, in a round that takes no delay buffer out
  # Taking buffers out moves the mean, which the next round reads.
  dict for {name leaf_mean} $leaves {
    if {$leaf_mean >= $mean - $window || [llength $bypass] > 0} {
      continue
    }
    set driver [net_driver [$block findNet $name]]
    if {$driver eq ""} {
      continue
    }
    if {[clock_input $driver] eq ""} {
      continue
    }
    set stages [expr {max(1, min(4, round(($mean - $leaf_mean) / $stage)))}]
    incr added [add_stages $driver $stages leaf_balance [expr {$added + 1}]]
    puts [format "Leaf balance: %s at %.1f ps, %d stages ahead of %s" $name $leaf_mean $stages [$driver getName]]
    incr edits
  }
  # Take the delay buffers out through the resizer, which keeps its parasitics in step
  foreach delay_name $bypass {
    remove_buffers [get_cells $delay_name]
    if {[$block findInst $delay_name] ne "NULL"} {
      error "the resizer kept $delay_name"
    }
    puts "Leaf balance: $delay_name taken out, [llength [dict get $below $delay_name]] port leaves below it"
    incr removed
    incr edits
  }

  detailed_placement
  global_route -end_incremental
  if {$edits == 0} {
    break
  }
}
lassign [measure_leaves $round] leaves mean
puts "Leaf balance: $added buffers added, $removed taken out, in $round rounds"
