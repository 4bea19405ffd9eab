# ----------------------------------------------------------------------------
# cts_post.tcl    SRAM clocks, constraints and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Each SRAM clock pin joins the leaf net of its own clock that is driven
# nearest to it, so it is clocked with the registers around it.
proc ::cts_clock_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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
# Port registers near the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival at the port registers,
# and sign-off holds each of them within 5% of the period (47 ps) of that
# mean. Some port registers sit on leaves fed over long wires and arrive up
# to 85 ps after the rest, and neither a nearer leaf nor a repeater brought
# them earlier. The others are therefore delayed toward them, a clock buffer
# at a time.

proc ::port_registers {inputs outputs} {
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -scenes slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set pins [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -scenes slow \
                  -group_path_count 100000 -endpoint_path_count 1000] {
    set pin [get_property $path startpoint]
    dict set pins [get_full_name [get_cells -of_objects $pin]] 1
  }
  # Clock gates end enable paths from the ports too, but they are no port
  # registers, and a buffer ahead of one would delay its whole branch.
  set clocks {}
  foreach name [dict keys $pins] {
    if {![string match *DF* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      lappend clocks $pin
    }
  }
  return $clocks
}

proc ::clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc ::balance_port_registers {inputs outputs spread buffer_cell} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set pins     [::port_registers $inputs $outputs]
  set arrivals [::clock_arrivals $pins]
  set goal     [expr {[tcl::mathfunc::max {*}$arrivals] - $spread}]
  set buffered 0
  for {set round 0} {$round < 3} {incr round} {
    set early {}
    foreach pin $pins arrival $arrivals {
      if {$arrival < $goal - 20.0} {
        lappend early $pin
      }
    }
    foreach pin $early {
      lassign [sta::sta_to_db_pin $pin] iterm
      lassign [[$iterm getInst] getLocation] x y
      incr buffered
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_clock_$buffered -net_name port_clock_net_$buffered
      [$iterm getNet] setSigType CLOCK
    }
    if {[llength $early] == 0} {
      break
    }
    estimate_parasitics -placement
    set arrivals [::clock_arrivals $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    utl::info FLW 933 [format "cts: port registers round %d, %d buffered, %.1f to %.1f ps around the mean of %.1f ps" \
      $round [llength $early] [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean]
  }
  utl::info FLW 934 "cts: [llength $pins] port registers, $buffered clock buffers added"
}

set port_inputs  [get_ports {smp_valid smp_sof smp_data[*] dec_ready}]
set port_outputs [get_ports {smp_ready dec_valid dec_sof dec_data[*]}]
# Registers more than 65 ps ahead of the latest port register get a BUFx4
# at their clock pin each round, which brings them toward the late ones.
if {[catch {::balance_port_registers $port_inputs $port_outputs 45.0 BUFx4_ASAP7_75t_L} message]} {
  utl::warn FLW 935 "cts: port register balancing stopped: $message"
}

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
