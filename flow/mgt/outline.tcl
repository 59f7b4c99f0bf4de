# Top outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the partition's outline from its LEF
set partition [[ord::get_db] findMaster resolver_partition]
if {$partition eq "NULL"} {
  error "no resolver_partition master: the top needs the partition's LEF"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Hold the south edge's length, which carries the switch core's pin map, unless four partitions need more
set edge $::env(DIE_EDGE)
set needed [expr {2 * $edge + 4 * $partition_width + 3 * $::env(CHANNEL_WIDTH)}]
set die_width [expr {max($::env(DIE_WIDTH), $needed)}]

# Stand the partitions on the south strip
set die_height [expr {$::env(STRIP_HEIGHT) + $partition_height + $edge}]
set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Outline: partition %.3f x %.3f um, four need %.3f um of width" $partition_width $partition_height $needed]
puts [format "Outline: die $::env(DIE_AREA) (%.2f:1), core $::env(CORE_AREA)" [expr {$die_width / $die_height}]]
