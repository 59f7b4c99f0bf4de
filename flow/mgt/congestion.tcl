# Congestion at the bank row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set strip [expr {round($::env(STRIP_HEIGHT) * $dbu)}]

# Read the east-west signal guides below the partitions, by layer
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend horizontal [$layer getName]
  }
}
set guides [dict create]
set file [open $::env(RESULTS_DIR)/route.guide]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5 && [lindex $line 4] in $horizontal && [lindex $line 1] < $strip} {
    dict lappend guides [lindex $line 4] [lrange $line 0 3]
  }
}
close $file

# List the spans of y that supply straps and macro obstructions cover on a layer at x, in order
proc blockages {block layer x} {
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] eq $layer && $origin_x + [$box xMin] <= $x && $x <= $origin_x + [$box xMax]} {
        lappend spans [list [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Count the tracks below the strip's top that no span covers
proc free_tracks {tracks spans top} {
  set free 0
  set i 0
  foreach y [lsort -integer $tracks] {
    if {$y >= $top} break
    while {$i < [llength $spans] && [lindex $spans $i 1] < $y} {
      incr i
    }
    set covered 0
    for {set j $i} {$j < [llength $spans] && [lindex $spans $j 0] <= $y} {incr j} {
      if {[lindex $spans $j 1] >= $y} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr free
    }
  }
  return $free
}

# Cut the strip through the middle of each bank and compare the crossing guides with the free tracks
set worst 0.0
set cuts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  incr cuts
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set total_used 0
  set total_free 0
  set counts {}
  foreach name $horizontal {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no tracks on $name"
    }
    set free [free_tracks [$grid getGridY] [blockages $block $layer $x] $strip]
    set used 0
    if {[dict exists $guides $name]} {
      foreach guide [dict get $guides $name] {
        lassign $guide x0 y0 x1 y1
        if {$x0 < $x && $x < $x1} {
          incr used
        }
      }
    }
    lappend counts "$name $used/$free"
    incr total_used $used
    incr total_free $free
  }
  set share [expr {100.0 * $total_used / max(1, $total_free)}]
  set worst [expr {max($worst, $share)}]
  puts [format "Bank row: cut at x = %.1f um through %s: %s, all %d/%d (%.0f%%)" \
    [expr {double($x) / $dbu}] [$inst getName] [join $counts ", "] $total_used $total_free $share]
}
if {$cuts == 0} {
  error "no bank to cut the strip through"
}
puts [format "Bank row: at most %.0f%% of the free east-west tracks used" $worst]

# Save the placed top, and the east-west congestion map of the strip
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set resolution [expr {$width / 1000}]
save_image -resolution $resolution -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/placed.png
gui::set_heatmap Routing Direction Horizontal
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $resolution -area [list 0 0 $width $::env(STRIP_HEIGHT)] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(REPORTS_DIR)/congestion.png
