# ----------------------------------------------------------------------------
# eco_hold.tcl    Slew, setup and hold repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] clock_ports.tcl]

set block [ord::get_db_block]

# The flow's stages set the dont-use list themselves, so this session must
# too. Without it the slew repair of run 7's ECO placed 17 HB1xp67 hold
# buffers as wire repeaters, and one of them left a 449 ps edge.
set_dont_use $::env(DONT_USE_CELLS)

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

# repair_design sizes with its own wire model, which does not see the
# extracted wires, so a driver whose routed net detours (23 fF on a 39 um
# net in run 7) stays too weak. The drivers of the pins still over a limit
# are sized up one step at a time, each step judged on the extraction,
# which a resized cell keeps, until every pin of their nets is 5% under.
proc ::eco_check_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -format end
  return [::eco_parse_violators [sta::redirect_string_end]]
}

proc ::eco_parse_violators {text} {
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 979 "eco: unparsed line in the check report: $line"
    }
    dict set pins $pin 1
  }
  return [dict keys $pins]
}

proc ::eco_driver_of {pin_name} {
  set pattern [string map {[ \[ ] \]} $pin_name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] != 1} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc ::eco_net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Stronger cells of the same function and Vt, smallest first
proc ::eco_stronger {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+(f|DC)?_(ASAP7_75t_[A-Z]+)$} $name -> base kind suffix]} {
    return {}
  }
  set area  [get_property $lib_cell area]
  set pairs {}
  foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
    set other [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+(f|DC)?_$suffix\$" $other]
        || [get_property $cell dont_use] || [get_property $cell area] <= $area} {
      continue
    }
    lappend pairs [list $other [get_property $cell area]]
  }
  return [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
}

set slew_target [expr {0.95 * 320.0}]
set pending {}
set resized 0
set left    {}
for {set round 0} {$round < 6} {incr round} {
  set over [::eco_check_violators]
  foreach pin_name $over {
    set driver [::eco_driver_of $pin_name]
    if {$driver eq ""} {
      dict set left $pin_name "no cell driver"
      continue
    }
    dict set pending [get_full_name $driver] $driver
  }
  set work {}
  dict for {name driver} $pending {
    if {[::eco_net_slew $driver] > $slew_target || [lsearch -exact $over $name] >= 0} {
      lappend work $driver
    }
  }
  if {[llength $work] == 0} {
    break
  }
  foreach driver $work {
    set inst     [get_cells -of_objects $driver]
    set stronger [::eco_stronger [get_lib_cells -of_objects $inst]]
    if {[llength $stronger] == 0} {
      dict set left [get_full_name $driver] "no stronger [get_property $inst ref_name]"
      dict unset pending [get_full_name $driver]
      continue
    }
    replace_cell $inst [lindex $stronger 0]
    incr resized
  }
}
utl::info FLW 978 "eco: $resized size steps on [dict size $pending] drivers left over a limit by repair_design"
dict for {name reason} $left {
  utl::warn FLW 977 "eco: slew or capacitance left at $name ($reason)"
}
foreach pin_name [::eco_check_violators] {
  utl::warn FLW 976 "eco: $pin_name still over its slew or capacitance limit"
}

# ============================================================================
# Setup
# ============================================================================

# The last setup misses are a few ps, so cells on those paths are sized
# and swapped to a faster Vt, without new buffers. Times in this session
# are in the Liberty unit, ps.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -max_passes 10

# ============================================================================
# Hold endpoints
# ============================================================================

# Each endpoint below the margin gets a chain of delay buffers right at its
# load pin, one at a time until the fast corner meets the margin, as long as
# the slow corner keeps more setup slack than one BUFx2 takes at SS. The
# hold margin is small because sign-off's worst hold on run 7's ECO matched
# this session's within 0.1 ps; 10 ps would have buffered 151 endpoints.
set hold_margin  2.0
set setup_floor  25.0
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
utl::info FLW 982 "eco: [llength $ends] hold endpoints below $hold_margin ps"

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
    if {$setup ne "" && $setup < $setup_floor} {
      lappend skipped "$name (setup [format %.1f $setup] ps)"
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
