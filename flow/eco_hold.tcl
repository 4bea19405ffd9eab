# ----------------------------------------------------------------------------
# eco_hold.tcl    Slew, setup and hold repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] clock_ports.tcl]

set block [ord::get_db_block]

# ============================================================================
# Timing of the routed layout
# ============================================================================

# The extraction of the routed database, read for each corner on its own,
# and the project constraints with the built tree.
set spef $::env(RESULTS_DIR)/6_0_start.spef
if {![file exists $spef]} {
  utl::error FLW 981 "eco: $spef is missing"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(WALLEYE_SDC)
set_propagated_clock [all_clocks]

set ::all_clock_pins [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins]
set port_pins [::port_registers [get_ports {smp_valid smp_sof smp_data[*] dec_ready}] \
                 [get_ports {smp_ready dec_valid dec_sof dec_data[*] scan_out[*]}] [get_ports {scan_in[*]}]]
::report_port_skew $port_pins "eco: routed tree"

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
set before [::eco_snapshot]
repair_design -slew_margin 10 -cap_margin 10

# ============================================================================
# Setup
# ============================================================================

# The last setup misses are a few ps, so cells on those paths are sized
# and swapped to a faster Vt, without new buffers.
repair_timing -setup -setup_margin 0.005 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -max_passes 10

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
