# ----------------------------------------------------------------------------
# check_abstract.tcl    LEF abstract against the routed database
# ----------------------------------------------------------------------------

foreach name {ABSTRACT_ODB ABSTRACT_LEF ABSTRACT_NETLIST ABSTRACT_FEED_POINTS
              ABSTRACT_SIGNOFF_FEED_POINTS ABSTRACT_TECH_LEF ABSTRACT_KIT_TECH_LEF ABSTRACT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "check abstract: $name is not set"
    exit 1
  }
  if {$name ne "ABSTRACT_REPORT" && ![file exists $::env($name)]} {
    puts stderr "check abstract: $::env($name) is missing"
    exit 1
  }
}

set failures {}
set passes   {}
set metals   {M1 M2 M3 M4 M5 M6 M7}

# The keep-out is one fifth of the core in each direction at its northeast
# corner, and its M1 to M4 obstructions run on to the die edge.
set keep_out_share 0.2
set keep_out_layers {M1 M2 M3 M4}

proc fail {text} {
  lappend ::failures $text
}

proc pass {text} {
  lappend ::passes $text
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0] [um $y0]) to ([um $x1] [um $y1])"
}

# True when the rectangles cover the target box with no gap.
proc covers {rects target} {
  lassign $target tx0 ty0 tx1 ty1
  set xs [list $tx0 $tx1]
  set ys [list $ty0 $ty1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $tx0 && $x < $tx1} { lappend xs $x }
    }
    foreach y [list $y0 $y1] {
      if {$y > $ty0 && $y < $ty1} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set hit 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $cx && $cx <= $x1 && $y0 <= $cy && $cy <= $y1} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

proc edge_of {box width height} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 == 0}       { lappend edges WEST }
  if {$x1 == $width}  { lappend edges EAST }
  if {$y0 == 0}       { lappend edges SOUTH }
  if {$y1 == $height} { lappend edges NORTH }
  if {[llength $edges] != 1} {
    return "none"
  }
  return [lindex $edges 0]
}

# Feed points of a TOML file as {net {{layer x y} ...}}
proc feed_points {path} {
  set points {}
  set net ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
      continue
    }
    if {[regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
      dict lappend points $net [list $layer [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
    } elseif {[string first {["} $line] >= 0} {
      fail "[file tail $path]: unparsed feed point line: [string trim $line]"
    }
  }
  return $points
}

# Distinct values of one coordinate, and their steps
proc steps {values} {
  set values [lsort -integer -unique $values]
  set found {}
  for {set i 1} {$i < [llength $values]} {incr i} {
    lappend found [expr {[lindex $values $i] - [lindex $values $i-1]}]
  }
  return [lsort -integer -unique $found]
}

# ============================================================================
# Database
# ============================================================================

read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "die does not start at the origin: [box_text [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
}
set width  [$die xMax]
set height [$die yMax]
set die_box [list 0 0 $width $height]

set db_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set db_pins $name [list [$bterm getIoType] [$bterm getSigType] $boxes]
}

# M7 straps of each supply, for the width of its pins
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "database has no $net_name net"
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Keep-out from the core, as the floorplan draws it
set keep_out [list \
  [expr {[$core xMax] - round($keep_out_share * [$core dx])}] \
  [expr {[$core yMax] - round($keep_out_share * [$core dy])}] \
  $width $height]
foreach layer $keep_out_layers {
  set rects {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![covers $rects $keep_out]} {
    fail "database: $layer obstructions do not cover the keep-out [box_text $keep_out]"
  }
}

# ============================================================================
# Layers of the LEF text
# ============================================================================

# A layer that the seven-metal technology lacks would be dropped by the LEF
# reader with a warning, so the text is checked against both stacks first.
proc lef_layers {path} {
  set found {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
      lappend found $layer
    }
  }
  return $found
}
set kit_layers   [lef_layers $::env(ABSTRACT_KIT_TECH_LEF)]
set seven_layers [lef_layers $::env(ABSTRACT_TECH_LEF)]
set top_index    [lsearch -exact $kit_layers M7]
set above_m7     [lrange $kit_layers [expr {$top_index + 1}] end]
if {$top_index < 0 || [llength $above_m7] == 0} {
  puts stderr "check abstract: the kit LEF lists no layer above M7, so the check would prove nothing"
  exit 1
}
foreach layer $above_m7 {
  if {$layer in $seven_layers} {
    fail "seven-metal technology LEF still has $layer"
  }
}

set used {}
set line_number 0
foreach line [split [read_text $::env(ABSTRACT_LEF)] "\n"] {
  incr line_number
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && ![dict exists $used $layer]} {
    dict set used $layer $line_number
  }
  if {[regexp {^\s*(VIA|POLYGON)\b} $line]} {
    fail "LEF line $line_number: [string trim $line] is not read by this check"
  }
}
set layer_failures [llength $failures]
dict for {layer line_number} $used {
  if {$layer in $above_m7} {
    fail "LEF line $line_number: layer $layer is above M7"
  } elseif {$layer ni $seven_layers} {
    fail "LEF line $line_number: layer $layer is not in the seven-metal technology"
  }
}
if {[llength $failures] == $layer_failures} {
  pass "layers: [join [lsort [dict keys $used]] { }], none above M7 ([join $above_m7 {, }] absent)"
}

