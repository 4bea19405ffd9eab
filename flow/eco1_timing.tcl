# ----------------------------------------------------------------------------
# eco1_timing.tcl    Slew, setup and hold of the release 1.1 ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_place.tcl]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Timing of the routed layout
# ============================================================================

set spef $::env(RESULTS_DIR)/6_0_start.spef
if {![file exists $spef]} {
  utl::error FLW 950 "eco1: $spef is missing"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(WALLEYE_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Cells of release 1.0
# ============================================================================

# This pass repairs the ECO's own cells and nets as release 1.0's timing pass
# (eco_hold.tcl) repairs a layout, but every cell of release 1.0 keeps its
# size and place: a wider cell would push a fixed neighbour, which the
# ECO's frozen placement does not allow. They are dont_touch while slew and
# setup are repaired, and hold buffers only go in front of pins.
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

set ecoed {}
set handle [open $::env(ECO1_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set ecoed $name 1
  }
}
close $handle

# ============================================================================
# Loads of the ECO on nets of release 1.0
# ============================================================================

# The cones read some nets of release 1.0 at their drivers. Each such net
# takes all of its new loads behind one buffer placed at the driver, so the
# release path keeps its own load. On release 1.0's layout the first pass's
# wire to one new inverter cost the dec_valid path of u_core_reset 8 ps, and
# 64 new loads put an AOI21x1 of u_regs at 70 fF against 23.
set before [::eco_snapshot]
set dbu    [$block getDbUnitsPerMicron]

# The new nets have no extraction yet, so a buffer is sized by its loads
proc ::eco1_buffer_for {count} {
  foreach {most cell} {3 BUFx2 10 BUFx4f 20 BUFx6f 1000000 BUFx12f} {
    if {$count <= $most} {
      return [get_name [lindex [get_lib_cells */${cell}_ASAP7_75t_L] 0]]
    }
  }
}

proc ::eco1_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return ""
}

# insert_buffer appends a number to the name that it is given, so a new
# buffer is found as the driver of one of its loads
proc ::eco1_new_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  utl::error FLW 977 "eco1: no driver after a buffer was inserted"
}

set shared {}
foreach name [lsort [dict keys $ecoed]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "eco1: ECO cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $ecoed [$driver getName]]} {
      continue
    }
    dict lappend shared [$net getName] $iterm
  }
}

# A net whose one new load is already a buffer (a second timing pass) keeps it
set isolated 0
dict for {net_name iterms} $shared {
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm $iterms {
    set pin [::eco1_sta_pin $iterm]
    if {$pin eq ""} {
      utl::error FLW 976 "eco1: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins $pin
  }
  set net [$block findNet $net_name]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell [::eco1_buffer_for [llength $pins]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco1_load_$isolated -net_name eco1_load_net_$isolated
  dict set ecoed [::eco1_new_driver [lindex $iterms 0]] 1
  incr isolated
}
utl::info FLW 974 "eco1: new loads of $isolated nets of release 1.0 behind a buffer each"

# ============================================================================
# Fan-out of the ECO's nets
# ============================================================================

# A net that an ECO cell drives reaches at most 16 pins within 60 um (half
# the perimeter of their box). A larger net has its loads cut in two across
# the longer side of their box until each group fits, and each group of two
# or more loads is driven by a buffer at its centre; the driver's own net is
# then treated the same way, until no group has two loads. A load that the flow marked dont_touch stays on
# the driver's net. The new nets have no extraction yet, so this is judged
# on the placement alone; sizing on the extraction follows.
set fanout_most 16
set span_most   [expr {60.0 * $dbu}]

proc ::eco1_center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc ::eco1_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# items: {iterm x y}; groups of at most $most items within $span
proc ::eco1_groups {items most span} {
  if {[llength $items] <= 1 || ([llength $items] <= $most && [::eco1_span $items] <= $span)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [::eco1_groups [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
                 [::eco1_groups [lrange $sorted $half end] $most $span]]
}

proc ::eco1_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set grouped 0
set group_buffers 0
proc ::eco1_split {net depth} {
  upvar #0 ecoed ecoed isolated isolated dbu dbu fanout_most fanout_most span_most span_most
  upvar #0 grouped grouped group_buffers group_buffers
  if {$depth > 8} {
    utl::error FLW 978 "eco1: fan-out of [$net getName] not split after eight levels"
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend items [list $iterm {*}[::eco1_center_of [$iterm getInst]]]
    }
  }
  set groups [::eco1_groups $items $fanout_most $span_most]
  if {[llength $groups] <= 1} {
    return
  }
  set inserted 0
  foreach group $groups {
    if {[llength $group] < 2} {
      continue
    }
    incr inserted
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item iterm x y
      set pin [::eco1_sta_pin $iterm]
      if {$pin eq ""} {
        utl::error FLW 976 "eco1: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell [::eco1_buffer_for $count] -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name eco1_group_$isolated -net_name eco1_group_net_$isolated
    dict set ecoed [::eco1_new_driver [lindex $group 0 0]] 1
    incr isolated
    incr group_buffers
  }
  if {$inserted == 0} {
    return
  }
  if {$depth == 0} {
    incr grouped
  }
  ::eco1_split $net [expr {$depth + 1}]
}

foreach name [lsort [dict keys $ecoed]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      ::eco1_split [$iterm getNet] 0
    }
  }
}
utl::info FLW 979 "eco1: $grouped nets of ECO cells split into groups by $group_buffers buffers"

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $ecoed [$inst getName]] && ![$inst isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 951 "eco1: [llength $held] cells of release 1.0 held, [dict size $ecoed] ECO cells free"

# ============================================================================
# Slew and capacitance
# ============================================================================

# repair_design cannot buffer a net with a dont_touch load (RSZ-3006), so
# the drivers of pins over a limit are sized up one step at a time instead,
# each step judged on the extraction, until every pin of their nets is 5%
# under. A driver of release 1.0 is left as it is and reported.
proc ::eco1_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -format end
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 957 "eco1: unparsed line in the check report: $line"
    }
    dict set pins $pin 1
  }
  return [dict keys $pins]
}

