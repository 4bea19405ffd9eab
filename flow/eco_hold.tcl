# ----------------------------------------------------------------------------
# eco_hold.tcl    Hold repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

# ============================================================================
# Timing of the routed layout
# ============================================================================

# The flow's extraction of the routed database, read for each corner on its
# own, and the project constraints with the built tree.
set spef $::env(RESULTS_DIR)/6_0_start.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[info exists ::env(ECO_ESTIMATE)]} {
  estimate_parasitics -placement
} else {
  utl::error FLW 981 "eco: $spef is missing"
}
set ::clock_tree_built 1
source $::env(WALLEYE_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Incremental routing from here
# ============================================================================

# Routing layers and capacities as in the global route stage. The global
# router records every change from here on and routes only those nets.
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# ============================================================================
# Slew
# ============================================================================

# Sign-off's extraction puts a few pins just over the Liberty slew limit
# that the flow's estimate left under it, so slew is repaired with a margin.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_design -slew_margin 10 -cap_margin 10

# ============================================================================
# Hold endpoints
# ============================================================================

# Each endpoint below the margin gets a chain of delay buffers right at its
# load pin, one at a time until the fast corner meets the margin, as long as
# the slow corner keeps its setup margin. The margin covers the difference
# between the flow's extraction and sign-off's.
set hold_margin  0.010
set setup_margin 0.030
set delay_cell   [get_lib_cells */BUFx2_ASAP7_75t_L]
set delay_cell   [lindex $delay_cell 0]
set max_chain    12

proc ::eco_hold_ends {margin} {
  set pins {}
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $end endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

proc ::eco_slack {pin kind} {
  set worst ""
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -to $pin -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set ends [::eco_hold_ends $hold_margin]
utl::info FLW 982 "eco: [llength $ends] hold endpoints below [expr {$hold_margin * 1000}] ps"

set added   0
set skipped {}
set count   0
foreach pin $ends {
  set name [get_full_name $pin]
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm eq "" || $iterm eq "NULL"} {
    lappend skipped "$name (not a cell pin)"
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set step 0} {$step < $max_chain} {incr step} {
    set hold [::eco_slack $pin min]
    if {$hold eq "" || $hold >= $hold_margin} {
      break
    }
    set setup [::eco_slack $pin max]
    if {$setup ne "" && $setup < $setup_margin + 0.05} {
      lappend skipped "$name (setup [format %.1f [expr {$setup * 1000}]] ps)"
      break
    }
    incr count
    insert_buffer -buffer_cell [get_name $delay_cell] -load_pins [list $pin] \
      -location $location -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr added
  }
}
utl::info FLW 983 "eco: $added delay buffers at [llength $ends] endpoints"
foreach entry $skipped {
  utl::warn FLW 984 "eco: left $entry"
}

if {[info exists ::env(ECO_DRY_RUN)]} {
  report_worst_slack -min
  exit
}

# Nothing to place or route
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed == 0} {
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# ============================================================================
# Placement and routing of the new cells
# ============================================================================

# Unchanged cells are held in place while the new and resized ones are
# legalized, so that no routed pin moves to a spot without an access point.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# A new cell right beside a scan flop left its scan enable pin without an
# access point in the routing pattern of that row (DRT-1231 in run 5), so
# the new cells keep two sites clear on each side.
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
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

# New and resized cells lose the wires of their nets, and so do the cells
# right around them. A new cell can take the only access point of a
# neighbour's pin, and the router then stops on that pin (DRT-1231) although
# its net was never touched. The rest of the routing stays as it is.

set changed_boxes {}
set halo [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set touched {}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near || [$inst isBlock]} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 986 "eco: [llength $changed_boxes] cells changed, $neighbours cells in and around them"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 985 "eco: [dict size $touched] nets to route again"

global_route -end_incremental
global_connect

# Filler goes in after routing, as in the flow's own stages. With filler in
# place the router found no access point on a scan enable pin beside a rail
# via stack of run 5 (DRT-1231), although no cell near it had moved.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# ============================================================================
# Result
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
