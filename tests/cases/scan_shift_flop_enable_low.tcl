# Scan flop with its scan enable tied low

# Tie the scan enable of the first scan flop by name to a new tie cell, so that the flop captures its
# functional input while the chain shifts.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $names] 0]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "trace: scan enable of [$flop getName] tied low"
