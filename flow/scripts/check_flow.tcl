# Flow checks on a placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Tell whether two boxes share some area
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc judge {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the mode's constraints, catching names that match nothing
set sdc $::env(CHECK_SDC)
puts "Checking $::env(CHECK_DATABASE) against [file tail $sdc]"
utl::redirectStringBegin
set status [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
judge [expr {$status == 0}] "constraints read" [expr {$status ? $message : [file tail $sdc]}]
set unmatched [regexp -all -line {(not found|no valid objects)} $log]
judge [expr {$unmatched == 0}] "constraints match" "$unmatched names or lists match nothing"

# Find unconstrained endpoints
# OpenSTA passes no clock through a clock gate whose enable is held at 1, as scan shift holds them,
# while sign-off times those registers. Such a gate's output gets a clock of its own here for that reason.
source [file join [file dirname [info script]] clock_root.tcl]
set masters [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set masters [get_full_name $source] [get_name $clock]
  }
}
set gates 0
foreach gate [get_cells -quiet -filter "ref_name=~ICG*"] {
  set name [get_full_name $gate]
  if {"1" in [list [sta::pin_sim_logic_value [get_pins $name/SE]] [sta::pin_sim_logic_value [get_pins $name/ENA]]]} {
    set root [clock_root [[[sta::sta_to_db_inst $gate] findITerm CLK] getNet]]
    create_generated_clock -name open_gate_$gates -source [get_pins $name/CLK] -master_clock [dict get $masters $root] \
      -divide_by 1 [get_pins $name/GCLK]
    incr gates
  }
}
utl::redirectStringBegin
set clean [check_setup -verbose -unconstrained_endpoints]
set log [utl::redirectStringEnd]
puts -nonewline $log
set count 0
regexp {There are (\d+) unconstrained endpoints} $log -> count
judge $clean "constrained endpoints" "$count unconstrained, $gates clock gates held open"

# Hold every macro to a legal, fixed place on its pins' tracks
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  judge [$inst isFixed] "macro fixed" "$name is [$inst getPlacementStatus]"
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "macro inside core" $name
  judge [expr {$x % $grid == 0 && $y % $grid == 0}] "macro on grid" "$name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  judge [expr {[$inst getOrient] in {R0 MX MY R180}}] "macro orientation legal" "$name [$inst getOrient]"
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      judge 0 "macro overlap" "$name overlaps [$other getName]"
    }
  }
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set shape [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set positions [$tracks getGridY]
    } else {
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set positions [$tracks getGridX]
    }
    if {[lsearch -exact -integer -sorted $positions $centre] < 0} {
      incr off
    }
  }
  judge [expr {$off == 0}] "macro pins on tracks" "$name has $off pin shapes off their tracks"
}

# Tie every supply pin to a net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      if {$loose < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr loose
    }
  }
}
judge [expr {$loose == 0}] "supply pins connected" "$loose supply pins off their nets"

# Check each supply grid, its pins and its vias down to the macros
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  judge [expr {$pins > 0}] "supply pins" "$name has $pins block pins"
  judge [expr {![catch {check_power_grid -net $name -floorplanning}]}] "supply grid" "$name"
  foreach inst $macros {
    set box [$inst getBBox]
    set layers {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq [$net getSigType]} {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            lappend layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || ![overlaps $box $sbox]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in $layers} {
          incr vias
        }
      }
    }
    judge [expr {$vias > 0}] "macro supply" "[$inst getName] has $vias vias on $name"
  }
}

if {$failures > 0} {
  error "$failures flow checks failed"
}
puts "All flow checks passed"
