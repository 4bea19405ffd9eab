# ----------------------------------------------------------------------------
# eco1_timing.tcl    Slew, setup and hold of the release 1.1 ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_place.tcl]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Timing of the routed layout
# ============================================================================

set spef $::env(RESULTS_DIR)/6_0_start.spef
if {![file exists $spef]} {
  utl::error FLW 950 "eco1: $spef is missing"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(WALLEYE_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Cells of release 1.0
# ============================================================================

# This pass repairs the ECO's own cells and nets as release 1.0's timing pass
# (eco_hold.tcl) repairs a layout, but every cell of release 1.0 keeps its
# size and place: a wider cell would push a fixed neighbour, which the
# ECO's frozen placement does not allow. They are dont_touch while slew and
# setup are repaired, and hold buffers only go in front of pins.
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

set ecoed {}
set handle [open $::env(ECO1_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set ecoed $name 1
  }
}
close $handle

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $ecoed [$inst getName]] && ![$inst isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 951 "eco1: [llength $held] cells of release 1.0 held, [dict size $ecoed] ECO cells free"

# ============================================================================
# Slew and setup
# ============================================================================

set before [::eco_snapshot]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_pin_swap -max_passes 10
foreach inst $held {
  $inst setDoNotTouch 0
}

foreach inst $held {
  if {![::eco_unchanged $before $inst]} {
    utl::error FLW 952 "eco1: release cell [$inst getName] was changed by the repair"
  }
}

# ============================================================================
# Hold endpoints
# ============================================================================

# Chains of BUFx2 at each load pin below 2 ps at FF or SS, as in release
# 1.0's timing pass, while setup keeps more than 25 ps
set hold_margin 2.0
set setup_floor 25.0
set delay_cell  [get_name [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]]
set max_chain   12

proc ::eco1_slack {pin kind} {
  set worst ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -to $pin -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set ends {}
foreach corner {fast slow} {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $end endpoint]
    dict set ends [get_full_name $pin] $pin
  }
}
utl::info FLW 953 "eco1: [dict size $ends] hold endpoints below $hold_margin ps"

set added 0
set dbu [$block getDbUnitsPerMicron]
dict for {name pin} $ends {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::warn FLW 954 "eco1: hold endpoint $name is not a cell pin"
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set step 0} {$step < $max_chain} {incr step} {
    set hold [::eco1_slack $pin min]
    if {$hold eq "" || $hold >= $hold_margin} {
      break
    }
    set setup [::eco1_slack $pin max]
    if {$setup ne "" && $setup < $setup_floor} {
      utl::warn FLW 955 "eco1: hold left at $name (setup [format %.1f $setup] ps)"
      break
    }
    incr added
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
      -buffer_name eco1_hold_$added -net_name eco1_hold_net_$added
  }
}
utl::info FLW 956 "eco1: $added delay buffers at [dict size $ends] endpoints"

# ============================================================================
# Placement and global routes of the changes
# ============================================================================

if {[::eco_changed_count $before] == 0} {
  ::eco_write_unchanged
  exit
}
::eco_place $before
::eco_rip $before {}
::eco_write_placed
