# Routing of an edit on a routed database

# Nets of the pins that an earlier try of a session left without an access point, read from the
# results folder's STEM.unroute, which flow/scripts/route_tries.sh writes
proc listed_pin_nets {stem tag} {
  set block [ord::get_db_block]
  set nets {}
  set unroute_file $::env(RESULTS_DIR)/$stem.unroute
  if {![file exists $unroute_file]} {
    return $nets
  }
  set file [open $unroute_file]
  set pin_names [split [string trim [read $file]] "\n"]
  close $file
  foreach pin_name $pin_names {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin_name in $unroute_file"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on the pin $pin_name in $unroute_file"
    }
    lappend nets [$iterm getNet]
  }
  puts "$tag: [llength $pin_names] pins without an access point in an earlier try, their nets routed again"
  return $nets
}

# Destroy the wires of every signal net and keep the guides along which the router routes them again
# Fails where a net of more than one pin has no guide.
proc destroy_every_wire {tag} {
  set destroyed 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  if {[llength $unguided] > 0} {
    error "$tag: [llength $unguided] nets have no guides to route along, among them [lrange $unguided 0 4]"
  }
  puts "$tag: every net routed again along its guides ($destroyed wires destroyed)"
}

# Legalize the new and resized cells around the others, route again every net that an edit touched
# and the nets of the cells beside them, fill and join the supplies. The cells' masters and places
# before the edit are a dict from instance name to {master location}. The stem names the step's
# files in the results and reports folders (STEM.unroute, STEM_drc.rpt) and tags its lines. Returns
# the number of nets routed again; the caller writes the database.
proc eco_route {before stem tag} {
  set block [ord::get_db_block]
  # Legalize the new and resized cells around the others
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Keep a site free on each side of every new cell, so that it takes no access point of a
  # neighbour's pin: in the top's first clock trim (mgt-trim-3) the router stopped with DRT-1231
  # on a register's scan enable pin beside the new cells.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Unroute every net on a new, moved or resized cell
  set touched [dict create]
  set added 0
  set changed 0
  set changed_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    } else {
      incr changed
    }
    lappend changed_names $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Unroute the nets of the cells beside each new, moved or resized cell too
  # A new buffer beside a register took the access point of the register's scan enable pin, whose net
  # kept its wires, and the router stopped with DRT-1231 on that pin (partition, route-10).
  # Clock nets and nets on a port keep their wires: routed again beside the top's repair cells, the
  # link_clk root net lost its off-grid port pin's connection and the router stopped with DRT-0206
  # (mgt-route-10).
  set reach [expr {round($::env(ECO_NEIGHBOUR_REACH) * [$block getDbUnitsPerMicron])}]
  set bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
        dict lappend buckets "$bx,$by" $inst
      }
    }
  }
  set neighbours [dict create]
  foreach name $changed_names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
      for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
        if {![dict exists $buckets "$bx,$by"]} {
          continue
        }
        foreach other [dict get $buckets "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          if {[[$other getMaster] getType] ne "CORE"} {
            continue
          }
          dict set neighbours [$other getName] 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
              continue
            }
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
  # Unroute the nets of the pins that an earlier try of this session left without an access point
  # The router stopped with DRT-1231 on a register's scan enable pin that no new cell stood beside;
  # the make target lists such pins from the log and runs this session again.
  foreach net [listed_pin_nets $stem $tag] {
    dict set touched [$net getName] $net
  }
  puts "$tag: [dict size $neighbours] cells within $::env(ECO_NEIGHBOUR_REACH) um of them, [dict size $touched] nets to route again in all"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$tag: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
  if {![dict size $touched]} {
    puts "$tag: nothing to route again"
    return 0
  }

  # Route the touched nets around the others' wires
  # The router keeps every net that still has wires for its first three passes.
  # The new guides may cross full global-route cells: on the top's routed database of mgt-route-12,
  # whose global routes had no overflow, the incremental route of the repair's 607 nets stopped
  # with GRT-0116. The detailed router, which routes on tracks, then clears the overflow or fails.
  global_route -end_incremental -allow_congestion

  # Or route every net again along its guides, where ECO_FULL_ROUTE is 1
  # The incremental routes of the top's repair after routing stopped with DRT-1231 on a scan enable
  # pin that no new cell stood beside, in four of four tries, each 40 to 90 minutes in and on another
  # pin (mgt-route-10). With every wire destroyed the router finds every pin's access afresh, as in
  # the stage's first route. The guides stay: the incremental global route above has given the
  # touched nets theirs, and every other net keeps the global-route stage's. A new global route
  # instead took new detours, and mgt-route-8 lost 140 ps of setup on them.
  if {[env_var_equals ECO_FULL_ROUTE 1]} {
    destroy_every_wire $tag
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "the repaired design has unrouted nets"
  }

  # Fill again and join the supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return [dict size $touched]
}
