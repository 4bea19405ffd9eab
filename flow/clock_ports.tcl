# ----------------------------------------------------------------------------
# clock_ports.tcl    Port registers and clock taps of the built tree
# ----------------------------------------------------------------------------

# Driver pin of a net
proc ::cts_clock_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock pins of the registers that a port reaches or that reach a port.
# Scan inputs reach their chain's first register through buffers only, and
# the functional mode holds that path off, so it is followed by connection.
proc ::port_registers {inputs outputs {scan_inputs {}}} {
  set pins {}
  foreach port $scan_inputs {
    set loads [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction==input"]
    while {[llength $loads] > 0} {
      set next {}
      foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
          set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
          lappend next {*}[get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
          dict set pins [get_full_name $cell] 1
        }
      }
      set loads $next
    }
  }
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
  # registers, and the register port's chain end is on clk_reg.
  set core {}
  foreach cell [all_registers -clock [get_clocks clk_core] -edge_triggered] {
    dict set core [get_full_name $cell] 1
  }
  set clocks {}
  foreach name [dict keys $pins] {
    if {![string match *DF* [get_property [get_cells $name] ref_name]] || ![dict exists $core $name]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      lappend clocks $pin
    }
  }
  return $clocks
}

proc ::clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ::clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [::clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock buffers and gates from a register clock pin up to the port
proc ::clock_ancestors {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [::cts_clock_source $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

proc ::clock_gate_of {inst_chain} {
  foreach inst $inst_chain {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return ""
}

# Buffered clock nets with room for a few more loads, each with the earliest
# arrival at its loads, its driver location and its clock gate
proc ::clock_taps {} {
  set block [ord::get_db_block]
  set taps  {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [::cts_clock_source $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || $loads > 24} {
      continue
    }
    set earliest ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [::clock_arrival [::clock_sta_pin $iterm]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net $earliest $x $y [::clock_gate_of [::clock_ancestors $driver]]]
  }
  return $taps
}

proc ::clock_best_tap {taps iterm gate wanted tolerance reach added} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] px py
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net earliest x y tap_gate
    if {$tap_gate ne $gate || $net eq [$iterm getNet]} {
      continue
    }
    if {$earliest < $wanted - $tolerance || $earliest > $wanted + 5.0} {
      continue
    }
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $reach * $dbu} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc ::port_misses {ports tolerance} {
  set mean   [::clock_mean $::all_clock_pins]
  set misses 0
  foreach pin $ports {
    if {abs([::clock_arrival $pin] - $mean) > $tolerance} {
      incr misses
    }
  }
  return $misses
}

proc ::report_port_skew {ports label} {
  set mean [::clock_mean $::all_clock_pins]
  set offsets [lmap pin $ports {expr {[::clock_arrival $pin] - $mean}}]
  set over 0
  foreach offset $offsets {
    if {abs($offset) > 47.15} {
      incr over
    }
  }
  utl::info FLW 933 [format "%s, %d port registers %.1f to %.1f ps around the mean of %.1f ps, %d over 47.2 ps" \
    $label [llength $ports] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $over]
  return $mean
}
