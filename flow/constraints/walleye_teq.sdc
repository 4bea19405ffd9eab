# ----------------------------------------------------------------------------
# walleye_teq.sdc    Walleye-TEQ constraints, ps and fF
# ----------------------------------------------------------------------------

# Sign-off names the mode, shift.sdc sets it, and the flow runs func with the
# test inputs free.
if {[info exists ::walleye_mode]} {
  set mode $::walleye_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

if {$mode ni {func shift}} {
  error "walleye_teq.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set core_period   [expr {$mode eq "func" ? 943.0 : 10000.0}]
set reg_period    [expr {$mode eq "func" ? 5000.0 : 10000.0}]
set cdc_bound     943.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock edges at SS stay under 70 ps, so that the typical corner holds the
# 60 ps that sign-off allows at the register clock pins.
set_max_transition 70 -clock_path [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram views are typical only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ============================================================================
# Test mode
# ============================================================================

set test_value [expr {$mode eq "shift" ? 1 : 0}]
if {$signoff} {
  # Scan enable and test mode are static in each sign-off mode. The flow
  # leaves them free, so that shift paths get their hold repair.
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
} else {
  # test_mode only bypasses the reset synchronizers, and the resets are held
  # high in shift, so the flow times it at 0. Left free, its bypass path to
  # reg_ack (943 ps launch against a 2.25 ns clk_reg budget) dominates repair.
  set_case_analysis 0 [get_ports test_mode]
}

# Both resets are held high through scan shift. With test_mode high the
# synchronizers are bypassed, so a free pin would reach every flop and the
# gated outputs combinationally.
if {$signoff && $mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views take no driver, because write_timing_model adds its delay to
# every arc of the model.
if {![info exists ::walleye_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 10 [all_outputs]
set_load 20 [get_ports {dec_valid dec_sof dec_data[*]}]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]
set at_reg  [at_mean_arrival clk_reg]

# Sample stream, clk_core
set sample_inputs  [get_ports {smp_valid smp_sof smp_data[*]}]
set sample_outputs [get_ports smp_ready]
set_input_delay  {*}$at_core -max 380 $sample_inputs
set_input_delay  {*}$at_core -min 0   $sample_inputs
set_output_delay {*}$at_core -max 380 $sample_outputs
set_output_delay {*}$at_core -min 0   $sample_outputs

# Decision stream, clk_core
set decision_inputs  [get_ports dec_ready]
set decision_outputs [get_ports {dec_valid dec_sof dec_data[*]}]
set_input_delay  {*}$at_core -max 470 $decision_inputs
set_input_delay  {*}$at_core -min 0   $decision_inputs
set_output_delay {*}$at_core -max 470 $decision_outputs
set_output_delay {*}$at_core -min 0   $decision_outputs

# Register port, clk_reg
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$at_reg  -max 2250 $register_inputs
set_input_delay  {*}$at_reg  -min 0    $register_inputs
set_output_delay {*}$at_reg  -max 2250 $register_outputs
set_output_delay {*}$at_reg  -min 0    $register_outputs

# Scan chains, chain 7 on clk_reg and the others on clk_core
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_edge [expr {0.3 * $core_period}]
set reg_scan_edge  [expr {0.3 * $reg_period}]
set_input_delay  {*}$at_core -max $core_scan_edge $core_scan_in
set_input_delay  {*}$at_core -min 0               $core_scan_in
set_output_delay {*}$at_core -max $core_scan_edge $core_scan_out
set_output_delay {*}$at_core -min 0               $core_scan_out
set_input_delay  {*}$at_reg  -max $reg_scan_edge  [get_ports {scan_in[7]}]
set_input_delay  {*}$at_reg  -min 0               [get_ports {scan_in[7]}]
set_output_delay {*}$at_reg  -max $reg_scan_edge  [get_ports {scan_out[7]}]
set_output_delay {*}$at_reg  -min 0               [get_ports {scan_out[7]}]

# Test controls, static in every mode and free only in the flow
set_input_delay  {*}$at_core 0 [get_ports {scan_en test_mode}]

# Reset pins, each in its own domain. Their delays only anchor the bound
# below, so they count from the clock edge and not from the mean arrival,
# which would charge the tree's latency to the bound.
set_input_delay  -clock clk_core 0 [get_ports rst_core_n]
set_input_delay  -clock clk_reg  0 [get_ports rst_reg_n]

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# clk_core and clk_reg are asynchronous. Every crossing passes a teq_sync or
# a bus held stable by its handshake, so each is bounded to one clk_core
# period without clock latency and has no hold check.
set_max_delay $cdc_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold of that crossing, removed for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Crossing from the register port into the core, bounded alike
set_max_delay $cdc_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold of that crossing, removed for the same reason
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The reset pins assert asynchronously and release through teq_reset_sync,
# whose two stages absorb a release that misses recovery. Their paths to the
# synchronizer clears are bounded to one clk_core period instead. The
# assertion goes on to smp_ready, dec_valid and reg_ack through the clear
# arcs, which the timer leaves out, and then along the clocked path from the
# second stage that the port budgets check.
set_max_delay $cdc_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] -to [all_registers]
# No removal check from the reset pins, for the same reason
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
