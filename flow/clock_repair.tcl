# ----------------------------------------------------------------------------
# clock_repair.tcl    Clock nets to the clock-path slew limit
# ----------------------------------------------------------------------------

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

# Worst slew on a clock net, its driver's output pin included
proc ::clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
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

# One clock net over the limit: a driver next to its loads is made
# stronger (returned for the caller to resize), a far one, or one already
# at the strongest cell, gets buffers that take its loads in one or two
# groups.
proc ::clock_split_net {net driver dx dy kind reach buffer_cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
  if {$far <= $reach && $kind eq "instance"} {
    set inst   [$driver getInst]
    set master [::clock_stronger [$inst getMaster]]
    if {$master ne "" && $master ne [[$inst getMaster] getName]} {
      return [list resize [$inst getName] $master]
    }
  }
  # A short net that the strongest driver leaves slow is the load pin's
  # own capacitance, which a buffer would not change.
  if {$far <= $reach / 4} {
    return {}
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

  set added {}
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
    incr ::clock_split_count
    set name ${prefix}_$::clock_split_count
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
      -buffer_name $name -net_name ${prefix}_net_$::clock_split_count
    set output [[lindex [lindex $group 0] 0] getNet]
    $output setSigType CLOCK
    set buffer [[lindex [::clock_driver $output] 0] getInst]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    lappend added $name
  }
  return [list insert {*}$added]
}

# Clock nets over the limit. Upstream ones go first, since a slow input
# edge slows every net below it, unless all are taken at once.
proc ::clock_nets_over {limit {upstream_first 1}} {
  set work {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 1} {
      continue
    }
    set driver [::clock_driver $net]
    if {$driver eq "" || [::clock_net_slew $net] <= $limit} {
      continue
    }
    if {$upstream_first && [lindex $driver 3] eq "instance" && [::clock_input_slew [[lindex $driver 0] getInst]] > $limit} {
      continue
    }
    lappend work [list $net {*}$driver]
  }
  return $work
}

set ::clock_split_count 0

proc ::clock_net_repair {limit buffer_cell compact parasitics} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set reach   [expr {round($compact * $dbu)}]
  set added   0
  set resized 0
  set last    -1
  for {set round 0} {$round < 16} {incr round} {
    # Slews of nets behind a resized driver stayed stale without the reset
    estimate_parasitics -$parasitics
    sta::delays_invalid
    set work [::clock_nets_over $limit]
    if {[llength $work] == 0} {
      break
    }
    # A round that leaves as many nets over as the one before is splitting
    # the same nets again: each split of one compact group puts a buffer
    # halfway to it, so the nets grew chains of repeaters that added their
    # delay to the branch and none of its slew. The repair stops there and
    # names the nets it leaves.
    if {$last >= 0 && [llength $work] >= $last} {
      foreach item $work {
        set net [lindex $item 0]
        utl::info FLW 942 [format "cts: clock net %s left at %.1f ps" [$net getName] [::clock_net_slew $net]]
      }
      break
    }
    set last [llength $work]

    set changed 0
    set resizes {}
    foreach item $work {
      lassign $item net driver dx dy kind
      set result [::clock_split_net $net $driver $dx $dy $kind $reach $buffer_cell clock_repeater]
      if {[lindex $result 0] eq "resize"} {
        lappend resizes [lrange $result 1 2]
        incr resized
        incr changed
      } elseif {[lindex $result 0] eq "insert"} {
        incr added   [expr {[llength $result] - 1}]
        incr changed [expr {[llength $result] - 1}]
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
