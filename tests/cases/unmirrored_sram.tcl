# West SRAM left unmirrored

# Turn the first mirrored SRAM back to R0, so that its pins face the west edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
