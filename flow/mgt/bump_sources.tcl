# Bump feed points

# Read the top's database, given as BUMP_DATABASE, and write the [power] sources table to BUMP_SOURCES
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

# Space the bumps of each rail 50 um apart along its M9 straps
# Each 16 um pad is fed as three points on the strap under it, 6 um apart, because one point a
# bump concentrates the current that the pad spreads.
set bump_pitch 50.0
set pad_points {-6.0 0.0 6.0}
set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no $net_name net"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y_min [expr {double([$box yMin]) / $dbu}]
      set y_max [expr {double([$box yMax]) / $dbu}]
      for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        foreach offset $pad_points {
          set point [expr {$y + $offset}]
          if {$point > $y_min && $point < $y_max} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap on $net_name"
  }
  puts "Bumps: [llength $points] feed points on $net_name"
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(BUMP_SOURCES) w]
puts $file "# Bump feed points of the top, written by flow/mgt/bump_sources.tcl"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
