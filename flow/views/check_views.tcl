# ----------------------------------------------------------------------------
# check_views.tcl    Layers, pins and corners of the hand-off views
# ----------------------------------------------------------------------------

foreach name {VIEWS_LEF VIEWS_NETLIST VIEWS_LIB_SS VIEWS_LIB_FF VIEWS_FEED_POINTS
              VIEWS_KIT_TECH_LEF VIEWS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 971 "check views: $name is not set"
  }
  if {$name ne "VIEWS_REPORT" && ![file exists $::env($name)]} {
    utl::error FLW 972 "check views: $::env($name) is missing"
  }
}

set failures {}
set passes   {}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Returns the body of the group that opens at the first brace after start.
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "unbalanced group at $start"
}

# ============================================================================
# Layers of the kit
# ============================================================================

# Every layer that the kit stacks above M7 is forbidden in the abstract.
set kit_layers {}
foreach line [split [read_text $::env(VIEWS_KIT_TECH_LEF)] "\n"] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
    lappend kit_layers $layer
  }
}
set top_index [lsearch -exact $kit_layers M7]
if {$top_index < 0} {
  utl::error FLW 973 "check views: no M7 in $::env(VIEWS_KIT_TECH_LEF)"
}
set above_m7 [lrange $kit_layers [expr {$top_index + 1}] end]
if {[llength $above_m7] == 0} {
  utl::error FLW 974 "check views: the kit lists no layer above M7, so the check would prove nothing"
}

# ============================================================================
# Abstract
# ============================================================================

set macro ""
set pin   ""
set layer ""
set layers_used {}
set pin_rects {}
set pin_use {}
set line_number 0
foreach line [split [read_text $::env(VIEWS_LEF)] "\n"] {
  incr line_number
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    continue
  }
  if {$macro eq ""} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pin_rects $pin {}
    continue
  }
  if {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    continue
  }
  if {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $pin ne ""} {
    dict set pin_use $pin $use
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {![dict exists $layers_used $layer]} {
      dict set layers_used $layer $line_number
    }
    continue
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$pin ne ""} {
      dict lappend pin_rects $pin [list $layer $x1 $y1 $x2 $y2]
    }
    continue
  }
  if {[regexp {^\s*(VIA|POLYGON)\b} $line]} {
    lappend failures "LEF line $line_number: [string trim $line] is not read by this check"
  }
}

if {$macro ne "walleye_teq"} {
  lappend failures "LEF holds macro '$macro', not walleye_teq"
}
set layer_failures [llength $failures]
foreach layer [dict keys $layers_used] {
  if {$layer in $above_m7} {
    lappend failures "LEF line [dict get $layers_used $layer]: layer $layer is above M7"
  } elseif {$layer ni $kit_layers} {
    lappend failures "LEF line [dict get $layers_used $layer]: layer $layer is unknown to the kit"
  }
}
if {![dict exists $layers_used M7]} {
  lappend failures "LEF uses no M7, so the feed points cannot be pins"
}
if {[llength $failures] == $layer_failures} {
  lappend passes "LEF layers, none above M7: [join [lsort [dict keys $layers_used]] { }]"
}

# The seven-metal set-up must read the abstract as a block.
if {[catch {read_lef $::env(TECH_LEF)} message] || [catch {read_lef $::env(VIEWS_LEF)} message]} {
  lappend failures "LEF does not read on the seven-metal set-up: $message"
} else {
  set master [[ord::get_db] findMaster walleye_teq]
  if {$master eq "NULL" || ![$master isBlock]} {
    lappend failures "LEF read gives no block walleye_teq"
  } else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend passes [format "LEF reads on the seven-metal set-up, block %.3f x %.3f um, %d pins" \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [llength [$master getMTerms]]]
  }
}

# Supply pins, one square on M7 at each feed point and nowhere else
set net_name ""
set points {}
foreach line [split [read_text $::env(VIEWS_FEED_POINTS)] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
    dict lappend points $net_name [list $layer $x $y]
  } elseif {[string first {["} $line] >= 0} {
    lappend failures "unparsed feed point line: $line"
  }
}
foreach {net_name use} {VDD POWER VSS GROUND} {
  if {![dict exists $points $net_name]} {
    lappend failures "no $net_name feed points in $::env(VIEWS_FEED_POINTS)"
    continue
  }
  if {![dict exists $pin_rects $net_name]} {
    lappend failures "LEF has no $net_name pin"
    continue
  }
  if {![dict exists $pin_use $net_name] || [dict get $pin_use $net_name] ne $use} {
    lappend failures "LEF pin $net_name is not USE $use"
  }
  set rects [dict get $pin_rects $net_name]
  set covered 0
  foreach point [dict get $points $net_name] {
    lassign $point point_layer x y
    set hits 0
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      if {$layer eq $point_layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        incr hits
      }
    }
    if {$hits == 0} {
      lappend failures "$net_name feed point ($x, $y) has no pin on $point_layer"
    } else {
      incr covered
    }
  }
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    set inside 0
    foreach point [dict get $points $net_name] {
      lassign $point point_layer x y
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        incr inside
      }
    }
    if {$layer ne "M7" || $inside != 1} {
      lappend failures "$net_name pin shape $layer ($x1 $y1 $x2 $y2) holds $inside feed points"
    }
  }
  lappend passes [format "%s: %d of %d feed points are M7 pins, %d shapes" \
    $net_name $covered [llength [dict get $points $net_name]] [llength $rects]]
}

