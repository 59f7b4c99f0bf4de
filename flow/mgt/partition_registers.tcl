# Registers under the partitions

# Every partition input comes from a register of the top that serves that partition alone: a copy
# of each broadcast register, and the pipe's return register. Every row output goes to a capture
# register of its own. Each such register goes under its partition pin, so that the long wire lies
# on the register's far side, which has the whole cycle, and the partition's side is a few um long.
# In the flat timing of mgt-route-4, where the placer had put them between their ends, the request
# inputs missed their budget by up to 393 ps and the broadcasts by up to 200 ps.
# Where a bank stands under the pin, the register goes below the bank. Detailed placement then makes
# every moved register legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set gap [expr {2 * [$site getHeight]}]
set inputs {req_* level_valid level_index* level_values* link_live* row_valid row_write row_address* row_half row_data* row_resolver*}
set outputs {row_write_done row_read_valid row_read_data*}

# Find the banks' keep-outs
set halo [expr {round($::env(BANK_GAP) * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {[llength $banks] != 8} {
  error "partition registers: 8 banks expected, found [llength $banks]"
}

# Tell whether a pin name matches a list of patterns
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the driver of a net
source [file join [file dirname [info script]] .. scripts clock_buffer.tcl]

# Find the cell's one input net
proc input_net {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend found [$iterm getNet]
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Find the register behind a partition pin, with the buffers and inverters between them
# The flops of this kit have only an inverted output, so synthesis puts an inverter after each,
# and timing-driven global placement can add buffers.
proc pin_register {iterm direction} {
  set net [$iterm getNet]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$net eq "NULL"} {
    error "partition registers: $pin is not connected"
  }
  set partition_pins 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "resolver_partition"} {
      incr partition_pins
    }
  }
  if {$partition_pins != 1} {
    error "partition registers: the net of $pin reaches $partition_pins partition pins, not one"
  }
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$direction eq "input"} {
      set cell [net_driver $net]
    } else {
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "resolver_partition"} {
          lappend loads [$other getInst]
        }
      }
      set cell [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
    }
    if {$cell eq ""} {
      break
    }
    lappend cells $cell
    if {[[$cell getMaster] isSequential]} {
      return $cells
    }
    # A reply register with a reset has the reset's gate ahead of its D pin.
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]] &&
        !($direction eq "output" && [regexp {^AND2} [[$cell getMaster] getName]])} {
      break
    }
    if {$direction eq "input"} {
      set net [input_net $cell]
    } else {
      set net ""
      foreach other [$cell getITerms] {
        if {[$other isOutputSignal]} {
          set net [$other getNet]
        }
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      break
    }
  }
  error "partition registers: no register behind $pin within seven buffers or inverters,\
    found [lmap cell $cells {[$cell getMaster] getName}]"
}

# Move each register under its pin
set moved 0
set distance 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "resolver_partition"} {
    continue
  }
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[matches $name $inputs]} {
      set register [pin_register $iterm input]
    } elseif {[matches $name $outputs]} {
      set register [pin_register $iterm output]
    } else {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "partition registers: [$inst getName]/$name has no pin shape"
    }
    set height [[[lindex $register 0] getMaster] getHeight]
    set y [expr {$south - $gap - $height}]
    foreach bank $banks {
      lassign $bank x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y < $y1} {
        set y [expr {min($y, $y0 - $gap - $height)}]
      }
    }
    lassign [[lindex $register end] getLocation] old_x old_y
    set distance [expr {$distance + abs($old_x - $x) + abs($old_y - $y)}]
    foreach cell $register {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
}
if {$moved == 0} {
  error "partition registers: no partition pin found"
}
puts [format "Partition registers: moved %d registers under their partition pins, by %.0f um on average" \
  $moved [expr {double($distance) / $moved / $dbu}]]