# ============================================================================
# Abstract as the LEF reader sees it
# ============================================================================

if {[catch {read_lef $::env(ABSTRACT_LEF)} message]} {
  puts stderr "check abstract: $::env(ABSTRACT_LEF) does not read: $message"
  exit 1
}
set master [[ord::get_db] findMaster walleye_teq]
if {$master eq "NULL" || ![$master isBlock]} {
  puts stderr "check abstract: the LEF gives no block walleye_teq"
  exit 1
}

# Outline
lassign [$master getOrigin] origin_x origin_y
if {[$master getWidth] != $width || [$master getHeight] != $height || $origin_x != 0 || $origin_y != 0} {
  fail "outline [um [$master getWidth]] x [um [$master getHeight]] um at ([um $origin_x] [um $origin_y]),\
    database die [um $width] x [um $height] um"
} else {
  pass "outline [um $width] x [um $height] um, as the die"
}

set lef_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $boxes]
}

# ============================================================================
# Signal pins
# ============================================================================

set edges {}
set pin_failures [llength $failures]
dict for {name entry} $db_pins {
  if {$name in {VDD VSS}} {
    continue
  }
  lassign $entry direction - db_boxes
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of the database is not in the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction - lef_boxes
  if {$lef_direction ne $direction} {
    fail "pin $name is $lef_direction in the LEF, $direction in the database"
  }
  if {[llength $db_boxes] != 1 || [llength $lef_boxes] != 1} {
    fail "pin $name has [llength $lef_boxes] LEF shapes and [llength $db_boxes] database shapes, one each expected"
    continue
  }
  set lef_layer [lindex $lef_boxes 0 0]
  set db_layer  [lindex $db_boxes 0 0]
  set lef_box [lrange [lindex $lef_boxes 0] 1 end]
  set db_box  [lrange [lindex $db_boxes 0] 1 end]
  set lef_edge [edge_of $lef_box $width $height]
  set db_edge  [edge_of $db_box $width $height]
  if {$lef_layer ne $db_layer || $lef_box ne $db_box} {
    fail "pin $name: LEF $lef_layer [box_text $lef_box], database $db_layer [box_text $db_box]"
  } elseif {$lef_edge ne $db_edge || $lef_edge eq "none"} {
    fail "pin $name: LEF edge $lef_edge, database edge $db_edge"
  } else {
    dict incr edges "$lef_edge $lef_layer"
  }
}
dict for {name entry} $lef_pins {
  if {![dict exists $db_pins $name]} {
    fail "LEF pin $name is no port of the database"
  }
}
if {[llength $failures] == $pin_failures} {
  set counts {}
  foreach key [lsort [dict keys $edges]] {
    lappend counts "$key [dict get $edges $key]"
  }
  pass "signal pins: [expr {[dict size $db_pins] - 2}] by name, direction, layer and box ([join $counts {, }])"
}

