# ----------------------------------------------------------------------------
# compare_timing_model.tcl    Flat port timing of one corner
# ----------------------------------------------------------------------------

foreach name {COMPARE_CORNER COMPARE_ODB COMPARE_SPEF COMPARE_CONSTRAINTS COMPARE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "compare timing model: $name is not set"
    exit 1
  }
}
set corner $::env(COMPARE_CORNER)
if {$corner ni {slow fast}} {
  puts stderr "compare timing model: unknown corner $corner"
  exit 1
}
foreach path [list $::env(COMPARE_ODB) $::env(COMPARE_SPEF) $::env(COMPARE_CONSTRAINTS)] {
  if {![file exists $path]} {
    puts stderr "compare timing model: $path is missing"
    exit 1
  }
}

# Worst path ends kept per path group and query, and per endpoint. An
# endpoint can be reached from two launch clocks, of which only the capture
# clock's counts. The model keeps the largest margin, which ranks like the
# slack except on max-delay ends.
set group_count    50
set endpoint_count 4

# ============================================================================
# Design, one corner
# ============================================================================

foreach path $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $path
}
read_db $::env(COMPARE_ODB)
read_spef $::env(COMPARE_SPEF)

set ::walleye_timing_view 1
set ::walleye_mode        func
set ::clock_tree_built    1
read_sdc $::env(COMPARE_CONSTRAINTS)
set_propagated_clock [all_clocks]
suppress_message STA 1010

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

set rows {}
set clocks     [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_pins [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs  {}
set outputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_pins} {
    lappend inputs $name
  }
}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
set inputs  [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

# ============================================================================
# Port slack against the budgets
# ============================================================================

# As the parent sees the block, with derates, loads and input delays of the
# constraints.
foreach port $inputs {
  foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] {
      if {![$end is_check] && ![$end is_path_delay]} {
        continue
      }
      lappend rows [list budget $port [get_name [get_property $end endpoint_clock]] $check - \
        [ps [$end slack]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
foreach port $outputs {
  foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1] {
      lappend rows [list budget $port [get_name [get_property $end startpoint_clock]] $check - \
        [ps [$end slack]] [get_full_name [get_property $end startpoint]]]
    }
  }
}

# ============================================================================
# Model conditions
# ============================================================================

# write_timing_model leaves out derates, port loads and input delays, so the
# reference is timed without them too.
unset_timing_derate
set_load 0 [all_outputs]

# Every input gets a zero delay from each clock that does not launch it yet,
# so that each capture clock sees the port from its own edge. Delays with a
# reference pin must not be replaced, so only the missing clocks are added.
set written [file rootname $::env(COMPARE_TABLE)].sdc
write_sdc -no_timestamp $written
set launched {}
foreach line [split [read [set channel [open $written]]] "\n"] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.*)\}\]\s*$} $line -> clock ports]} {
    foreach port $ports {
      dict set launched $port $clock 1
    }
  }
}
close $channel
file delete $written
foreach port $inputs {
  foreach clock $clocks {
    if {![dict exists $launched $port $clock]} {
      set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $port]
    }
  }
}

# ============================================================================
# Input constraints
# ============================================================================

# Setup is data arrival less capture latency plus the library setup time,
# hold is capture latency less data arrival plus the hold time, both from the
# port's own arrival and the worst over the port's ends.
foreach port $inputs {
  foreach edge {rise fall} {
    foreach {side check} {max setup min hold} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                     -group_path_count $group_count -endpoint_path_count $endpoint_count] {
        if {![$end is_check] && ![$end is_path_delay]} {
          continue
        }
        set launch  [get_name [get_property $end startpoint_clock]]
        set capture [get_name [get_property $end endpoint_clock]]
        if {$launch ne $capture} {
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data  [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set check_time [sta::time_sta_ui [$end margin]]
        set value [expr {$side eq "max" ? $data - $clock + $check_time : $clock - $data + $check_time}]
        if {![dict exists $worst $capture] || $value > [lindex [dict get $worst $capture] 0]} {
          dict set worst $capture [list $value [get_full_name [get_property $end endpoint]]]
        }
      }
      dict for {capture entry} $worst {
        lassign $entry value endpoint
        lappend rows [list constraint $port $capture $check $edge [format %.2f $value] $endpoint]
      }
    }
  }
}

# ============================================================================
# Clock to output
# ============================================================================

foreach port $outputs {
  foreach edge {rise fall} {
    foreach {side kind} {max late min early} {
      foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1] {
        set launch [get_property $end startpoint_clock]
        if {$launch eq "NULL" || $launch eq ""} {
          continue
        }
        lappend rows [list output $port [get_name $launch] $kind $edge [ps [$end data_arrival_time]] \
          [get_full_name [get_property $end startpoint]]]
      }
    }
  }
}

# ============================================================================
# Clock insertion
# ============================================================================

# Earliest and latest register clock pin, as the model's clock tree arcs
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 2
  set text [sta::redirect_string_end]
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend rows [list clock $clock $clock early $edge $early -]
      lappend rows [list clock $clock $clock late $edge $late -]
      set edge ""
    }
  }
}

set channel [open $::env(COMPARE_TABLE) w]
puts $channel "# Generated by scripts/compare_timing_model.tcl ($corner corner) from [file tail [file dirname $::env(COMPARE_ODB)]]/[file tail $::env(COMPARE_ODB)]. Do not edit."
puts $channel [join {kind port clock check edge ps at} "\t"]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
puts "compare timing model: [llength $rows] rows written to $::env(COMPARE_TABLE)"
