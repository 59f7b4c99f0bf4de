# Partition clock balance on global routes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] partition_arrivals.tcl]

# Find the partitions' clock pins
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
    if {$iterm ne "NULL"} {
      lappend partition_pins $iterm
    }
  }
}
if {[llength $partition_pins] == 0} {
  error "no partition clock pin $::env(PARTITION_CLOCK_PIN)"
}

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

# Find the last delay stage ahead of the top's tree
set chain_end ""
for {set stage 0} {[$block findInst partition_delay_$stage] ne "NULL"} {incr stage} {
  set chain_end [$block findInst partition_delay_$stage]
}
# The tree's stage may have needed none (mgt-cts-15: the top's registers 10 ps before the partitions'),
# and then the roots of the top's tree hang on the clock port's net beside the partitions' feed buffers.
set port [$block findBTerm $::env(PARTITION_CLOCK_PIN)]
if {$port eq "NULL"} {
  error "no clock port $::env(PARTITION_CLOCK_PIN)"
}
set port_net [$port getNet]
# The cells between the port and the partitions' pins: feed buffers, delay stages and wire buffers
set feeds [dict create]
foreach iterm $partition_pins {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne $port_net} {incr depth} {
    set feed [driver_of $net]
    dict set feeds [$feed getName] 1
    set net ""
    foreach input [$feed getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
    if {$net eq ""} {
      error "the clock path of [[$iterm getInst] getName] ends at [$feed getName] before the port"
    }
  }
}
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![dict exists $feeds [[$iterm getInst] getName]]} {
    lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# Delay whichever side is early until the two see the edge within half a stage
# The tree was balanced on placement parasitics, which missed the detours of the top's clock nets
# around the banks. On global routes the top's registers came out 60 ps later than on placement,
# while the partitions' short clock nets barely changed.
set stage_delay 25.0
for {set round 0} {$round < 8} {incr round} {
  lassign [arrivals $partition_pins] partitions top
  puts [format "Partition balance: partitions' registers at %.1f ps, the top's registers at %.1f ps" $partitions $top]
  if {$round > 0} {
    set stage_delay [expr {max(5.0, abs(($top - $partitions) - $last_gap))}]
  }
  if {abs($top - $partitions) < $stage_delay / 2} {
    break
  }
  set last_gap [expr {$top - $partitions}]
  global_route -start_incremental
  if {$top > $partitions} {
    foreach iterm $partition_pins {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - 1.0 * ($round + 1)}]
      set y [expr {[$pin yMin] / double($dbu) - 2.0}]
      set name [[$iterm getInst] getName]_clock_balance_$round
      insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -net [[$iterm getNet] getName] \
        -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set buffer [driver_of [$iterm getNet]]
      lassign [$buffer getLocation] placed_x placed_y
      puts [format "Partition balance: %s at (%.1f, %.1f) um" [$buffer getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]]
    }
  } elseif {$chain_end eq ""} {
    if {[llength $roots] == 0} {
      error "no root of the top's tree on [$port_net getName]"
    }
    set first [$block findInst [lindex [split [lindex $roots 0] /] 0]]
    set location [$first getLocation]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -net [$port_net getName] -load_pins $roots -location $location \
      -buffer_name partition_balance_$round -net_name partition_balance_${round}_net
    set chain_end [$block findInst partition_balance_$round]
    puts "Partition balance: [$chain_end getName] ahead of the top's tree, on the clock port's net"
  } else {
    set output [[$chain_end findITerm Y] getNet]
    set load ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set location [$chain_end getLocation]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -net [$output getName] -location $location \
      -buffer_name partition_balance_$round -net_name partition_balance_${round}_net
    set chain_end [driver_of [$load getNet]]
    puts "Partition balance: [$chain_end getName] ahead of the top's tree"
  }
  detailed_placement
  global_route -end_incremental
}
if {abs($top - $partitions) >= $stage_delay / 2} {
  error [format "partitions and top still %.1f ps apart after %d rounds" [expr {$top - $partitions}] $round]
}
puts "Partition balance: balanced after $round rounds"
