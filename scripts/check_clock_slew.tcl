# ----------------------------------------------------------------------------
# check_clock_slew.tcl    Clock-path slew against the SDC limit
# ----------------------------------------------------------------------------
# Usage: ODB=<final database> SPEF=<its extraction> SDC=<constraints>
#        CORNER=SS|TT|FF LIB_DIR=<Liberty folder> MACRO_LIBS=<files>
#        openroad -exit -no_init check_clock_slew.tcl
#
# Reads the slew at every pin of every clock net (buffers, gates, SRAM and
# register clock pins) in each mode, and fails where one is over the
# clock-path limit that the SDC sets.

foreach name {ODB SPEF SDC CORNER LIB_DIR MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "check_clock_slew: set $name"
    exit 1
  }
}

# ============================================================================
# Limit from the SDC
# ============================================================================

set handle [open $::env(SDC)]
set text [read $handle]
close $handle
if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> limit]} {
  puts stderr "check_clock_slew: $::env(SDC) sets no clock-path slew limit"
  exit 1
}

# ============================================================================
# Design at one corner
# ============================================================================

set libraries [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_LVT_$::env(CORNER)_nldm*.lib* \
                                $::env(LIB_DIR)/asap7sc7p5t_*_SLVT_$::env(CORNER)_nldm*.lib*]
if {[llength $libraries] < 10} {
  puts stderr "check_clock_slew: [llength $libraries] Liberty files for corner $::env(CORNER) in $::env(LIB_DIR)"
  exit 1
}
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    puts stderr "check_clock_slew: clock net [$net getName] not found by the timer"
    exit 1
  }
  lappend pins {*}[get_pins -quiet -of_objects $sta_net]
}
if {[llength $pins] < 1000} {
  puts stderr "check_clock_slew: only [llength $pins] clock pins found"
  exit 1
}

# ============================================================================
# Slew by mode
# ============================================================================

set failed 0
foreach mode {func shift} {
  set ::walleye_mode $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  set verdict [expr {$over == 0 ? "pass" : "FAIL"}]
  puts [format "clock slew %s %s: %.1f ps at %s (limit %.1f), %d of %d pins over: %s" \
    $::env(CORNER) $mode $worst $worst_pin $limit $over [llength $pins] $verdict]
  if {$over} {
    set failed 1
  }
}
exit $failed
