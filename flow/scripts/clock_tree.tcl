# Clock tree plan

# Estimate clock wires as M5, which the tree uses, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock_root.tcl]

# Take the named clock pin of every macro off its net, and return each pin with that net
proc detach_clock_pins {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$pin_name eq "" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

# Detach the clock pins named by SRAM_CLOCK_PIN
# The tree builder gives SRAMs a macro tree of their own that can arrive far from the registers'
# tree, so each such pin is hung on the branch of an ungated leaf once the tree is built.
set ::detached_clock_pins {}
foreach detached [detach_clock_pins [env_var_or_empty SRAM_CLOCK_PIN]] {
  lassign $detached iterm net
  lappend ::detached_clock_pins [list $iterm [clock_root $net]]
}
puts "Clock tree: [llength $::detached_clock_pins] SRAM clock pins detached"

# Detach the partitions' clock pins named by PARTITION_CLOCK_PIN
# Given the insertion delay of a partition's view, the tree builder balanced it on one macro tree
# with the clock gates and delayed the top's registers by 430 ps to match. The partitions are fed
# from the clock port once the tree is built instead.
set ::detached_partition_pins {}
foreach detached [detach_clock_pins [env_var_or_empty PARTITION_CLOCK_PIN]] {
  lassign $detached iterm net
  lappend ::detached_partition_pins [list $iterm [$net getName]]
}
puts "Clock tree: [llength $::detached_partition_pins] partition clock pins detached"
