# Clock stages ahead of a leaf

# Find the clock input of a clock buffer or gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# The tree builder's delay buffers on a net's path from the clock port, nearest first
proc delay_buffers {net} {
  set found {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend found $driver
    }
    set input [clock_input $driver]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# Put clock buffers ahead of a driver's clock input, beside it, named PREFIX_FIRST onwards
proc add_stages {driver stages prefix first} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [clock_input $driver]
  lassign [$driver getLocation] x y
  for {set k 0} {$k < $stages} {incr k} {
    set buffer_name ${prefix}_[expr {$first + $k}]
    insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -net [[$input getNet] getName] \
      -load_pins [list [$input getName /]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    [$input getNet] setSigType CLOCK
  }
  return $stages
}
