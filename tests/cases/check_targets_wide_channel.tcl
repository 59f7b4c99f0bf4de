# Channel widened past the limit

# Move the east-most partition 0.5 um further east, which widens the channel west of it past the limit.
set block [ord::get_db_block]
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "resolver_partition"} {
    if {$east eq "" || [lindex [$inst getLocation] 0] > [lindex [$east getLocation] 0]} {
      set east $inst
    }
  }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + [$block getDbUnitsPerMicron] / 2}] $y
puts "Moved [$east getName] 0.5 um east"
