# ----------------------------------------------------------------------------
# cts_post.tcl    SRAM clocks, constraints and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_ports.tcl]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Each SRAM clock pin joins the leaf net of its own clock that is driven
# nearest to it, so it is clocked with the registers around it.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} {
    continue
  }
  set driver [::cts_clock_source $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set ancestor $net
  set step $driver
  dict lappend leaves [$ancestor getName] [list $net $x $y]
  while {$step ne "NULL" && [regexp {^(BUF|INV)} [[[$step getInst] getMaster] getName]]} {
    set input [[$step getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set ancestor [$input getNet]
    set step [::cts_clock_source $ancestor]
    dict lappend leaves [$ancestor getName] [list $net $x $y]
  }
}

set joined 0
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 0
  if {[dict exists $leaves $root_name]} {
    foreach leaf [dict get $leaves $root_name] {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  # A net that kept no register leaf takes its SRAM back
  if {$best eq ""} {
    set best $root
  } else {
    incr joined
  }
  $pin connect $best
}
utl::info FLW 932 "cts: [llength $::sram_clock_pins] SRAM clock pins back, $joined of them on register leaves"

# ============================================================================
# Constraints with the built tree
# ============================================================================

# Port delays now follow the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(WALLEYE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock nets to the clock-path slew limit
# ============================================================================

# The tree builder joins the last branch points of each H-tree to their
# leaf buffers by plain wires, up to 190 um long on the wide detector
# trees, and it sizes clock gates that drive one SRAM as ICGx2. At the slow
# corner such nets reach 260 ps against the SDC's 70 ps clock-path limit.
# Each net over the target is therefore split in two along its longer side,
# a buffer driving each half. A compact group far from its driver gets a
# repeater halfway, and a net whose loads all sit by a weak driver gets a
# stronger driver.

source [file join [file dirname [info script]] clock_repair.tcl]

# The estimate sits 10 ps under the SDC limit for the routed wires.
::clock_net_repair 60.0 BUFx12_ASAP7_75t_L 30.0 placement
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Port registers near the mean arrival
# ============================================================================

# Sign-off holds every port register of clk_core within 5% of the period
# (47 ps) of the mean arrival of all its registers. The port registers sit
# on the free register tree and on the sample buffer's gated trees, behind
# the delay buffers that the tree builder adds at their roots to balance
# them against the deep detector trees, and arrive late. Delay buffers ahead
# of them are taken out one at a time while the port registers below stay
# late on average. A gated tree that is still late moves its clock gate up
# its branch, late leaf buffers and stragglers are hung on a nearby clock
# net that arrives early enough, and early port registers get a buffer at
# their clock pin.

# A buffer taken out joins its loads to its input net
proc ::clock_remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set net    [$output getNet]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc ::trim_port_delay {ports mean tolerance} {
  set removed 0
  for {set round 0} {$round < 40} {incr round} {
    # Port registers below each delay buffer
    set below {}
    foreach pin $ports {
      lassign [sta::sta_to_db_pin $pin] iterm
      set offset [expr {[::clock_arrival $pin] - $mean}]
      foreach inst [::clock_ancestors $iterm] {
        if {[string match delaybuf_* [$inst getName]]} {
          dict lappend below [$inst getName] $offset
        }
      }
    }
    # The buffer whose port registers are latest on average goes, unless
    # that would pull its earliest one below the tolerance.
    set best ""
    set best_mean 0.0
    dict for {name offsets} $below {
      set average [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
      set step    [::buffer_delay [[ord::get_db_block] findInst $name]]
      if {$average < $step / 2.0 || [tcl::mathfunc::min {*}$offsets] - $step < -$tolerance} {
        continue
      }
      if {$best eq "" || $average > $best_mean} {
        set best $name
        set best_mean $average
      }
    }
    if {$best eq ""} {
      break
    }
    ::clock_remove_buffer [[ord::get_db_block] findInst $best]
    incr removed
    estimate_parasitics -placement
    set mean [::clock_mean $::all_clock_pins]
  }
  utl::info FLW 938 "cts: $removed delay buffers ahead of port registers taken out"
  return $mean
}

proc ::buffer_delay {inst} {
  set input  [get_pins [$inst getName]/A]
  set output [get_pins [$inst getName]/Y]
  return [expr {[::clock_arrival $output] - [::clock_arrival $input]}]
}

# A gated tree whose port registers are late as a group has its clock gate
# moved up its own branch, to the input of the ancestor that leaves the
# fewest of them outside the aim. Early ones down to 40 ps below the aim
# are counted as met, since the next step delays them.
proc ::gate_shift_misses {offsets advance tolerance} {
  set misses 0
  foreach offset $offsets {
    set shifted [expr {$offset - $advance}]
    if {$shifted > $tolerance || $shifted < -$tolerance - 40.0} {
      incr misses
    }
  }
  return $misses
}

proc ::shift_late_gates {ports tolerance} {
  set block [ord::get_db_block]
  set mean  [::clock_mean $::all_clock_pins]
  set gates {}
  foreach pin $ports {
    lassign [sta::sta_to_db_pin $pin] iterm
    set gate [::clock_gate_of [::clock_ancestors $iterm]]
    if {$gate ne ""} {
      dict lappend gates $gate [expr {[::clock_arrival $pin] - $mean}]
    }
  }
  set moved 0
  dict for {name offsets} $gates {
    set gate    [$block findInst $name]
    set clock   [$gate findITerm CLK]
    set arrival [::clock_arrival [::clock_sta_pin $clock]]
    set best    ""
    set fewest  [::gate_shift_misses $offsets 0.0 $tolerance]
    foreach inst [::clock_ancestors $clock] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set input   [$inst findITerm A]
      set advance [expr {$arrival - [::clock_arrival [::clock_sta_pin $input]]}]
      set misses  [::gate_shift_misses $offsets $advance $tolerance]
      if {$misses < $fewest} {
        set best   $input
        set fewest $misses
      }
    }
    if {$best eq ""} {
      continue
    }
    $clock disconnect
    $clock connect [$best getNet]
    incr moved
  }
  estimate_parasitics -placement
  utl::info FLW 941 "cts: $moved clock gates of late port registers moved up their branch"
}

# A late item moves to the nearest clock net of its own gate whose loads see
# the clock when it should. A leaf net that only clocks registers, all of
# its port registers late, has its buffer moved as a whole, and other late
# port registers move alone. Each move slows the net it joins, so the moves
# are repeated with a wider reach for those still late, and a round that
# leaves more port registers outside the aim is taken back.
proc ::rehang_late_ports {ports tolerance reaches} {
  set moved 0
  set added {}
  foreach reach $reaches {
    set before [::port_misses $ports $tolerance]
    set mean   [::clock_mean $::all_clock_pins]
    set taps   [::clock_taps]
    set round  {}
    set leaves {}
    foreach pin $ports {
      lassign [sta::sta_to_db_pin $pin] iterm
      dict lappend leaves [[$iterm getNet] getName] [list $pin [expr {[::clock_arrival $pin] - $mean}]]
    }
    dict for {name members} $leaves {
      set offsets [lmap member $members {lindex $member 1}]
      if {[tcl::mathfunc::min {*}$offsets] <= $tolerance} {
        continue
      }
      set net    [[ord::get_db_block] findNet $name]
      set driver [::cts_clock_source $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set registers_only 1
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![string match *DF* $master] && ![string match clkload* [[$iterm getInst] getName]]} {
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
      set best   [::clock_best_tap $taps $input $gate $wanted $tolerance $reach $added]
      if {$best eq ""} {
        continue
      }
      lappend round [list $input [$input getNet]]
      $input disconnect
      $input connect $best
      dict incr added [$best getName]
      dict set leaves $name {}
    }
    foreach pin $ports {
      lassign [sta::sta_to_db_pin $pin] iterm
      set offset [expr {[::clock_arrival $pin] - $mean}]
      if {$offset <= $tolerance || [llength [dict get $leaves [[$iterm getNet] getName]]] == 0} {
        continue
      }
      set gate [::clock_gate_of [::clock_ancestors $iterm]]
      set best [::clock_best_tap $taps $iterm $gate $mean $tolerance $reach $added]
      if {$best eq ""} {
        continue
      }
      lappend round [list $iterm [$iterm getNet]]
      $iterm disconnect
      $iterm connect $best
      dict incr added [$best getName]
    }
    estimate_parasitics -placement
    if {[::port_misses $ports $tolerance] > $before} {
      foreach move $round {
        lassign $move iterm net
        $iterm disconnect
        $iterm connect $net
      }
      estimate_parasitics -placement
      break
    }
    incr moved [llength $round]
  }
  utl::info FLW 939 "cts: $moved moves of late port registers and their leaf buffers to earlier clock nets"
}

proc ::delay_early_ports {ports tolerance buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set buffered 0
  for {set round 0} {$round < 4} {incr round} {
    set mean [::clock_mean $::all_clock_pins]
    set early {}
    foreach pin $ports {
      if {[::clock_arrival $pin] < $mean - $tolerance} {
        lappend early $pin
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach pin $early {
      lassign [sta::sta_to_db_pin $pin] iterm
      lassign [[$iterm getInst] getLocation] x y
      incr buffered
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_clock_$buffered -net_name port_clock_net_$buffered
      [$iterm getNet] setSigType CLOCK
      set buffer [[lindex [::clock_driver [$iterm getNet]] 0] getInst]
      [[$buffer findITerm A] getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
  }
  utl::info FLW 940 "cts: $buffered clock buffers ahead of early port registers"
}

set ::all_clock_pins [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins]
# The first and last registers of each scan chain, behind scan_in and
# before scan_out, count as port registers too.
set port_inputs  [get_ports {smp_valid smp_sof smp_data[*] dec_ready}]
set port_outputs [get_ports {smp_ready dec_valid dec_sof dec_data[*] scan_out[*]}]
set port_pins    [::port_registers $port_inputs $port_outputs [get_ports {scan_in[*]}]]

# A 30 ps aim leaves room for the routed clock wires within the 47 ps.
set mean [::report_port_skew $port_pins "cts: after the tree"]
::trim_port_delay $port_pins $mean 30.0
::report_port_skew $port_pins "cts: after the delay trim"
::shift_late_gates $port_pins 30.0
::report_port_skew $port_pins "cts: after the gate moves"
::rehang_late_ports $port_pins 30.0 {40.0 60.0 80.0}
::report_port_skew $port_pins "cts: after the moves"
::delay_early_ports $port_pins 30.0 BUFx4_ASAP7_75t_L
::report_port_skew $port_pins "cts: after the delays"

# ============================================================================
# Repair at both corners
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Vt mix of the logic cells, SLVT at most a quarter
set counts {L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts $vt
  }
}
set vt_total [expr {[dict get $counts L] + [dict get $counts SL]}]
puts [format "Vt mix: %d SLVT of %d cells (%.1f%%)" [dict get $counts SL] $vt_total \
  [expr {100.0 * [dict get $counts SL] / max(1, $vt_total)}]]
