# ----------------------------------------------------------------------------
# trace_path.tcl    One register path in flat timing at SS
# ----------------------------------------------------------------------------

foreach name {TRACE_PLATFORM TRACE_ODB TRACE_SPEF TRACE_SDC TRACE_FROM TRACE_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "trace path: $name is not set"
    exit 1
  }
}
foreach name {TRACE_ODB TRACE_SPEF TRACE_SDC} {
  if {![file exists $::env($name)]} {
    puts stderr "trace path: $::env($name) is missing"
    exit 1
  }
}

# Slow corner
suppress_message STA 1212
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob -nocomplain $::env(TRACE_PLATFORM)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
lappend liberty_files $::env(TRACE_PLATFORM)/lib/NLDM/fakeram_256x128.lib
lappend liberty_files $::env(TRACE_PLATFORM)/lib/NLDM/fakeram7_64x28.lib
if {[llength $liberty_files] != 12} {
  puts stderr "trace path: [llength $liberty_files] of 12 Liberty files found"
  exit 1
}
foreach path $liberty_files {
  read_liberty $path
}

# Layout and constraints
read_db   $::env(TRACE_ODB)
read_spef $::env(TRACE_SPEF)
read_sdc  $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# Path
set from [get_pins -quiet $::env(TRACE_FROM)]
set to   [get_pins -quiet $::env(TRACE_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
  puts stderr "trace path: $::env(TRACE_FROM) or $::env(TRACE_TO) is not one pin"
  exit 1
}
report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2

# Loads of each net along the data path, so that a new load shows by name
foreach pin [get_pins -of_objects [get_cells -of_objects $from]] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  puts "loads of [get_full_name $pin] ([get_full_name $net]):"
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    puts "  [get_full_name $load] ([get_property [get_cells -of_objects $load] ref_name])"
  }
}
