# Scan chain trace

set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project/flow/scripts/clock_root.tcl

# Read the cells and the netlists
# Pin directions come from the LEF files, so no Liberty is read.
suppress_message ORD 2011
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_LEVEL)
set block [ord::get_db_block]

# Apply a failing case, and write the netlist that the simulation then reads
if {[info exists ::env(SCAN_CASE)]} {
  puts "trace: applying [file tail $::env(SCAN_CASE)]"
  source $::env(SCAN_CASE)
  write_verilog $::env(SCAN_CASE_NETLIST)
}

# Follow a net through buffers and inverters to scan inputs and scan output ports
# Each result is {kind object inverted}, where kind is flop or port.
proc scan_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverted]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

# Count the scan flops, and the flops and latches without scan
set chain_of [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set chain_of [$inst getName] ""
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend unscanned "[$inst getName] ($master)"
  }
}
foreach name [lrange $unscanned 0 9] {
  puts "trace: $name has no scan"
}
set total [dict size $chain_of]

# Find the chains from the scan input ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set report [open $::env(SCAN_TRACE) w]
puts $report "chains $chains"
puts "trace: $total scan flops, $chains scan inputs"

# Trace each chain from its scan input to its scan output
for {set c 0} {$c < $chains} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set flops 0
  set inverted 0
  set domains {}
  set end ""
  set error ""
  while {$error eq "" && $end eq ""} {
    if {$net eq "NULL"} {
      set error "flop $flops drives nothing"
      break
    }
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      set error "broken after $flops flops at net [$net getName]"
    } elseif {[llength $next] > 1} {
      set names [lmap step $next {expr {[lindex $step 0] eq "port" ? [lindex $step 1] : [[lindex $step 1] getName]}}]
      set error "forks after $flops flops into [join $names {, }]"
    } else {
      lassign [lindex $next 0] kind object step_inverted
      set inverted [expr {$inverted ^ $step_inverted}]
      if {$kind eq "port"} {
        set end $object
      } else {
        set name [$object getName]
        if {[dict get $chain_of $name] ne ""} {
          set error "reaches $name, already on chain [dict get $chain_of $name], after $flops flops"
          break
        }
        dict set chain_of $name $c
        incr flops
        set inverted [expr {!$inverted}]
        set root [clock_root [[$object findITerm CLK] getNet]]
        if {$root eq ""} {
          set root "unknown"
        }
        if {$root ni $domains} {
          lappend domains $root
        }
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  if {$error eq "" && $end ne "scan_out\[$c\]"} {
    set error "ends at $end"
  }
  if {$error eq ""} {
    puts $report "chain $c flops $flops inverted $inverted clock [join $domains ,]"
  } else {
    puts $report "chain $c flops $flops error $error"
  }
  puts "trace: chain $c, $flops flops, [expr {$error eq "" ? "ends at $end" : $error}]"
}

# Report the flops without scan or chain
set unchained [dict keys [dict filter $chain_of value ""]]
puts $report "unscanned [llength $unscanned]"
puts $report "unchained [llength $unchained]"
foreach name [lrange $unchained 0 9] {
  puts "trace: $name is on no chain"
}
close $report
