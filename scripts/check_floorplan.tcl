# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin, macro, scan and layer check
# ----------------------------------------------------------------------------

# Runs as an ORFS RUN_SCRIPT on RESULTS_DIR, or standalone with
# FLOORPLAN_ODB, ODB, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER set.

# ============================================================================
# Targets
# ============================================================================

set target_utilization 52.0
set utilization_band    2.5
set aspect_ratio        1.6
set aspect_band         0.01
set keep_out_share      0.2
set scan_chains         8
set channel_min         5.0
set bottom_layer        M2
set top_layer           M7
set macro_counts        {fakeram_256x128 14 fakeram7_64x28 8}
set pin_sides {
  smp_      WEST
  dec_      EAST
  reg_      SOUTH
  scan_     SOUTH
  test_mode SOUTH
  clk_      SOUTH
  rst_      SOUTH
}

# ============================================================================
# Inputs
# ============================================================================

if {[info exists ::env(RESULTS_DIR)]} {
  if {![info exists ::env(FLOORPLAN_ODB)]} { set ::env(FLOORPLAN_ODB) $::env(RESULTS_DIR)/2_1_floorplan.odb }
  if {![info exists ::env(ODB)]} { set ::env(ODB) $::env(RESULTS_DIR)/3_3_place_gp.odb }
}
foreach name {FLOORPLAN_ODB ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "check_floorplan: $name is not set"
    exit 1
  }
}
foreach name {FLOORPLAN_ODB ODB} {
  if {![file readable $::env($name)]} {
    puts stderr "check_floorplan: cannot read $::env($name)"
    exit 1
  }
}

set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL  $text"
}

proc pass {text} {
  puts "pass  $text"
}

proc judge {ok text} {
  if {$ok} { pass $text } else { fail $text }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc physical_only {master} {
  set name [$master getName]
  return [expr {[string match TAPCELL* $name] || [string match FILLER* $name]
                || [string match DECAP* $name] || [$master getType] eq "CORE_WELLTAP"}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# ============================================================================
# Utilization at floorplan
# ============================================================================

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} { continue }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "utilization at floorplan %.2f%%, target %.0f +- %.1f" $utilization $target_utilization $utilization_band]

# ============================================================================
# Outline
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set ratio [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($ratio - $aspect_ratio) <= $aspect_band}] \
  [format "die %s x %s um, %.3f:1 with the long side east-west" [um [$die dx]] [um [$die dy]] $ratio]

# ============================================================================
# Keep-out
# ============================================================================

set keep_x0 [expr {[$core xMax] - round($keep_out_share * [$core dx])}]
set keep_y0 [expr {[$core yMax] - round($keep_out_share * [$core dy])}]
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
set keep_text "keep-out ([um $keep_x0] [um $keep_y0]) to ([um $keep_x1] [um $keep_y1])"

proc in_keep_out {x0 y0 x1 y1} {
  return [expr {$x0 < $::keep_x1 && $x1 > $::keep_x0 && $y0 < $::keep_y1 && $y1 > $::keep_y0}]
}

# A blockage may differ from the computed box by rounding (2 nm)
proc covers {box} {
  return [expr {[$box xMin] <= $::keep_x0 + 2 && [$box yMin] <= $::keep_y0 + 2
                && [$box xMax] >= $::keep_x1 - 2 && [$box yMax] >= $::keep_y1 - 2}]
}

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [plain_name $inst]
  }
}
judge [expr {[llength $intruders] == 0}] \
  "$keep_text holds no cell ([llength $intruders] found[expr {[llength $intruders] ? ", [lrange $intruders 0 4]" : ""}])"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
judge $placement_blocked "keep-out has a hard placement blockage"

set low_layers {M1 M2 M3 M4}
foreach layer $low_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers $box]} { set blocked 1 }
  }
  judge $blocked "keep-out has a routing blockage on $layer"
}

set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr rows_inside }
}
judge [expr {$rows_inside == 0}] "keep-out has no rows ($rows_inside found)"

# Signal routing and supply wires on M1 to M4
set low_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $low_layers && [in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr low_shapes
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $low_layers && [in_keep_out [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          incr low_shapes
        }
      }
    }
  }
}
judge [expr {$low_shapes == 0}] "keep-out has no M1 to M4 wire ($low_shapes shapes)"

# ============================================================================
# Pins
# ============================================================================

proc side_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return WEST }
  if {[$box xMax] >= [$die xMax]} { return EAST }
  if {[$box yMin] <= [$die yMin]} { return SOUTH }
  if {[$box yMax] >= [$die yMax]} { return NORTH }
  return INSIDE
}

