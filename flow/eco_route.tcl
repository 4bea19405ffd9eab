# ----------------------------------------------------------------------------
# eco_route.tcl    Detailed routing of an ECO's changed nets
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_placed.odb 6_0_placed.sdc

set block [ord::get_db_block]

# ============================================================================
# Nets of earlier attempts
# ============================================================================

# The router stops (DRT-1231) on a pin whose routed wire lands where this
# session's pin access finds no access point inside the router's window.
# The cell of each such pin in the last attempt's log loses the wires of all
# its nets, and this attempt routes them from their global routes.
set log      $::env(RESULTS_DIR)/6_0_route.log
set rip_file $::env(RESULTS_DIR)/6_0_rip.txt
set rip {}
if {[file exists $rip_file]} {
  set handle [open $rip_file]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set rip $name 1
    }
  }
  close $handle
}
if {[file exists $log]} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 988 "eco: no instance for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rip [$net getName] 1
      }
    }
  }
}
set handle [open $rip_file w]
puts -nonewline $handle [join [lmap name [dict keys $rip] {string cat $name "\n"}] ""]
close $handle

set ripped 0
foreach name [dict keys $rip] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 989 "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
utl::info FLW 987 "eco: [dict size $rip] nets of earlier attempts, $ripped with wires, to route again"

# ============================================================================
# Detailed route
# ============================================================================

utl::teeFileBegin $log
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
} message]
utl::teeFileEnd

if {$failed} {
  utl::error FLW 990 "eco: detailed route stopped: $message"
}

# Filler goes in after routing, as in the flow's own stages.
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
