# ----------------------------------------------------------------------------
# clock_latency.tcl    Clock insertion delay and skew of one corner
# ----------------------------------------------------------------------------

foreach name {LATENCY_CORNER LATENCY_ODB LATENCY_SPEF LATENCY_CONSTRAINTS LATENCY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock latency: $name is not set"
    exit 1
  }
}
set corner $::env(LATENCY_CORNER)
if {$corner ni {slow fast}} {
  puts stderr "clock latency: unknown corner $corner"
  exit 1
}

foreach path $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $path
}
read_db $::env(LATENCY_ODB)
read_spef $::env(LATENCY_SPEF)

set ::walleye_timing_view 1
set ::walleye_mode        func
set ::clock_tree_built    1
read_sdc $::env(LATENCY_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Latency as the timing models carry it, without the OCV derate
unset_timing_derate

proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Registers behind the functional ports; scan, test and reset pins left out
set data_inputs  [get_ports {smp_valid smp_sof smp_data[*] dec_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set data_outputs [get_ports {smp_ready dec_valid dec_sof dec_data[*] reg_ack reg_rdata[*]}]
set port_cells {}
foreach end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [owner [get_property $end endpoint]] 1
}
foreach end [find_timing_paths -to $data_outputs -group_path_count 100000 -endpoint_path_count 1000 \
               -unique_paths_to_endpoint] {
  dict set port_cells [owner [get_property $end startpoint]] 1
}

set lines {}
lappend lines [format "%-9s %-10s %6s %8s %8s %8s %8s" Clock Sinks Count "Min" "Mean" "Max" "Spread"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set all  {}
  set port {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set early   [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $early]} {
      puts stderr "clock latency: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend all [list $early $arrival]
    if {[dict exists $port_cells [owner $pin]]} {
      lappend port [list $early $arrival]
    }
  }
  foreach {label sinks} [list registers $all "port regs" $port] {
    if {[llength $sinks] == 0} {
      puts stderr "clock latency: $clock has no $label"
      exit 1
    }
    set lows  [lmap sink $sinks {lindex $sink 0}]
    set highs [lmap sink $sinks {lindex $sink 1}]
    set low   [tcl::mathfunc::min {*}$lows]
    set high  [tcl::mathfunc::max {*}$highs]
    set mean  [expr {([tcl::mathop::+ {*}$lows] + [tcl::mathop::+ {*}$highs]) / (2.0 * [llength $sinks])}]
    lappend lines [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label [llength $sinks] \
      $low $mean $high [expr {$high - $low}]]
  }
}

set channel [open $::env(LATENCY_REPORT) w]
puts $channel "Clock insertion at the rising edge, ps, $corner corner, [file tail [file dirname $::env(LATENCY_ODB)]]/[file tail $::env(LATENCY_ODB)], no derate"
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
