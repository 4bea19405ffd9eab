# ----------------------------------------------------------------------------
# eco_clock.tcl    Clock-net repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set flow_dir [file dirname [info script]]
source [file join $flow_dir eco_place.tcl]
source [file join $flow_dir clock_repair.tcl]
source [file join $flow_dir clock_ports.tcl]

set block [ord::get_db_block]

# ============================================================================
# Timing of the routed layout
# ============================================================================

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

# Routing layers and capacities as in the global route stage. The global
# router records every change from here on and routes only those nets.
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
set before [::eco_snapshot]

# ============================================================================
# Late port registers
# ============================================================================

# The routed wires leave a few port registers, the scan chain ends among
# them, later than the tree stage aimed for. Each one more than 35 ps after
# the mean joins the nearest clock net of its own clock gate, within 60 um,
# whose loads see the clock between 30 ps before and 32 ps after the mean.
set ::all_clock_pins [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins]
set port_inputs  [get_ports {smp_valid smp_sof smp_data[*] dec_ready}]
set port_outputs [get_ports {smp_ready dec_valid dec_sof dec_data[*] scan_out[*]}]
set port_pins    [::port_registers $port_inputs $port_outputs [get_ports {scan_in[*]}]]
set mean [::report_port_skew $port_pins "eco: routed tree"]

set taps  [::clock_taps]
set moved {}
set added {}

# A leaf net that clocks only registers, all of its port registers more
# than 35 ps late, has its buffer moved as a whole to the nearest clock net
# of its own gate, within 70 um, that arrives as much earlier as the leaf's
# port registers are late on average (from 35 ps more to 5 ps less), as the
# tree stage does. Single moves give a net at most four new loads, and on
# run 9 three leaf nets of the output packer were late as a whole, with 35
# port registers at +50.6 to +54.4 ps that single moves could not place.
set leaves {}
foreach pin $port_pins {
  lassign [sta::sta_to_db_pin $pin] iterm
  dict lappend leaves [[$iterm getNet] getName] [expr {[::clock_arrival $pin] - $mean}]
}
set leaf_moves 0
dict for {name offsets} $leaves {
  if {[tcl::mathfunc::min {*}$offsets] <= 35.0} {
    continue
  }
  set net    [$block findNet $name]
  set driver [::cts_clock_source $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers_only 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match *DF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      set registers_only 0
    }
  }
  if {!$registers_only} {
    continue
  }
  set input  [[$driver getInst] findITerm A]
  set excess [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
  set wanted [expr {[::clock_arrival [::clock_sta_pin $input]] - $excess}]
  set gate   [::clock_gate_of [::clock_ancestors $input]]
  set best   [::clock_best_tap $taps $input $gate $wanted 35.0 70.0 $added]
  if {$best eq ""} {
    utl::warn FLW 944 [format "eco: no earlier clock net near leaf buffer %s (port registers %.1f ps after the mean)" \
      [[$driver getInst] getName] $excess]
    continue
  }
  lappend moved [[$input getNet] getName] [$best getName]
  $input disconnect
  $input connect $best
  dict incr added [$best getName]
  incr leaf_moves
}
utl::info FLW 943 "eco: $leaf_moves leaf buffers of late port registers on earlier clock nets"

foreach pin $port_pins {
  if {[::clock_arrival $pin] - $mean <= 35.0} {
    continue
  }
  lassign [sta::sta_to_db_pin $pin] iterm
  set gate [::clock_gate_of [::clock_ancestors $iterm]]
  set best [::clock_best_tap $taps $iterm $gate [expr {$mean + 27.0}] 57.0 60.0 $added]
  if {$best eq ""} {
    utl::warn FLW 991 [format "eco: no earlier clock net near %s (%.1f ps after the mean, gate %s)" \
      [get_full_name $pin] [expr {[::clock_arrival $pin] - $mean}] $gate]
    continue
  }
  lappend moved [[$iterm getNet] getName] [$best getName]
  $iterm disconnect
  $iterm connect $best
  dict incr added [$best getName]
}
utl::info FLW 992 "eco: [expr {[llength $moved] / 2 - $leaf_moves}] late port registers on earlier clock nets"
::report_port_skew $port_pins "eco: after the moves"

if {[info exists ::env(ECO_DRY_RUN)]} {
  exit
}

# ============================================================================
# Clock nets to the clock-path slew limit
# ============================================================================

# Routed clock wires detour around the macro columns, so nets that the
# tree stage's estimate left under the limit reach 140 ps at the slow
# corner. Every net whose routed load slew is over 60 ps gets the tree
# stage's split or a stronger driver, judged on the extracted wires.
set reach [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set work  [::clock_nets_over 60.0 0]
set resizes {}
set inserted 0
foreach item $work {
  lassign $item net driver dx dy kind
  set result [::clock_split_net $net $driver $dx $dy $kind $reach BUFx12_ASAP7_75t_L $::env(FLOW_VARIANT)_repeater]
  if {[lindex $result 0] eq "resize"} {
    lappend resizes [lrange $result 1 2]
  } elseif {[lindex $result 0] eq "insert"} {
    incr inserted [expr {[llength $result] - 1}]
  }
}
foreach resize $resizes {
  lassign $resize name master
  replace_cell [get_cells $name] $master
}
utl::info FLW 993 "eco: [llength $work] clock nets over 60 ps, $inserted buffers added, [llength $resizes] drivers resized"

# ============================================================================
# Placement and global routes of the changes
# ============================================================================

if {[::eco_changed_count $before] == 0 && [llength $moved] == 0} {
  ::eco_write_unchanged
  exit
}
::eco_place $before
::eco_rip $before $moved
::eco_write_placed
