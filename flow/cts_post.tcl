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

proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $iterm $x $y instance]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
    }
  }
  return {}
}

proc ::clock_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [::clock_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc ::clock_input_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set worst [expr {max($worst, [get_property [::clock_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

proc ::clock_stronger {master} {
  set name [$master getName]
  if {[regexp {^ICGx5_ASAP7_75t_(L|SL)$} $name -> vt]} {
    return ICGx8DC_ASAP7_75t_$vt
  }
  if {[regexp {^ICGx[1-4]p?[0-9]*(DC)?_ASAP7_75t_(L|SL)$} $name -> dc vt]} {
    return ICGx5_ASAP7_75t_$vt
  }
  if {[regexp {^BUFx([0-9]+)_ASAP7_75t_(L|SL)$} $name -> size vt]} {
    return BUFx16f_ASAP7_75t_$vt
  }
  return ""
}

proc ::clock_net_repair {limit buffer_cell compact} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set reach   [expr {round($compact * $dbu)}]
  set added   0
  set resized 0
  for {set round 0} {$round < 16} {incr round} {
    # Slews of nets behind a resized driver stayed stale without the reset
    estimate_parasitics -placement
    sta::delays_invalid
    set work {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 1} {
        continue
      }
      set driver [::clock_driver $net]
      if {$driver eq "" || [::clock_net_slew $net] <= $limit} {
        continue
      }
      # Upstream first, since a slow input edge slows every net below it
      if {[lindex $driver 3] eq "instance" && [::clock_input_slew [[lindex $driver 0] getInst]] > $limit} {
        continue
      }
      lappend work [list $net {*}$driver]
    }
    if {[llength $work] == 0} {
      break
    }

    set changed 0
    set resizes {}
    foreach item $work {
      lassign $item net driver dx dy kind
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $iterm $x $y]
        }
      }
      set xs {}
      set ys {}
      set far 0
      foreach load $loads {
        lassign $load iterm x y
        lappend xs $x
        lappend ys $y
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
      }
      set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

      # Weak driver beside its loads
      if {$far <= $reach} {
        if {$kind eq "instance"} {
          set inst   [$driver getInst]
          set master [::clock_stronger [$inst getMaster]]
          if {$master ne ""} {
            lappend resizes [list [$inst getName] $master]
            incr resized
            incr changed
          }
        }
        continue
      }

      # Halves along the longer side, or one group when compact
      if {[llength $loads] == 1 || ($width + $height) <= $reach} {
        set groups [list $loads]
      } else {
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      }

      foreach group $groups {
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach load $group {
          lassign $load iterm x y
          lappend pins [::clock_sta_pin $iterm]
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set spread 0
        foreach load $group {
          lassign $load iterm x y
          set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
        }
        # A compact group gets its buffer halfway from the driver
        if {$spread <= $reach / 2} {
          set cx [expr {($cx + $dx) / 2.0}]
          set cy [expr {($cy + $dy) / 2.0}]
        }
        incr added
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
          -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
          -buffer_name clock_repeater_$added -net_name clock_repeater_net_$added
        set output [[lindex [lindex $group 0] 0] getNet]
        $output setSigType CLOCK
        set buffer [[lindex [::clock_driver $output] 0] getInst]
        [[$buffer findITerm A] getNet] setSigType CLOCK
        incr changed
      }
    }
    # Resizing after the insertions keeps the parasitics consistent for them
    foreach resize $resizes {
      lassign $resize name master
      replace_cell [get_cells $name] $master
    }
    utl::info FLW 936 [format "cts: clock repair round %d, %d nets over %.0f ps" $round [llength $work] $limit]
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 937 "cts: clock repair added $added buffers and resized $resized drivers"
}

# The estimate sits 10 ps under the SDC limit for the routed wires.
::clock_net_repair 60.0 BUFx12_ASAP7_75t_L 30.0
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Port registers near the mean arrival
# ============================================================================

# The port registers are brought together, the early ones delayed toward
# the late ones, a clock buffer at a time. Note that sign-off holds each of
# them within 5% of the period (47 ps) of the mean arrival of all registers
# of the clock, which this step does not aim at: in run 5 they ended up to
# 152 ps after that mean.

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
  for {set round 0} {$round < 6} {incr round} {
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
      set buffer [[lindex [::clock_driver [$iterm getNet]] 0] getInst]
      [[$buffer findITerm A] getNet] setSigType CLOCK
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