proc ::eco1_driver {pin_name} {
  set pin [get_pins -quiet [string map {[ \[ ] \]} $pin_name]]
  if {[llength $pin] != 1} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc ::eco1_net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Stronger cells of the same function and Vt, smallest first
proc ::eco1_stronger {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+(f|DC)?_(ASAP7_75t_[A-Z]+)$} $name -> base kind suffix]} {
    return {}
  }
  set area  [get_property $lib_cell area]
  set pairs {}
  foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
    set other [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+(f|DC)?_$suffix\$" $other]
        || [get_property $cell dont_use] || [get_property $cell area] <= $area} {
      continue
    }
    lappend pairs [list $other [get_property $cell area]]
  }
  return [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
}

set slew_target [expr {0.95 * 320.0}]
set pending     {}
set resized     0
set left        {}
for {set round 0} {$round < 16} {incr round} {
  set over [::eco1_violators]
  foreach pin_name $over {
    set driver [::eco1_driver $pin_name]
    if {$driver eq ""} {
      dict set left $pin_name "no cell driver"
      continue
    }
    dict set pending [get_full_name $driver] $driver
  }
  set work {}
  dict for {name driver} $pending {
    if {[::eco1_net_slew $driver] > $slew_target || [lsearch -exact $over $name] >= 0} {
      lappend work $driver
    }
  }
  if {[llength $work] == 0} {
    break
  }
  foreach driver $work {
    set inst [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch]} {
      dict set left [get_full_name $driver] "driver of release 1.0"
      dict unset pending [get_full_name $driver]
      continue
    }
    set stronger [::eco1_stronger [get_lib_cells -of_objects $inst]]
    if {[llength $stronger] == 0} {
      # The strongest cell of its kind drives its loads through a new buffer,
      # which the next rounds size
      set loads {}
      set load_iterms {}
      lassign [sta::sta_to_db_pin $driver] driver_iterm driver_bterm
      foreach iterm [[$driver_iterm getNet] getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
          set pin [::eco1_sta_pin $iterm]
          if {$pin ne ""} {
            lappend loads $pin
            lappend load_iterms $iterm
          }
        }
      }
      dict unset pending [get_full_name $driver]
      if {[llength $loads] < 2} {
        dict set left [get_full_name $driver] "no stronger [get_property $inst ref_name]"
        continue
      }
      lassign [$db_inst getLocation] x y
      insert_buffer -buffer_cell [::eco1_buffer_for [llength $loads]] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco1_fanout_$isolated -net_name eco1_fanout_net_$isolated
      set buffer [::eco1_new_driver [lindex $load_iterms 0]]
      dict set ecoed $buffer 1
      incr isolated
      dict set pending $buffer/Y [get_pins $buffer/Y]
      continue
    }
    replace_cell $inst [lindex $stronger 0]
    incr resized
  }
}
utl::info FLW 958 "eco1: $resized size steps on drivers over a slew or capacitance limit"
dict for {name reason} $left {
  utl::warn FLW 959 "eco1: slew or capacitance left at $name ($reason)"
}

# ============================================================================
# Setup
# ============================================================================

repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_pin_swap -max_passes 10
foreach inst $held {
  $inst setDoNotTouch 0
}

foreach inst $held {
  if {![::eco_unchanged $before $inst]} {
    utl::error FLW 952 "eco1: release cell [$inst getName] was changed by the repair"
  }
}

# ============================================================================
# Hold endpoints
# ============================================================================

# Chains of BUFx2 at each load pin below 2 ps at FF or SS, as in release
# 1.0's timing pass, while setup keeps more than 25 ps
set hold_margin 2.0
set setup_floor 25.0
set delay_cell  [get_name [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]]
set max_chain   12

proc ::eco1_slack {pin kind} {
  set worst ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -to $pin -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set ends {}
foreach corner {fast slow} {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $end endpoint]
    dict set ends [get_full_name $pin] $pin
  }
}
utl::info FLW 953 "eco1: [dict size $ends] hold endpoints below $hold_margin ps"

set added 0
set dbu [$block getDbUnitsPerMicron]
dict for {name pin} $ends {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::warn FLW 954 "eco1: hold endpoint $name is not a cell pin"
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set step 0} {$step < $max_chain} {incr step} {
    set hold [::eco1_slack $pin min]
    if {$hold eq "" || $hold >= $hold_margin} {
      break
    }
    set setup [::eco1_slack $pin max]
    if {$setup ne "" && $setup < $setup_floor} {
      utl::warn FLW 955 "eco1: hold left at $name (setup [format %.1f $setup] ps)"
      break
    }
    incr added
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
      -buffer_name eco1_hold_$added -net_name eco1_hold_net_$added
  }
}
utl::info FLW 956 "eco1: $added delay buffers at [dict size $ends] endpoints"

# ============================================================================
# Placement and global routes of the changes
# ============================================================================

# The ECO's cells after this pass, for the next one
set handle [open $::env(RESULTS_DIR)/eco1_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $ecoed [$inst getName]] || ![dict exists $before [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle

if {[::eco_changed_count $before] == 0} {
  ::eco_write_unchanged
  exit
}
::eco_place $before
::eco_rip $before {}
::eco_write_placed
