# Reachability SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the SRAMs in resolver order
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $srams]]
if {[llength $names] ni {4 5}} {
  error "the floorplan stands four or five SRAMs, the netlist has [llength $names]"
}

# Find the row height for the south strip
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Corners of the west and east columns
set master [[dict get $srams [lindex $names 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu - $sram_width}]
set south [expr {double([$core yMin]) / $dbu + $::env(SOUTH_STRIP_ROWS) * $row_height}]
set north [expr {double([$core yMax]) / $dbu - $sram_height}]
if {$north < $south + $sram_height} {
  error "the core is too short for two SRAMs above the south strip"
}

# Stand resolvers 0 and 1 in the west column and 2 and 3 in the east column, pins facing the centre
# The west column is mirrored about the y axis because the SRAM's pins lie on its west edge.
set slots [list \
  [list $west $south MY] \
  [list $west $north MY] \
  [list $east $north R0] \
  [list $east $south R0]]

# Stand a fifth SRAM at the north of the channel with its pins facing west
# The west column's pins face the same part of the channel, so it gets two thirds of the width.
set channel [expr {$east - $west - 2 * $sram_width}]
lappend slots [list [expr {$west + $sram_width + 2.0 * $channel / 3}] $north R0]

# Place each copy, and lower a north copy that the snap to the routing grid lifted above the last row
foreach name $names slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [dict get $srams $name]
  set excess [expr {double([[$inst getBBox] yMax] - [$core yMax]) / $dbu}]
  if {$excess > 0} {
    lassign [$inst getLocation] placed_x placed_y
    $inst setPlacementStatus PLACED
    $inst setLocation $placed_x [expr {$placed_y - round(2 * $excess * $dbu)}]
  }
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    error "$name stands above the core"
  }
  $inst setPlacementStatus FIRM
}
