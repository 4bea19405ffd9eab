# ----------------------------------------------------------------------------
# ir_study.tcl    Static drop of a grid variant at measured power
# ----------------------------------------------------------------------------
# Usage: ODB=<placed database> POWER=<sign-off power/instances.tsv> NET=VDD|VSS
#        FEED_PITCH=<um> [PDN=<grid script>] [IDEAL=low|high]
#        openroad -exit -no_init ir_study.tcl
#
# IDEAL=high makes M5 and everything above it nearly lossless, IDEAL=low
# everything below M5, so that two runs split the drop at the M5 straps.

foreach name {ODB POWER NET FEED_PITCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ir_study: set $name"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Grid variant
# ============================================================================

if {[info exists ::env(PDN)] && $::env(PDN) ne ""} {
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [[$block findNet $net_name] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $::env(PDN)
  pdngen
}

# ============================================================================
# Resistance per square and per cut
# ============================================================================

# The platform's extraction figures are per micron at minimum width.
set wire_ohms {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
set via_ohms  {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}
set ideal [expr {[info exists ::env(IDEAL)] ? $::env(IDEAL) : ""}]
set upper {M5 V5 M6 V6 M7}
dict for {layer_name ohms} [dict merge $wire_ohms $via_ohms] {
  set layer [$tech findLayer $layer_name]
  if {[string match M* $layer_name]} {
    set ohms [expr {$ohms * [$layer getWidth] / double($dbu)}]
  }
  set is_upper [expr {[lsearch $upper $layer_name] >= 0}]
  if {($ideal eq "high" && $is_upper) || ($ideal eq "low" && !$is_upper)} {
    set ohms [expr {$ohms * 1e-4}]
  }
  $layer setResistance $ohms
}

# ============================================================================
# Workload power by instance
# ============================================================================

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
# The specification adds its analysis power to each SRAM's Liberty power.
set macro_watts {fakeram_256x128 3.0e-3 fakeram7_64x28 0.8e-3}

# Power by instance name, and by cell type for instances of another run
# whose names differ (tree and repair buffers, renamed flops)
set handle [open $::env(POWER)]
gets $handle
set by_name [dict create]
set by_type [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name type internal switching leakage total
  dict set by_name $name $total
  dict lappend by_type $type $total
}
close $handle
dict for {type values} $by_type {
  dict set by_type $type [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set named 0
set typed 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $by_name $name]} {
    set watts [dict get $by_name $name]
    incr named
  } elseif {[dict exists $by_type $master]} {
    set watts [dict get $by_type $master]
    incr typed
  } else {
    continue
  }
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "ir_study: power set on %d instances by name and %d by cell type, %.1f mW" $named $typed [expr {$total * 1e3}]]

# ============================================================================
# Feed points at M6 and M7 crossings
# ============================================================================

proc strap_centers {net layer_name vertical} {
  set centers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
      if {[$box getWireShapeType] ne "STRIPE"} { continue }
      if {$vertical} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}

set net     [$block findNet $::env(NET)]
set pitch_x [expr {round([lindex $::env(FEED_PITCH) 0] * $dbu)}]
set pitch_y [expr {round([lindex $::env(FEED_PITCH) end] * $dbu)}]
set columns [strap_centers $net M7 1]
set rows    [strap_centers $net M6 0]
set anchor_x [lindex $columns 0]
set anchor_y [lindex $rows 0]
if {$::env(NET) eq "VSS"} {
  set anchor_x [lindex $columns 1]
  set anchor_y [lindex $rows 0]
}
# The grid's own M7 pins would feed the whole strap length
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [odb::dbBTerm_create $net feed_study]
set pin  [odb::dbBPin_create $port]
set points 0
foreach x $columns {
  set rest [expr {abs($x - $anchor_x) % $pitch_x}]
  if {$rest > 2 * $dbu && $pitch_x - $rest > 2 * $dbu} { continue }
  foreach y $rows {
    set rest [expr {abs($y - $anchor_y) % $pitch_y}]
    if {$rest > 2 * $dbu && $pitch_y - $rest > 2 * $dbu} { continue }
    odb::dbBox_create $pin [$tech findLayer M7] [expr {$x - 272}] [expr {$y - 272}] [expr {$x + 272}] [expr {$y + 272}]
    incr points
  }
}
$pin setPlacementStatus FIRM
puts "ir_study: $points feed points on $::env(NET)"

analyze_power_grid -net $::env(NET) -voltage_file $::env(NET).voltage.csv
