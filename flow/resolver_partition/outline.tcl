# Partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum synthesized cell and SRAM areas
set cell_area 0.0
set sram_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $width * $height}]
    set sram_height [expr {max($sram_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$sram_area == 0.0} {
  error "no SRAM in the synthesized netlist"
}

# Size the core for the utilization at routing
set core_area [expr {($::env(OUTLINE_GROWTH) * $cell_area + $sram_area) / $::env(OUTLINE_UTILIZATION)}]

# Stack two SRAMs in each column above the south strip
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows [expr {int(ceil((2 * $sram_height) / $row_height)) + $::env(SRAM_GAP_ROWS) + $::env(SOUTH_STRIP_ROWS)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Place the core one margin inside the die
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.1f um2" $cell_area $sram_area $core_area]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
