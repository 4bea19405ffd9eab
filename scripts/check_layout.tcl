# ----------------------------------------------------------------------------
# check_layout.tcl    Final layout: keep-out, pins, Vt mix, hold buffers
# ----------------------------------------------------------------------------

# The database is the one opened with openroad -db, else LAYOUT_ODB, else
# 6_final.odb in RESULTS_DIR when run as an ORFS RUN_SCRIPT.

# ============================================================================
# Targets
# ============================================================================

set keep_out_share  0.2
set slvt_max_pct   25.0
set low_layers      {M1 M2 M3 M4}
set sram_masters    {fakeram_256x128 fakeram7_64x28}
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

if {[ord::get_db_block] ne "NULL"} {
  set database "the database given with -db"
} else {
  if {[info exists ::env(LAYOUT_ODB)] && $::env(LAYOUT_ODB) ne ""} {
    set database $::env(LAYOUT_ODB)
  } elseif {[info exists ::env(RESULTS_DIR)]} {
    set database $::env(RESULTS_DIR)/6_final.odb
  } else {
    puts stderr "check_layout: give the database with LAYOUT_ODB or openroad -db"
    exit 1
  }
  if {![file readable $database]} {
    puts stderr "check_layout: cannot read $database"
    exit 1
  }
  if {[catch {read_db $database} message]} {
    puts stderr "check_layout: $database is not a database: $message"
    exit 1
  }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "check_layout: $database holds no block"
  exit 1
}
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  puts stderr "check_layout: $database has no core area"
  exit 1
}
foreach layer $low_layers {
  if {[$tech findLayer $layer] eq "NULL"} {
    puts stderr "check_layout: the technology has no layer $layer"
    exit 1
  }
}
puts "check_layout: [$block getName] from $database"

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

proc info_line {text} {
  puts "info  $text"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc physical_only {master} {
  set name [$master getName]
  return [expr {[string match TAPCELL* $name] || [string match FILLER* $name]
                || [string match DECAP* $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# ============================================================================
# Utilization
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    lappend macros $inst
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + [area $master]}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - $macro_area}]
if {[llength $cells] == 0 || $free_area <= 0} {
  puts stderr "check_layout: no standard cells, or macros fill the core"
  exit 1
}
set um2 [expr {double($dbu) * $dbu}]
info_line [format "core %.0f um2, macros %.0f um2 (%d), standard cells %.0f um2 (%d)" \
  [expr {$core_area / $um2}] [expr {$macro_area / $um2}] [llength $macros] \
  [expr {$cell_area / $um2}] [llength $cells]]
info_line [format "utilization %.2f%% of the core less macros, %.2f%% with macros" \
  [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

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

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [plain_name $inst]
  }
}
judge [expr {[llength $intruders] == 0}] \
  "$keep_text holds no instance ([llength $intruders] found[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"

# A via counts on its bottom and top metal, so a V4 cut brings M4 with it.
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc low_shape {layers box} {
  foreach layer $layers {
    if {$layer in $::low_layers && [in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      return 1
    }
  }
  return 0
}

set low_shapes 0
set low_nets   {}

# Special wires
foreach net [$block getNets] {
  set found 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [via_layers $via]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      incr found [low_shape $layers $box]
    }
  }
  if {$found} {
    incr low_shapes $found
    lappend low_nets [plain_name $net]
  }
}

# Signal wires
set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set found 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [via_layers $via]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      incr found [low_shape $layers $shape]
    }
  }
  if {$found} {
    incr low_shapes $found
    lappend low_nets [plain_name $net]
  }
}

# Block pins
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[low_shape [list [[$box getTechLayer] getName]] $box]} {
        incr low_shapes
        lappend low_nets [$term getName]
      }
    }
  }
}

set low_nets [lsort -unique $low_nets]
judge [expr {$low_shapes == 0}] \
  "$keep_text has no M1 to M4 shape ($low_shapes found[expr {$low_shapes ? " on [llength $low_nets] nets: [lrange $low_nets 0 4]" : ""}])"

# ============================================================================
# Pin edges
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
set unplaced  {}
set checked   0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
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
      } elseif {$side eq "EAST" && [$box yMax] > $keep_y0} {
        lappend misplaced "$name beside the keep-out"
      }
    }
  }
}
judge [expr {[llength $unplaced] == 0}] "every port placed ([llength $unplaced] not[expr {[llength $unplaced] ? ": [lrange $unplaced 0 4]" : ""}])"
judge [expr {[llength $misplaced] == 0 && $checked > 0}] \
  "$checked ports on their edges ([llength $misplaced] not[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# ============================================================================
# Vt mix
# ============================================================================

set vt_counts [dict create SL 0 L 0 R 0 other 0]
foreach inst $cells {
  if {[regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    dict incr vt_counts other
  }
}
set slvt_pct [expr {100.0 * [dict get $vt_counts SL] / [llength $cells]}]
judge [expr {$slvt_pct <= $slvt_max_pct}] [format "SLVT %d of %d standard cells, %.2f%% (at most %.0f%%), LVT %d, RVT %d, other %d" \
  [dict get $vt_counts SL] [llength $cells] $slvt_pct $slvt_max_pct \
  [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts other]]

# ============================================================================
# Hold buffers at the SRAM inputs
# ============================================================================

# Hold repair names its buffers hold<N>. The walk runs back from each SRAM
# input through every buffer, so a hold chain broken by a repair buffer is
# still counted, and a buffer shared by several pins is counted once.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc buffer_input {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} { return NULL }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { return NULL }
  return [lindex $inputs 0]
}

set counted_all [dict create]
set hold_rows   {}
foreach master_name $sram_masters {
  set counted   [dict create]
  set instances 0
  set inputs    0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master_name} { continue }
    incr instances
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} { continue }
      incr inputs
      set walked [dict create]
      while {$driver ne "NULL"} {
        set cell  [$driver getInst]
        set input [buffer_input $cell]
        if {$input eq "NULL" || [dict exists $walked [$cell getId]]} { break }
        dict set walked [$cell getId] 1
        if {[regexp {^hold[0-9]+$} [$cell getName]]} {
          dict set counted [$cell getId] 1
          dict set counted_all [$cell getId] 1
        }
        if {[$input getNet] eq "NULL"} { break }
        set driver [driver_of [$input getNet]]
      }
    }
  }
  if {$instances == 0 || $inputs == 0} {
    fail "hold buffers: no $master_name with a driven input to count at"
    continue
  }
  lappend hold_rows [list $master_name $instances $inputs [dict size $counted]]
}

if {[llength $hold_rows] == [llength $sram_masters]} {
  set all_inputs    0
  set all_instances 0
  foreach row $hold_rows {
    lassign $row master_name instances inputs buffers
    incr all_inputs $inputs
    incr all_instances $instances
    info_line [format "hold buffers at %-16s %2d macros  %5d inputs  %5d buffers  %.2f per input" \
      $master_name $instances $inputs $buffers [expr {double($buffers) / $inputs}]]
  }
  info_line [format "hold buffers at %-16s %2d macros  %5d inputs  %5d buffers  %.2f per input" \
    "all SRAMs" $all_instances $all_inputs [dict size $counted_all] \
    [expr {double([dict size $counted_all]) / $all_inputs}]]
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_layout: FAIL ($failures)"
  exit 1
}
puts "check_layout: PASS"