set misplaced {}
set unplaced {}
set checked 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} { continue }
  set name [$term getName]
  set wanted ""
  foreach {prefix side} $pin_sides {
    if {[string match "${prefix}*" $name]} { set wanted $side }
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  incr checked
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side [side_of $box]
      if {$wanted eq "" || $side ne $wanted} {
        lappend misplaced "$name on $side"
      } elseif {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                || ($side eq "EAST" && [$box yMax] > $keep_y0)} {
        lappend misplaced "$name beside the keep-out"
      }
    }
  }
}
judge [expr {[llength $unplaced] == 0}] "every signal port placed ([llength $unplaced] not: [lrange $unplaced 0 4])"
judge [expr {[llength $misplaced] == 0 && $checked > 0}] \
  "$checked ports on their sides ([llength $misplaced] not: [lrange $misplaced 0 4])"

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach {master count} $macro_counts {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} { incr found }
  }
  judge [expr {$found == $count}] "$found of $count $master"
}

set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

set problems [dict create fixed {} grid {} overlap {} orientation {} facing {}]

foreach inst $macros {
  set name   [plain_name $inst]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    dict lappend problems fixed "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || ([$box yMin] - [$core yMin]) % $row_h != 0
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    dict lappend problems grid "$name at ([um [$box xMin]] [um [$box yMin]])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      dict lappend problems overlap "$name and [plain_name $other]"
    }
  }

  # Every signal pin of both SRAMs is on the west edge of the master, so R0
  # faces west and MY faces east. Rotation or a north-south flip is never used.
  if {$orient ni {R0 MY}} {
    dict lappend problems orientation "$name $orient"
    continue
  }
  if {$orient eq "MY"} {
    set face_x0 [$box xMax]
    set face_x1 [expr {[$box xMax] + round($channel_min * $dbu)}]
  } else {
    set face_x0 [expr {[$box xMin] - round($channel_min * $dbu)}]
    set face_x1 [$box xMin]
  }
  if {$face_x0 < [$core xMin] || $face_x1 > [$core xMax]} {
    dict lappend problems facing "$name faces the core edge"
  }
  if {[in_keep_out $face_x0 [$box yMin] $face_x1 [$box yMax]]} {
    dict lappend problems facing "$name faces the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && $face_x0 < [$other_box xMax] && $face_x1 > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      dict lappend problems facing "$name faces [plain_name $other]"
    }
  }
}

set count [llength $macros]
foreach {item text} [list \
    fixed       "$count macros fixed" \
    grid        "$count macros inside the core, on the manufacturing grid and on rows" \
    overlap     "$count macros without overlap" \
    orientation "$count macros in R0 or MY, never rotated" \
    facing      "$count macros with their pins facing a channel of at least $channel_min um"] {
  set found [dict get $problems $item]
  if {[llength $found] == 0} {
    pass $text
  } else {
    foreach problem $found { fail "$text: $problem" }
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# A chain runs from scan_in[i] over the SI pins of its flops to scan_out[i].
# Buffers, inverters and lockup latches may sit between two flops.
proc pass_through {inst} {
  set master [$inst getMaster]
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs $mterm }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs $mterm }
  }
  set name [$master getName]
  if {[llength $outputs] != 1} { return "" }
  if {[llength $inputs] == 1 || [string match DLL* $name] || [string match DHL* $name]} {
    return [$inst getITerm [lindex $outputs 0]]
  }
  return ""
}

proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} { return [list -1 "scan_in\[$index\] is not connected"] }
  set net [$start getNet]
  set flops 0
  set seen [dict create]
  while {1} {
    set next {}
    set frontier [list $net]
    set visited [dict create]
    set ends {}
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $visited [$net getId]]} { continue }
      dict set visited [$net getId] 1
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} { lappend ends [$term getName] }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[set out [pass_through $inst]] ne "" && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
    # The last flop can also feed a functional output through an inverter or
    # buffer (reg_rdata), so only the scan outputs it reaches are judged.
    if {[llength $next] == 0} {
      if {[lsearch -all -inline -glob $ends scan_out*] eq [list "scan_out\[$index\]"]} { return [list $flops ""] }
      return [list -1 "chain $index ends at {$ends} after $flops flops"]
    }
    if {[llength $next] > 1} { return [list -1 "chain $index forks after $flops flops"] }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getId]]} { return [list -1 "chain $index loops"] }
    dict set seen [$flop getId] 1
    incr flops
    set net [chain_output $flop]
    if {$net eq "NULL"} { return [list -1 "chain $index stops at [plain_name $flop]"] }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set stitched 0
for {set i 0} {$i < $scan_chains} {incr i} {
  lassign [trace_chain $i] flops problem
  if {$flops < 0} {
    fail "scan chain $i: $problem"
  } else {
    pass "scan chain $i holds $flops flops"
    incr stitched $flops
  }
}
judge [expr {$stitched == $scan_flops && $scan_flops > 0}] \
  "$stitched of $scan_flops scan flops on the $scan_chains chains"

# ============================================================================
# Layers
# ============================================================================

judge [expr {$::env(MIN_ROUTING_LAYER) eq $bottom_layer && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
}
judge [expr {[llength $above] == 0}] "technology has no routing layer above $top_layer ($above)"

set high_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
    }
  }
}
judge [expr {$high_shapes == 0}] "no wire or pin above $top_layer ($high_shapes found)"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  set layers [lsort -unique $layers]
  judge [expr {$layers eq [list $top_layer]}] "$supply block pins on $top_layer ($layers)"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
