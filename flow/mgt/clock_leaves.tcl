# Clock leaves beside the banks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the bank row's band and the banks' west and east edges
set ::bank_edges {}
set ::band_bottom ""
set ::band_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  lappend ::bank_edges [list [$box xMin] [$box xMax]]
  set ::band_bottom [expr {$::band_bottom eq "" ? [$box yMin] : min($::band_bottom, [$box yMin])}]
  set ::band_top [expr {$::band_top eq "" ? [$box yMax] : max($::band_top, [$box yMax])}]
}
set ::bank_edges [lsort -integer -index 0 $::bank_edges]

# Number the gaps between banks, west to east, for a point in the band
# A point outside the band has no gap. Nets between points in different gaps cannot cross the
# banks below M5, and a clock leaf is routed like a signal, so it detours around the row.
proc gap_of {x y} {
  if {$y < $::band_bottom || $y > $::band_top} {
    return ""
  }
  set gap 0
  foreach edge $::bank_edges {
    if {$x < [lindex $edge 0]} {
      break
    }
    incr gap
  }
  return $gap
}

# Find the centre of some points, in database units
proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Move each leaf buffer into the gap that holds most of its registers, and give each other gap
# with any of them a buffer of its own beside the leaf buffer's input
# The tree builder places a leaf buffer at its registers' centre, which can fall beside a bank
# from most of them, and the config decoder's leaves reach registers in several gaps. A single
# register needs its own buffer too: row_data[9], 103 um and two banks from its leaf buffer, had
# 245 ps of clock slew at TT in mgt-signoff-5.
set moved 0
set split 0
set stranded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $registers] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set driver_gap [gap_of $driver_x $driver_y]
  if {$driver_gap eq ""} {
    continue
  }

  # Count the registers in each gap
  set counts [dict create]
  set points [dict create]
  set members [dict create]
  foreach register $registers {
    lassign [$register getLocation] x y
    set gap [gap_of $x $y]
    if {$gap ne ""} {
      dict incr counts $gap
      dict lappend points $gap [list $x $y]
      dict lappend members $gap $register
    }
  }
  if {[dict size $counts] == 0} {
    continue
  }
  set best [expr {[dict exists $counts $driver_gap] ? $driver_gap : ""}]
  dict for {gap count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $gap
    }
  }

  # Place the buffer at the centre of that gap's registers
  if {$best != $driver_gap} {
    lassign [centre [dict get $points $best]] x y
    $driver setLocation $x $y
    puts [format "Clock leaves: %s moved from gap %d to gap %d, by %.1f um, with %d of %d registers there" \
      [$driver getName] $driver_gap $best [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] \
      [dict get $counts $best] [llength $registers]]
    incr moved
  }

  # Give each other gap's registers a buffer of their own, fed from the leaf buffer's input
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  dict for {gap count} $counts {
    if {$gap == $best} {
      continue
    }
    if {$input eq ""} {
      incr stranded $count
      continue
    }
    set loads [lmap register [dict get $members $gap] {$register findITerm CLK}]
    foreach load $loads {
      $load disconnect
    }
    lassign [centre [dict get $points $gap]] x y
    add_buffer $input $loads [$driver getName]_gap$gap [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "Clock leaves: [$driver getName]_gap$gap for $count registers in gap $gap"
    incr split
  }
}
puts "Clock leaves: $moved buffers moved, $split added, $stranded registers left in another gap than their leaf buffer"

# Bound each leaf's reach
# A register farther than CLOCK_LEAF_REACH from its leaf buffer gets a buffer of its own beside it,
# one for the far registers west of the leaf buffer and one for those east of it. The tree builder's
# clusters and the gap split above leave a few registers that far, and their clock slew at TT
# was twice the limit. A clock gate's own CLK pin is such a sink too: in mgt-cts-13 three gates, left
# out of this bound, had up to 247.5 ps at TT. So is every other cell on the net: in mgt-cts-14 the
# header register of the config decoder, 23 um from its leaf buffer, had 75.8 ps at TT, since the
# same net ran 132 um east to a wire-length buffer of the tree and 55 um west to a balancing load.
set reach [expr {round($::env(CLOCK_LEAF_REACH) * $dbu)}]
set reached 0
set farthest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      lappend registers $iterm
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
  }
  # Only a leaf net, one with a register or clock gate on it, is bounded. The trunk's nets run long
  # between their wire buffers by design: bounded too in mgt-cts-15, they took the top's registers
  # from 617 to 765 ps of insertion on the global routes.
  if {$driver eq "" || !$leaf || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set far [dict create]
  foreach sink $registers {
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach && $input ne ""} {
      dict lappend far [expr {$x < $driver_x ? "west" : "east"}] $sink
    } else {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  dict for {side loads} $far {
    foreach load $loads {
      $load disconnect
    }
    lassign [centre [lmap load $loads {[$load getInst] getLocation}]] x y
    add_buffer $input $loads [$driver getName]_$side [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "Clock leaves: [$driver getName]_$side for [llength $loads] sinks beyond $::env(CLOCK_LEAF_REACH) um"
    incr reached
  }
}
puts [format "Clock leaves: %d buffers added for reach, farthest sink left %.1f um from its leaf buffer" \
  $reached [expr {$farthest / double($dbu)}]]
