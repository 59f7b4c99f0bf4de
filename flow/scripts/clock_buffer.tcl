# Clock buffer on a net

# Put a clock buffer ahead of some loads of a net, and return the net that it drives
# The net takes a name of its own, because a netlist can't give a wire and a cell one name.
proc add_buffer {net loads name location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $net
    } else {
      [$buffer findITerm [$mterm getName]] connect $output
    }
  }
  foreach load $loads {
    $load connect $output
  }
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Find the instance that drives a net, or "" for a net that a port drives
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
