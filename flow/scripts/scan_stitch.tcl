# Scan chain stitching

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_root.tcl]

# Find the net of a port, making one if it has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a flop, removing the tie cell that the RTL left on it
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Find a flop's output net, making one if it has none
proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
  }
  return [$iterm getNet]
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
}
set planned [dict create]
foreach {clock first count} $::env(SCAN_CHAINS) {
  dict set planned $clock [list $first $count]
}
dict for {clock flops} $domains {
  if {![dict exists $planned $clock]} {
    error "[llength $flops] flops on $clock have no scan chain"
  }
}
set no_end [env_var_or_empty SCAN_NO_CHAIN_END]

dict for {clock plan} $planned {
  lassign $plan first count
  if {![dict exists $domains $clock]} {
    error "no scan flop on $clock"
  }

  # Cut the domain into stripes from west to east, one chain each
  set flops {}
  foreach flop [dict get $domains $clock] {
    lassign [$flop getLocation] x y
    lappend flops [list $flop $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $::env(SCAN_CHAIN_LIMIT)} {
    error "$total flops on $clock need chains of $length, above $::env(SCAN_CHAIN_LIMIT)"
  }

  for {set c 0} {$c < $count} {incr c} {
    set stripe [lrange $flops [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]

    # Run north along the stripe's west half and back south along its east half
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set chain [lmap entry [concat $north $south] {lindex $entry 0}]

    # End the chain on the last flop that no pattern of SCAN_NO_CHAIN_END names
    set last ""
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0 && $last eq ""} {incr i -1} {
      set name [[lindex $chain $i] getName]
      set last $i
      foreach pattern $no_end {
        if {[string match $pattern $name]} {
          set last ""
        }
      }
    }
    if {$last eq ""} {
      error "chain $c of $clock has no flop that may end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # Connect scan_in, each flop to the next, and scan_out
    set port [expr {$first + $c}]
    set net [port_net $block "scan_in\[$port\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
    }
    drive_port $block "scan_out\[$port\]" $net
    puts "Scan: chain $port on $clock holds [llength $chain] flops"
  }
}