# Netlist ports
set ports {}
foreach line [split [read_text $::env(ABSTRACT_NETLIST)] "\n"] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> - high low name]} {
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
set signal_names [lsort [lsearch -all -inline -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]]
if {[lsort $ports] ne $signal_names} {
  fail "netlist ports ([llength $ports]) differ from the LEF signal pins ([llength $signal_names])"
} else {
  pass "netlist: [llength $ports] ports, as the LEF signal pins"
}

# ============================================================================
# Supply pins at the feed points
# ============================================================================

set points  [feed_points $::env(ABSTRACT_FEED_POINTS)]
set signoff [feed_points $::env(ABSTRACT_SIGNOFF_FEED_POINTS)]
set grids   {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  set supply_failures [llength $failures]
  if {![dict exists $points $net_name]} {
    fail "no $net_name feed points from the database"
    continue
  }
  set net_points [lsort [dict get $points $net_name]]
  if {![dict exists $signoff $net_name] || [lsort [dict get $signoff $net_name]] ne $net_points} {
    fail "$net_name feed points of the database differ from those of sign-off ([file tail $::env(ABSTRACT_SIGNOFF_FEED_POINTS)])"
  }
  if {![dict exists $lef_pins $net_name]} {
    fail "LEF has no $net_name pin"
    continue
  }
  lassign [dict get $lef_pins $net_name] direction sig_type rects
  if {$sig_type ne $use} {
    fail "LEF pin $net_name is $sig_type, not $use"
  }
  if {[llength $rects] != [llength $net_points]} {
    fail "$net_name has [llength $rects] LEF pin shapes for [llength $net_points] feed points"
  }

  # Each point in exactly one square on M7, centred on it and as wide as the strap
  foreach point $net_points {
    lassign $point point_layer x y
    set hits {}
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if {$layer eq $point_layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        lappend hits $rect
      }
    }
    if {[llength $hits] != 1} {
      fail "$net_name feed point ([um $x] [um $y]) lies in [llength $hits] LEF pin shapes"
      continue
    }
    lassign [lindex $hits 0] layer x0 y0 x1 y1
    set strap {}
    foreach candidate [dict get $straps $net_name] {
      lassign $candidate sx0 sy0 sx1 sy1
      if {$sx0 <= $x && $x <= $sx1 && $sy0 <= $y && $y <= $sy1} {
        set strap $candidate
      }
    }
    if {$strap eq ""} {
      fail "$net_name feed point ([um $x] [um $y]) is on no M7 strap of the database"
      continue
    }
    lassign $strap sx0 - sx1 -
    if {$x0 != $sx0 || $x1 != $sx1 || abs(($y0 + $y1) - 2 * $y) > 1 || ($y1 - $y0) != ($x1 - $x0)} {
      fail "$net_name pin [box_text [list $x0 $y0 $x1 $y1]] is not the strap-wide square at ([um $x] [um $y])"
    }
  }
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$layer ne "M7"} {
      fail "$net_name pin shape on $layer [box_text [list $x0 $y0 $x1 $y1]]"
    }
  }

  # Grid of the points
  set xs {}
  set ys {}
  foreach point $net_points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set x_steps [steps $xs]
  set y_steps [steps $ys]
  if {[llength $x_steps] != 1 || [llength $y_steps] != 1} {
    fail "$net_name feed points are on no regular grid (x steps [join [lmap s $x_steps {um $s}] {, }],\
      y steps [join [lmap s $y_steps {um $s}] {, }])"
  } elseif {[llength [lsort -unique $xs]] * [llength [lsort -unique $ys]] != [llength $net_points]} {
    fail "$net_name feed points leave holes in their grid"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  dict set grids $net_name [list [lindex $xs 0] [lindex $ys 0] [lindex $x_steps 0] [lindex $y_steps 0]]
  if {[llength $failures] == $supply_failures} {
    pass [format "%s: %d M7 pins, one strap-wide square at each feed point, pitch %s x %s um, first at (%s %s), as sign-off" \
      $net_name [llength $net_points] [um [lindex $x_steps 0]] [um [lindex $y_steps 0]] [um [lindex $xs 0]] [um [lindex $ys 0]]]
  }
}
if {[dict exists $grids VDD] && [dict exists $grids VSS]} {
  lassign [dict get $grids VDD] vdd_x vdd_y vdd_pitch_x vdd_pitch_y
  lassign [dict get $grids VSS] vss_x vss_y vss_pitch_x vss_pitch_y
  if {$vdd_pitch_x != $vss_pitch_x || $vdd_pitch_y != $vss_pitch_y} {
    fail "VDD pitch [um $vdd_pitch_x] x [um $vdd_pitch_y] um and VSS pitch [um $vss_pitch_x] x [um $vss_pitch_y] um differ"
  } else {
    pass "VSS grid offset from VDD: [um [expr {($vss_x - $vdd_x) % $vdd_pitch_x}]] um east,\
      [um [expr {($vss_y - $vdd_y) % $vdd_pitch_y}]] um north"
  }
}

# ============================================================================
# Obstructions
# ============================================================================

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstruction_failures [llength $failures]
foreach layer $metals {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {![covers $rects $die_box]} {
    fail "$layer obstructions do not cover the outline"
  }
}
foreach layer $keep_out_layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {![covers $rects $keep_out]} {
    fail "$layer obstructions do not cover the keep-out [box_text $keep_out]"
  }
}
if {[llength $failures] == $obstruction_failures} {
  pass "obstructions: M1 to M7 over the whole outline, M1 to M4 over the keep-out [box_text $keep_out]"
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
  puts "ABSTRACT CHECK FAIL ([llength $failures] findings)"
  exit 1
}

# The report is written only on a pass, since make takes it as the target.
set channel [open $::env(ABSTRACT_REPORT) w]
foreach line $passes {
  puts $channel "PASS $line"
}
puts $channel "ABSTRACT CHECK PASS"
close $channel
puts "ABSTRACT CHECK PASS"
