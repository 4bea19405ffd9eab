# ----------------------------------------------------------------------------
# eco1.tcl    Functional ECO of release 1.1 on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_place.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Patch from the netlists
# ============================================================================

# The layout's own netlist names what the database holds after the flow's
# buffering and sizing, so the patch reuses a net of the release only where
# the layout still has it.
set layout_netlist $::env(RESULTS_DIR)/6_0_start.v
set edits          $::env(RESULTS_DIR)/eco1_edits.tcl
set cones_report   $::env(REPORTS_DIR)/eco1_cones.rpt
write_verilog $layout_netlist
exec python3 $::env(ECO1_CONES) --old $::env(ECO1_RELEASE_SYNTH) --new $::env(ECO1_SYNTH) \
  --layout $layout_netlist --lef {*}[lsort [glob $::env(PLATFORM_DIR)/lef/*.lef]] \
  --scope {*}$::env(ECO1_SCOPE) --changed {*}$::env(ECO1_CHANGED) \
  --out $edits --report $cones_report >@ stdout 2>@ stderr

# ============================================================================
# Edits
# ============================================================================

proc ::eco1_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc ::eco1_must {kind name} {
  set object [::eco1_find $kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 960 "eco1: no [string tolower $kind] $name in the database"
  }
  return $object
}

# An input port's net inside its port buffer
proc ::eco1_port_net {name} {
  set net [[::eco1_must BTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc ::eco1_target {kind target} {
  switch -- $kind {
    new  { return [::eco1_must Net $target] }
    net  { return [::eco1_must Net $target] }
    port { return [::eco1_port_net $target] }
    pin  {
      set inst  [::eco1_must Inst [file dirname $target]]
      set iterm [$inst findITerm [file tail $target]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 961 "eco1: pin $target has no net"
      }
      return [$iterm getNet]
    }
  }
  utl::error FLW 962 "eco1: unknown reference $kind $target"
}

set ::eco1_new_cells {}
set ::eco1_registers {}
set ::eco1_touched   {}

proc net_create {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# The synthesized flop becomes its scan twin, as in the flow's scan swap
proc register_create {name master outputs mates} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
    utl::error FLW 963 "eco1: new register $name is a $master, which has no scan twin"
  }
  set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create [ord::get_db_block] $scan [string map {[ \\[ ] \\]} $name]]
  foreach output $outputs {
    lassign $output pin net
    [$inst findITerm $pin] connect [::eco1_must Net $net]
  }
  lappend ::eco1_new_cells $inst
  dict set ::eco1_registers $inst $mates
}

proc cell_create {name master pins} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 964 "eco1: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  foreach entry $pins {
    lassign $entry pin kind target
    set net [::eco1_target $kind $target]
    [$inst findITerm $pin] connect $net
    dict set ::eco1_touched [$net getName] $net
  }
  lappend ::eco1_new_cells $inst
}

proc endpoint_connect {cell pin kind target} {
  set iterm [[::eco1_must Inst $cell] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::eco1_touched [$old getName] $old
    lappend ::eco1_released $old
  }
  set net [::eco1_target $kind $target]
  $iterm connect $net
  dict set ::eco1_touched [$net getName] $net
}

# A dry run judges the edits and placement on a database without routes
set dry_run [info exists ::env(ECO1_DRY_RUN)]
set before [::eco_snapshot]
if {!$dry_run} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  remove_fillers
  global_route -start_incremental
}

set ::eco1_released {}
source $edits
utl::info FLW 965 "eco1: [llength $::eco1_new_cells] cells and [dict size $::eco1_registers] registers created"

# ============================================================================
# Dead logic
# ============================================================================

# A gate whose outputs drive nothing any more is removed, and so on up its
# cone. Registers, clock gates, macros and physical cells stay.
proc ::eco1_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set work $::eco1_released
while {[llength $work] > 0} {
  set net  [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[::eco1_loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver isBlock]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAP|FILL|DECAP)} [[$driver getMaster] getName]]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [::eco1_loads [$iterm getNet]] > 0} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
      dict set ::eco1_touched [$other getName] $other
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach other $inputs {
    lappend work $other
  }
}
dict for {name net} $::eco1_touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::eco1_touched $name
    odb::dbNet_destroy $net
  }
}
set handle [open $::env(REPORTS_DIR)/eco1_removed.rpt w]
puts $handle "# Cells of the release removed as dead logic by flow/eco1.tcl"
foreach entry [lsort $removed] {
  puts $handle $entry
}
close $handle
utl::info FLW 966 "eco1: [llength $removed] dead cells removed"

# ============================================================================
# Placement of the new cells
# ============================================================================

# The new counter mirrors SOF_ERRORS bit for bit, so each new register is
# held at the place of its SOF_ERRORS twin, and takes the twin's clock net.
# The restart and send_reset flags of the configuration transfer sit at
# resend, whose next-state logic they share. The snapshot's valid flag sits
# at the acknowledge that it goes with, and its sample in u_regs at
# snap_wait.
# The new gates then start at the mean of what they connect to: the driver of
# a net of the release, or every other pin of a new net, and a few rounds
# settle them between the registers. Nets with more than 32 loads (reset,
# enables) are no anchor: the driver of such a net of the release can be
# far, and a new one pulls all of its loads to one place, away from the
# registers that they feed. A gate that has no other net is placed by all
# of its nets.
proc ::eco1_twin {name} {
  set plain [string map {\\ {}} $name]
  if {$plain eq "u_sbuf.smp_stall"} {
    return u_sbuf.sof_error
  }
  if {[regexp {^u_ctrl\.smp_stalls\[([0-9]+)\]$} $plain -> bit]} {
    return "u_ctrl.sof_errors\[$bit\]"
  }
  if {[regexp {^u_ctrl\.snap_bus\[([0-9]+)\]$} $plain -> bit]} {
    return "u_ctrl.snap_bus\[[expr {$bit - 33}]\]"
  }
  if {[regexp {^u_regs\.status_smp_stalls\[([0-9]+)\]$} $plain -> bit]} {
    return "u_regs.status_sof_errors\[$bit\]"
  }
  if {$plain eq "u_regs.restart" || $plain eq "u_regs.send_reset"} {
    return u_regs.resend
  }
  if {$plain eq "u_ctrl.snap_valid"} {
    return u_ctrl.snap_ack
  }
  if {$plain eq "u_regs.snap_valid_sampled"} {
    return u_regs.snap_wait
  }
  utl::error FLW 972 "eco1: no twin register for $name"
}

proc ::eco1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set fresh {}
set twins {}
set position {}
set core [$block getCoreArea]
foreach inst $::eco1_new_cells {
  dict set fresh [$inst getName] 1
  dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] \
                                          [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
dict for {inst mates} $::eco1_registers {
  set twin [::eco1_must Inst [::eco1_twin [$inst getName]]]
  dict set twins $inst $twin
  dict set position [$inst getName] [::eco1_center $twin]
}

proc ::eco1_point {iterm fresh position} {
  set inst [$iterm getInst]
  if {[dict exists $fresh [$inst getName]]} {
    return [dict get $position [$inst getName]]
  }
  return [::eco1_center $inst]
}

# The mean of what a gate connects to, leaving out nets with more than 33
# pins unless $large is set; {} if nothing is left
proc ::eco1_mean {inst fresh position large} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {!$large && [llength [$net getITerms]] > 33} {
      continue
    }
    set new_net [string match eco1_* [$net getName]]
    foreach other [$net getITerms] {
      if {$other eq $iterm || (!$new_net && ![$other isOutputSignal])} {
        continue
      }
      lassign [::eco1_point $other $fresh $position] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set gates [lmap inst $::eco1_new_cells {expr {[dict exists $::eco1_registers $inst] ? [continue] : $inst}}]
for {set round 0} {$round < 40} {incr round} {
  set next $position
  foreach inst $gates {
    set mean [::eco1_mean $inst $fresh $position 0]
    if {$mean eq ""} {
      set mean [::eco1_mean $inst $fresh $position 1]
    }
    if {$mean ne ""} {
      dict set next [$inst getName] $mean
    }
  }
  set position $next
}

# ============================================================================
# Clock and scan enable of the new registers
# ============================================================================

# A clock net takes at most four new sinks. Past that, a register takes the
# clock net of the nearest register of its module that shares its clock in
# the patched netlist and has room.
proc ::eco1_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set added_sinks {}
set sink_limit  [expr {$dry_run ? 1000000 : 4}]
dict for {inst mates} $::eco1_registers {
  set here [dict get $position [$inst getName]]
  set best [dict get $twins $inst]
  set best_net [[$best findITerm CLK] getNet]
  if {[dict exists $added_sinks [$best_net getName]] && [dict get $added_sinks [$best_net getName]] >= $sink_limit} {
    set best ""
    set best_distance 0
    foreach mate $mates {
      set mate_inst [::eco1_must Inst $mate]
      set clock_net [[$mate_inst findITerm CLK] getNet]
      if {[dict exists $added_sinks [$clock_net getName]] && [dict get $added_sinks [$clock_net getName]] >= $sink_limit} {
        continue
      }
      set distance [::eco1_distance $here [::eco1_center $mate_inst]]
      if {$best eq "" || $distance < $best_distance} {
        set best $mate_inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "eco1: no clock net with room for [$inst getName]"
  }
  set clock_net  [[$best findITerm CLK] getNet]
  set enable_net [[$best findITerm SE] getNet]
  dict incr added_sinks [$clock_net getName]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE]  connect $enable_net
  dict set ::eco1_touched [$clock_net getName] $clock_net
  dict set ::eco1_touched [$enable_net getName] $enable_net
  utl::info FLW 968 "eco1: [$inst getName] on clock net [$clock_net getName] of [$best getName]"
}
dict for {name count} $added_sinks {
  utl::info FLW 973 "eco1: clock net $name has $count new sinks"
}

# ============================================================================
# Scan chains
# ============================================================================

# The chains of the release, from its listing
set chains {}
set clocks {}
set handle [open $::env(ECO1_RELEASE_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match chain* $line]} {
    continue
  }
  lassign [split $line "\t"] chain index name clock
  dict lappend chains $chain $name
  dict set clocks $chain $clock
}
close $handle

# A new register joins a chain of its clock at the nearest flop of that
# chain, on the shortest chain that has a flop within 60 um, or else the
# nearest chain. It goes between that flop and the next one, so the chain
# keeps its order around it.
proc ::eco1_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set reach [expr {60.0 * $dbu}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $::eco1_registers]] {
  set root [::eco1_clock_root $inst]
  set here [dict get $position [$inst getName]]
  set choices {}
  dict for {chain names} $chains {
    if {[dict get $clocks $chain] ne $root} {
      continue
    }
    set nearest ""
    set nearest_distance 0
    foreach name $names {
      if {[string match eco1_* $name]} {
        continue
      }
      set distance [::eco1_distance $here [::eco1_center [::eco1_must Inst $name]]]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    lappend choices [list $chain [llength $names] $nearest $nearest_distance]
  }
  if {[llength $choices] == 0} {
    utl::error FLW 969 "eco1: no scan chain on $root for [$inst getName]"
  }
  set near [lmap choice $choices {expr {[lindex $choice 3] <= $reach ? $choice : [continue]}}]
  if {[llength $near] > 0} {
    set pick [lindex [lsort -integer -index 1 [lsort -real -index 3 $near]] 0]
  } else {
    set pick [lindex [lsort -real -index 3 $choices] 0]
  }
  lassign $pick chain length after
  set names [dict get $chains $chain]
  set index [lsearch -exact $names $after]
  set after_inst [::eco1_must Inst $after]

  # The next SI on the chain, or the scan_out buffer's input
  if {$index + 1 < [llength $names]} {
    set next_pin [[::eco1_must Inst [lindex $names [expr {$index + 1}]]] findITerm SI]
  } else {
    set next_pin [[::eco1_must Inst "scan_out_buffer_$chain"] findITerm A]
  }
  set link [$next_pin getNet]
  [$inst findITerm SI] connect $link
  $next_pin disconnect
  $next_pin connect [[$inst findITerm QN] getNet]
  dict set ::eco1_touched [$link getName] $link
  dict set chains $chain [linsert $names [expr {$index + 1}] [string map {\\ {}} [$inst getName]]]
  utl::info FLW 970 "eco1: [$inst getName] into chain $chain after $after,\
    [format %.1f [expr {[lindex $pick 3] / $dbu}]] um away"
}

set handle [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $handle "# Generated by flow/eco1.tcl from the release's chains and the ECO's registers. Every stage shifts SI to QN inverted."
puts $handle "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set index 0
  foreach name [dict get $chains $chain] {
    puts $handle "$chain\t$index\t$name\t[dict get $clocks $chain]"
    incr index
  }
  utl::info FLW 971 "eco1: chain $chain has $index flops"
}
close $handle

# ============================================================================
# Placement and global routes
# ============================================================================

foreach inst $::eco1_new_cells {
  lassign [dict get $position [$inst getName]] x y
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
                    [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
# eco_place.tcl pads the new cells by their names, which STA does not find
# for names with escaped brackets (STA-0349 for each new register), so the
# registers get their two sites here, by their plain names.
set_placement_padding -left 2 -right 2 -instances [get_cells [lmap inst [dict keys $::eco1_registers] {
  string map {\\ {}} [$inst getName]
}]]
::eco_place $before
set handle [open $::env(RESULTS_DIR)/eco1_cells.txt w]
foreach inst $::eco1_new_cells {
  puts $handle [$inst getName]
}
close $handle
if {$dry_run} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_dry_run.odb
  exit
}
::eco_rip $before [dict keys $::eco1_touched]
::eco_write_placed
