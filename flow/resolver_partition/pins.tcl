# Partition pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set layer [$tech findLayer $::env(IO_PLACER_V)]

# Order the ports by interface, west to east
# The result mask sits near the centre to drop straight to the top's mask pins, with the clock beside it.
set interfaces {scan_ req_ mask_ core_ row_ level_ link_}
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set prefix [lsearch -inline -exact $interfaces "[lindex [split $name _] 0]_"]
  if {$prefix eq ""} {
    error "port $name belongs to no interface"
  }
  dict lappend groups $prefix $name
}
set ordered {}
foreach prefix $interfaces {
  if {[dict exists $groups $prefix]} {
    lappend ordered {*}[lsort -dictionary [dict get $groups $prefix]]
  }
}

# Find the tracks along the south edge that no supply strap covers
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend straps [list [expr {[$sbox xMin] - $step}] [expr {[$sbox xMax] + $step}]]
      }
    }
  }
}
set corner [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set free {}
for {set k 0} {$k < $count} {incr k} {
  set x [expr {$origin + $k * $step}]
  if {$x < [$die xMin] + $corner || $x > [$die xMax] - $corner} {
    continue
  }
  set covered 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend free $x
  }
}
if {[llength $free] < [llength $ordered]} {
  error "[llength $ordered] pins need more than the [llength $free] free tracks of the south edge"
}

# Spread the pins evenly over the free tracks
set last [expr {[llength $ordered] - 1}]
set spacing [expr {double([llength $free] - 1) / max($last, 1)}]
set micron [$block getDbUnitsPerMicron]
for {set i 0} {$i <= $last} {incr i} {
  set x [expr {double([lindex $free [expr {round($i * $spacing)}]]) / $micron}]
  place_pin -pin_name [lindex $ordered $i] -layer $::env(IO_PLACER_V) -location [list $x 0.042] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}
puts "Pins: [llength $ordered] on [llength $free] free $::env(IO_PLACER_V) tracks of the south edge"
