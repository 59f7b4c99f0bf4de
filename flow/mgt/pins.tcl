# Top pins

set block [ord::get_db_block]

# Collect the ports of each bus
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> bus
  dict lappend buses $bus $name
}

# List the ports that one pipe takes from each bus of an interface
# Pipe p holds bits [p*W +: W] of every bus of W bits per pipe.
proc lane {buses prefix p} {
  set names {}
  foreach bus [lsort [dict keys $buses $prefix*]] {
    set width [expr {[llength [dict get $buses $bus]] / 4}]
    for {set i 0} {$i < $width} {incr i} {
      lappend names "$bus\[[expr {$p * $width + $i}]\]"
    }
  }
  return $names
}

# List every port of an interface in bus and bit order
proc interface {buses prefix} {
  set names {}
  foreach bus [lsort [dict keys $buses $prefix*]] {
    lappend names {*}[lsort -dictionary [dict get $buses $bus]]
  }
  return $names
}

# Spread ports evenly over a span of the south (M5) or west (M4) edge, in list order
proc spread {names side from to} {
  set pitch [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    if {$side eq "south"} {
      place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.192}
    } else {
      place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.192 0.024}
    }
    dict set ::placed $name 1
    set position [expr {$position + $pitch}]
  }
}
set ::placed [dict create]

# South edge in the switch core's order, west to east, each pipe's lane west of the next
for {set p 0} {$p < 4} {incr p} {
  spread [lane $buses lookup_ $p] south [expr {8 + 10 * $p}] [expr {18 + 10 * $p}]
}
for {set p 0} {$p < 4} {incr p} {
  spread [lane $buses mask_ $p] south [expr {56 + 68.5 * $p}] [expr {124.5 + 68.5 * $p}]
}
spread [interface $buses fill_] south 340 380
spread [interface $buses link_up] south 386 426
spread [interface $buses cfg_] south 508 548

# West edge beside the strip: clocks, resets and scan
spread [concat core_clk link_clk core_rst_n link_rst_n scan_en [interface $buses scan_in] [interface $buses scan_out]] west 4 72

# Refuse a port left out of the map
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $::placed [$bterm getName]]} {
    error "port [$bterm getName] has no place in the pin map"
  }
}
puts "Pins: [dict size $::placed] ports placed"
