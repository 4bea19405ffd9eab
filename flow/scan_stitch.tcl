# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set db      [ord::get_db]
set chains  $::env(SCAN_CHAINS)
set buffer  [$db findMaster BUFx2_ASAP7_75t_L]

# The clk_reg flops fill the last chain and the clk_core flops share the rest.
set reg_chain [expr {$chains - 1}]

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Clock port behind a flop, through clock gates, buffers and inverters
proc ::scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_port_center {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

proc ::scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Removes a net left without loads, with the tie or buffer that drove it
proc ::scan_drop_dangling {net} {
  if {[::scan_loads $net] > 0} {
    return
  }
  set driver [::scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(TIE|BUF)} $master]} {
      set upstream {}
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $inst
      if {$upstream ne ""} {
        ::scan_drop_dangling $upstream
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc ::scan_place_buffer {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# ============================================================================
# Scan flops and their clocks
# ============================================================================

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [::scan_clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {$root ni {clk_core clk_reg}} {
    utl::error FLW 911 "scan stitch: [$inst getName] is not clocked from clk_core or clk_reg"
  }
  dict set flops [$inst getName] [list $inst $root]
}

# ============================================================================
# Synchronizer pairs
# ============================================================================

# A teq_sync first stage (stage1) joins the chain right ahead of its second
# stage (q), so no chain ends on a first stage and the pair shifts as one.
set base_of {}
dict for {name entry} $flops {
  dict set base_of [lindex [split $name {$}] 0] $name
}

set units   {}
set paired  {}
dict for {name entry} $flops {
  if {[dict exists $paired $name]} {
    continue
  }
  set base [lindex [split $name {$}] 0]
  if {[regexp {^(.*)\.stage1((\\\[[0-9]+\\\])?)$} $base -> scope index]} {
    set partner_base "$scope.q$index"
    if {![dict exists $base_of $partner_base]} {
      utl::error FLW 912 "scan stitch: synchronizer stage $name has no second stage $partner_base"
    }
    set partner [dict get $base_of $partner_base]
    set first  [lindex [dict get $flops $name] 0]
    set second [lindex [dict get $flops $partner] 0]

    set link [[$first findITerm QN] getNet]
    set data [[$second findITerm D] getNet]
    set direct [expr {$link ne "NULL" && $link eq $data}]
    if {!$direct && $data ne "NULL"} {
      set driver [::scan_driver $data]
      if {$driver ne "NULL"} {
        set inverter [$driver getInst]
        set input [$inverter findITerm A]
        set direct [expr {[string match INV* [[$inverter getMaster] getName]] && $input ne "NULL" && [$input getNet] eq $link}]
      }
    }
    if {!$direct} {
      utl::error FLW 913 "scan stitch: $name does not drive $partner"
    }
    dict set paired $partner 1
    lappend units [list [lindex [dict get $flops $name] 1] [list $name $partner]]
  } elseif {![regexp {^(.*)\.q((\\\[[0-9]+\\\])?)$} $base]} {
    lappend units [list [lindex $entry 1] [list $name]]
  }
}
dict for {name entry} $flops {
  set base [lindex [split $name {$}] 0]
  if {[regexp {^(.*)\.q((\\\[[0-9]+\\\])?)$} $base -> scope index] && ![dict exists $paired $name]} {
    lappend units [list [lindex $entry 1] [list $name]]
  }
}

# ============================================================================
# Chain order
# ============================================================================

# Units of each domain go to vertical stripes of equal flop count. Within a
# stripe the flops of one gated clock net are walked together, in bands of
# rising y and alternating x, so that neighbours on a chain share a subtree.
# Links between flops on different gated branches see the skew between the
# branches as hold requirement, and a stripe then has only a few of them.
proc ::scan_order {units stripes flops} {
  set placed {}
  set total 0
  foreach unit $units {
    lassign [::scan_center [lindex [dict get $flops [lindex $unit 0]] 0]] x y
    lappend placed [list $x $y $unit]
    incr total [llength $unit]
  }
  set placed [lsort -integer -index 0 $placed]

  set groups {}
  set group {}
  set count 0
  set share [expr {double($total) / $stripes}]
  foreach item $placed {
    lappend group $item
    incr count [llength [lindex $item 2]]
    if {$count >= $share * ([llength $groups] + 1) && [llength $groups] < $stripes - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  while {[llength $groups] < $stripes} {
    lappend groups {}
  }

  set ordered {}
  foreach group $groups {
    set parts {}
    foreach item $group {
      set inst [lindex [dict get $flops [lindex [lindex $item 2] 0]] 0]
      dict lappend parts [[[$inst findITerm CLK] getNet] getName] $item
    }

    # Clock nets in order of their mean y
    set keyed {}
    dict for {clock part} $parts {
      set sum 0
      foreach item $part {
        incr sum [lindex $item 1]
      }
      lappend keyed [list [expr {$sum / [llength $part]}] $clock]
    }

    set walk {}
    foreach entry [lsort -integer -index 0 $keyed] {
      set part [lsort -integer -index 1 [dict get $parts [lindex $entry 1]]]
      set band [expr {max(1, int(sqrt([llength $part])))}]
      for {set start 0} {$start < [llength $part]} {incr start $band} {
        set row [lsort -integer -index 0 [lrange $part $start [expr {$start + $band - 1}]]]
        if {($start / $band) % 2} {
          set row [lreverse $row]
        }
        foreach item $row {
          lappend walk [lindex $item 2]
        }
      }
    }
    lappend ordered $walk
  }
  return $ordered
}

set core_units {}
set reg_units  {}
foreach unit $units {
  lassign $unit root names
  if {$root eq "clk_reg"} {
    lappend reg_units $names
  } else {
    lappend core_units $names
  }
}

set walks [::scan_order $core_units [expr {$chains - 1}] $flops]
lappend walks {*}[::scan_order $reg_units 1 $flops]

# ============================================================================
# Stitch
# ============================================================================

set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "# Generated by flow/scan_stitch.tcl in the place stage. Every stage shifts SI to QN inverted."
puts $listing "chain\tposition\tinstance\tclock"

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set walk [lindex $walks $k]
  set names [concat {*}$walk]
  if {![llength $names]} {
    utl::error FLW 914 "scan stitch: chain $k has no flops"
  }

  # Start each chain at the end nearer its scan_in pin
  set in_port  [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 915 "scan stitch: scan_in\[$k\] or scan_out\[$k\] is missing"
  }
  set in_at [::scan_port_center $in_port]
  if {[llength $in_at]} {
    lassign $in_at px py
    lassign [::scan_center [lindex [dict get $flops [lindex $names 0]] 0]] hx hy
    lassign [::scan_center [lindex [dict get $flops [lindex $names end]] 0]] tx ty
    if {abs($tx - $px) + abs($ty - $py) < abs($hx - $px) + abs($hy - $py)} {
      set names [concat {*}[lreverse $walk]]
    }
  }

  # Head: scan_in pin through a buffer to the first SI
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  set first [lindex [dict get $flops [lindex $names 0]] 0]
  set head [::scan_place_buffer $block $buffer scan_in_buffer_$k \
    [expr {[llength $in_at] ? $in_at : [::scan_center $first]}]]
  [$head findITerm A] connect $in_net
  set link [odb::dbNet_create $block scan_chain_${k}_head]
  [$head findITerm Y] connect $link

  set position 0
  foreach name $names {
    set inst [lindex [dict get $flops $name] 0]
    set clock [lindex [dict get $flops $name] 1]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $link
    set link [::scan_output_net $inst]
    puts $listing "$k\t$position\t[string map {\\ {}} $name]\t$clock"
    incr position
  }

  # Tail: last QN through a buffer to the scan_out pin, whose tie goes
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    ::scan_drop_dangling $old_net
  }
  set out_at [::scan_port_center $out_port]
  set tail [::scan_place_buffer $block $buffer scan_out_buffer_$k \
    [expr {[llength $out_at] ? $out_at : [::scan_center $inst]}]]
  [$tail findITerm A] connect $link
  set out_net [odb::dbNet_create $block scan_chain_${k}_tail]
  [$tail findITerm Y] connect $out_net
  $out_port connect $out_net

  lappend lengths $position
}
close $listing

# ============================================================================
# Check
# ============================================================================

set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr open
      }
    }
  }
}
if {$open} {
  utl::error FLW 916 "scan stitch: $open scan pins left open"
}
global_connect
utl::info FLW 917 "scan stitch: [dict size $flops] flops in $chains chains of [join $lengths { }] (chain $reg_chain on clk_reg)"
