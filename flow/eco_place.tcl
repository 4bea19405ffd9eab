# ----------------------------------------------------------------------------
# eco_place.tcl    Placement and rip-up of routed-database ECO changes
# ----------------------------------------------------------------------------

# Location and master of every instance before the ECO
proc ::eco_snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc ::eco_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name]
                && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

proc ::eco_changed_count {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![::eco_unchanged $before $inst]} {
      incr changed
    }
  }
  return $changed
}

# Unchanged cells are held in place while the new and resized ones are
# legalized, so that no routed pin moves. A new or resized cell right
# beside a scan flop left its scan enable pin without an access point in
# the routing pattern of that row (DRT-1231 in run 5), so changed cells keep
# two sites clear on each side.
proc ::eco_place {before} {
  set held  {}
  set fresh {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[::eco_unchanged $before $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    } elseif {![$inst isBlock]} {
      lappend fresh [$inst getName]
    }
  }
  if {[llength $fresh] > 0} {
    set_placement_padding -instances [get_cells $fresh] -left 2 -right 2
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $fresh]
}

# Changed cells lose the wires of their nets, and so do the cells right
# around them, since a new cell can take the only access point of a
# neighbour's pin. Large nets of the neighbours (scan enable, reset) keep
# their wires, because routing them again across the die only spreads the
# change. Extra nets, whose pins changed without a cell change, go too.
proc ::eco_rip {before extra_nets} {
  set block [ord::get_db_block]
  set halo  [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set areas {}
  set touched {}
  foreach inst [$block getInsts] {
    if {[::eco_unchanged $before $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }

  set neighbours 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![::eco_unchanged $before $inst]} {
      continue
    }
    set box  [$inst getBBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] <= 16} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  utl::info FLW 986 "eco: [llength $areas] cells changed, $neighbours cells around them"

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 985 "eco: [dict size $touched] nets to route again"
}

# Global routes of the changed nets, and the database that the router
# stage (eco_route.tcl) starts from
proc ::eco_write_placed {} {
  global_route -end_incremental
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_0_placed.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_0_placed.sdc
}

# Nothing to route: filler back in, and the stage result
proc ::eco_write_unchanged {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
