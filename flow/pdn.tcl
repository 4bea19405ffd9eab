# ----------------------------------------------------------------------------
# pdn.tcl    Power grid, M1 rails to M7 feed straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Each pitch below is per net, with VDD and VSS straps spread evenly. Supply
# enters at the crossings of a net's M7 straps (every 10 um) with every other
# M6 strap of that net (every 15 um). M6 runs at 7.5 um, so that no cell and
# no SRAM lies more than about 4 um of M5 from an M6 crossing. The offsets
# centre the strap lattice on the core, so that the outermost feed points sit
# about equally far from opposite edges.
set m5_width   0.504
set m5_pitch  10.8
set m6_width   0.544
set m6_pitch   7.5
set m7_width   0.544
set m7_pitch  10.0
set feed_step 15.0

set core_box [[ord::get_db_block] getCoreArea]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set core_w   [expr {[$core_box dx] / double($dbu)}]
set core_h   [expr {[$core_box dy] / double($dbu)}]
set m7_offset [expr {fmod($core_w, $feed_step) / 2.0 - $m7_width / 2.0}]
set m6_offset [expr {fmod($core_h, $feed_step) / 2.0 - $m6_width / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}

# Two cuts a level keep the M3 pad of each rail stack within four M3 tracks.
# The full-width pad reached 17 nm past the rail centre, so no signal via fit
# on the first M2 track beside it, where every SDFH flop next to its VSS rail
# has its SE pin, and the router left an M3 spacing marker there.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# SRAM grids
# ============================================================================

# The core M5 straps cross every SRAM, whose supply pins run east-west on M4.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x28} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
