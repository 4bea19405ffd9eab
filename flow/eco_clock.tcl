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
# Port registers on the routed tree
# ============================================================================

set ::all_clock_pins [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins]
set port_inputs  [get_ports {smp_valid smp_sof smp_data[*] dec_ready}]
set port_outputs [get_ports {smp_ready dec_valid dec_sof dec_data[*] scan_out[*]}]
set port_pins    [::port_registers $port_inputs $port_outputs [get_ports {scan_in[*]}]]
set mean [::report_port_skew $port_pins "eco: routed tree"]

# Latest port register below each clock buffer and gate, and each port
# register itself, in ps after the mean
proc ::port_lateness {port_pins mean} {
  set late {}
  foreach pin $port_pins {
    lassign [sta::sta_to_db_pin $pin] iterm
    set offset [expr {[::clock_arrival $pin] - $mean}]
    dict set late [[$iterm getInst] getName] $offset
    foreach inst [::clock_ancestors $iterm] {
      set name [$inst getName]
      if {![dict exists $late $name] || [dict get $late $name] < $offset} {
        dict set late $name $offset
      }
    }
  }
  return $late
}
set late [::port_lateness $port_pins $mean]

# ============================================================================
# Arrivals of the changed tree
# ============================================================================

# Every change below moves the clock of other registers too: a new buffer
# adds its delay to all registers below it, and a new load on a net slows
# all its loads. The extraction has no wires for the changed nets, so the
# changes are judged on the placement estimate of all nets, before and
# after, and each arrival is the extracted one plus the change of its
# estimate. A pin that the extraction does not know (a new buffer) takes
# its estimate shifted by the mean difference of the two.
set arrival_pins $::all_clock_pins
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend arrival_pins [::clock_sta_pin $iterm]
      }
    }
  }
}
proc ::arrival_snapshot {pins} {
  set values {}
  foreach pin $pins {
    dict set values [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $values
}
set spef_arrivals [::arrival_snapshot $arrival_pins]

# ============================================================================
# Clock nets to the clock-path slew limit
# ============================================================================

# Routed clock wires detour around the macro columns, so nets that the
# tree stage's estimate left under the limit reach 140 ps at the slow
# corner. Every net whose routed slew is over 60 ps gets the tree stage's
# split or a stronger driver, judged on the extracted wires, with two
# exceptions. A net whose loads are all clock buffers is held to 66 ps, the
# SDC's 70 ps on clock paths less 4 ps for the difference between this
# extraction and sign-off's, since the 60 ps aim is for the register clock
# pins at the typical corner. A net with port registers below it that are
# later than the mean gets the stronger driver where one exists, however far
# its loads, since a split adds a buffer's delay to all of them. On the
# routed layout of run 9 the split of delaynet_67_clk_core (63.3 ps, an
# ICGx2 and two BUFx12 loads) made the sample-buffer entries, whose
# registers are all port registers, 14.5 ps later on the estimate and 20 to
# 24 ps later after routing.
set reach [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set work  {}
set buffer_nets 0
foreach item [::clock_nets_over 60.0 0] {
  set net [lindex $item 0]
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {$buffers_only && [::clock_net_slew $net] <= 66.0} {
    incr buffer_nets
    continue
  }
  lappend work $item
}
utl::info FLW 945 "eco: $buffer_nets clock nets of buffer loads between 60 and 66 ps left as they are"

estimate_parasitics -placement
set est_arrivals [::arrival_snapshot $arrival_pins]
set shift [expr {[::clock_mean $::all_clock_pins] - $mean}]

rename ::clock_arrival ::clock_arrival_sta
proc ::clock_arrival {pin} {
  set name [get_full_name $pin]
  set now  [::clock_arrival_sta $pin]
  if {[dict exists $::spef_arrivals $name]} {
    return [expr {[dict get $::spef_arrivals $name] + $now - [dict get $::est_arrivals $name]}]
  }
  return [expr {$now - $::shift}]
}

set resizes {}
set inserted 0
set kept_delay 0
foreach item $work {
  lassign $item net driver dx dy kind
  if {$kind eq "instance"} {
    set inst   [$driver getInst]
    set master [::clock_stronger [$inst getMaster]]
    if {[dict exists $late [$inst getName]] && [dict get $late [$inst getName]] > 0.0 \
          && $master ne "" && $master ne [[$inst getMaster] getName]} {
      lappend resizes [list [$inst getName] $master]
      incr kept_delay
      continue
    }
  }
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
utl::info FLW 993 "eco: [llength $work] clock nets over 60 ps, $inserted buffers added, [llength $resizes] drivers resized ($kept_delay above late port registers)"
estimate_parasitics -placement

# ============================================================================
# Late port registers
# ============================================================================

# The routed wires leave a few port registers, the scan chain ends among
# them, later than the tree stage aimed for. Each one more than 35 ps after
# the mean joins the nearest clock net of its own clock gate, within 60 um,
# whose loads see the clock between 30 ps before and 32 ps after the mean.
set mean [::report_port_skew $port_pins "eco: after the clock-net repair"]
set late [::port_lateness $port_pins $mean]
set offsets_before {}
foreach pin $port_pins {
  dict set offsets_before [get_full_name $pin] [expr {[::clock_arrival $pin] - $mean}]
}

set taps  [::clock_taps]
set moved {}
set added {}
set moves {}

# A leaf net that clocks only registers, all of its port registers more
# than 35 ps late, has its buffer moved as a whole to the nearest clock net
# of its own gate, within 70 um, that arrives as much earlier as the leaf's
# port registers are late on average (from 35 ps more to 5 ps less), as the
# tree stage does. A net takes at most four new loads. On run 9 three leaf
# nets of the output packer were late as a whole, with 35 port registers at
# +50.6 to +54.4 ps that single moves could not place.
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
  lappend moves [list $input [$input getNet] $best]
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
  lappend moves [list $iterm [$iterm getNet] $best]
  $iterm disconnect
  $iterm connect $best
  dict incr added [$best getName]
}
utl::info FLW 992 "eco: [expr {[llength $moves] - $leaf_moves}] late port registers on earlier clock nets"

# The moves are judged on the estimate: the moves onto a net are undone
# when a port register below that net's driver ends more than 37 ps after
# the mean and more than 2 ps later than before the moves. On run 11's
# second clock pass, four leaf buffers of each sample-buffer entry moved to
# the root net of its gate and made the other leaves of that gate 8 to 18
# ps later, which left 21 port registers up to 53.2 ps after the mean after
# routing.
if {[llength $moves] > 0} {
  estimate_parasitics -placement
  set mean [::clock_mean $::all_clock_pins]
  set worse {}
  foreach pin $port_pins {
    set offset [expr {[::clock_arrival $pin] - $mean}]
    if {$offset > 37.0 && $offset > [dict get $offsets_before [get_full_name $pin]] + 2.0} {
      lassign [sta::sta_to_db_pin $pin] iterm
      foreach inst [::clock_ancestors $iterm] {
        dict set worse [$inst getName] 1
      }
    }
  }
  set kept {}
  set undone 0
  foreach move $moves {
    lassign $move iterm from to
    set driver [::cts_clock_source $to]
    if {$driver ne "NULL" && [dict exists $worse [[$driver getInst] getName]]} {
      $iterm disconnect
      $iterm connect $from
      incr undone
    } else {
      lappend kept $move
    }
  }
  utl::info FLW 947 "eco: $undone of [llength $moves] moves undone, since they made port registers below their new net later"
  if {$undone > 0} {
    estimate_parasitics -placement
  }
  foreach move $kept {
    lassign $move iterm from to
    lappend moved [$from getName] [$to getName]
  }
}
::report_port_skew $port_pins "eco: after the moves"

if {[info exists ::env(ECO_DRY_RUN)]} {
  exit
}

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