# Signal pins against the ports of the netlist
set ports {}
foreach line [split [read_text $::env(VIEWS_NETLIST)] "\n"] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*wire\b} $line]} {
    break
  }
}
if {[llength $ports] == 0} {
  lappend failures "no ports read from $::env(VIEWS_NETLIST)"
}
set signal_pins [lsearch -all -inline -not -regexp [dict keys $pin_rects] {^(VDD|VSS)$}]
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend failures "port $port has no LEF pin"
  } elseif {[llength [dict get $pin_rects $port]] == 0} {
    lappend failures "LEF pin $port has no shape"
  }
}
foreach pin $signal_pins {
  if {$pin ni $ports} {
    lappend failures "LEF pin $pin is no port of the netlist"
  }
}
lappend passes "signal pins: [llength $signal_pins] in the LEF, [llength $ports] netlist ports"

# ============================================================================
# Timing models
# ============================================================================

# Each model is read by the timer, and the clock-to-output of one port is
# compared across the corners, entry by entry of its load table. FF cells
# take about 0.6 of the SS delay. A fast model written in a session that
# also held the slow corner came out within 1% of the slow one, so the fast
# figure must stay below 0.8 of the slow one.
set corner_ratio 0.8
set check_port   dec_valid
set check_clock  clk_core
set tables {}
foreach {corner path} [list ss $::env(VIEWS_LIB_SS) ff $::env(VIEWS_LIB_FF)] {
  set text [read_text $path]
  if {![string match "/\* Generated by *" $text]} {
    lappend failures "[file tail $path] does not begin with its generated line"
  }
  if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library]} {
    lappend failures "[file tail $path] names no library"
    continue
  }
  if {[catch {read_liberty $path} message]} {
    lappend failures "[file tail $path] does not read: $message"
    continue
  }
  if {[llength [get_lib_cells -quiet $library/walleye_teq]] != 1} {
    lappend failures "[file tail $path] has no cell walleye_teq"
  }
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    dict set tables $corner voltage $voltage
  } else {
    lappend failures "[file tail $path] gives no nominal voltage"
  }
  dict set tables $corner clocked [regexp -all {timing_type\s*:\s*rising_edge;} $text]

  set start [string first "pin(\"$check_port\")" $text]
  if {$start < 0} {
    lappend failures "[file tail $path] has no pin $check_port"
    continue
  }
  set body [group_body $text $start]
  set offset 0
  while {[set at [string first "timing()" $body $offset]] >= 0} {
    set arc [group_body $body $at]
    set offset [expr {$at + [string length $arc]}]
    if {![regexp "related_pin\\s*:\\s*\"$check_clock\"" $arc] || ![regexp {timing_type\s*:\s*rising_edge;} $arc]} {
      continue
    }
    foreach table {cell_rise cell_fall} {
      set table_at [string first "$table\(" $arc]
      if {$table_at < 0 || ![regexp {index_1\("([^"]*)"\);\s*values\("([^"]*)"\)} [group_body $arc $table_at] -> index values]} {
        lappend failures "[file tail $path]: no $table table from $check_clock to $check_port"
        continue
      }
      dict set tables $corner $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
  }
}

if {[dict exists $tables ss voltage] && [dict exists $tables ff voltage]} {
  if {[dict get $tables ss voltage] >= [dict get $tables ff voltage]} {
    lappend failures "SS model at [dict get $tables ss voltage] V is not below FF at [dict get $tables ff voltage] V"
  }
  if {[dict get $tables ss clocked] != [dict get $tables ff clocked]} {
    lappend failures "clocked output arcs differ: [dict get $tables ss clocked] at SS, [dict get $tables ff clocked] at FF"
  }
}
foreach table {cell_rise cell_fall} {
  if {![dict exists $tables ss $table] || ![dict exists $tables ff $table]} {
    lappend failures "$check_clock to $check_port $table is missing at one corner"
    continue
  }
  lassign [dict get $tables ss $table] ss_index ss_values
  lassign [dict get $tables ff $table] ff_index ff_values
  if {$ss_index ne $ff_index || [llength $ss_values] != [llength $ss_index] || [llength $ff_values] != [llength $ff_index]} {
    lappend failures "$check_port $table tables have different load axes, compare them by hand"
    continue
  }
  set table_failures [llength $failures]
  foreach load $ss_index slow $ss_values fast $ff_values {
    if {!($fast > 0 && $fast < $corner_ratio * $slow)} {
      lappend failures "$check_port $table at $load fF: FF $fast ps is not below $corner_ratio of SS $slow ps"
    }
  }
  if {[llength $failures] > $table_failures} {
    continue
  }
  lappend passes [format "%s %s at %s fF: SS %.1f ps, FF %.1f ps (%.2f)" $check_port $table \
    [lindex $ss_index 0] [lindex $ss_values 0] [lindex $ff_values 0] \
    [expr {[lindex $ff_values 0] / [lindex $ss_values 0]}]]
}

# ============================================================================
# Verdict
# ============================================================================

foreach line $passes {
  puts "PASS $line"
}
foreach line $failures {
  puts "FAIL $line"
}
if {[llength $failures]} {
  puts "VIEWS CHECK FAIL ([llength $failures] findings)"
  exit 1
}

# The report is written only on a pass, since make takes it as the target.
set channel [open $::env(VIEWS_REPORT) w]
foreach line $passes {
  puts $channel "PASS $line"
}
puts $channel "VIEWS CHECK PASS"
close $channel
puts "VIEWS CHECK PASS ($::env(VIEWS_REPORT))"
