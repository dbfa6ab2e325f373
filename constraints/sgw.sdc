# ============================================================================
# sgw.sdc : top level timing, modes func and shift
# ============================================================================

# Times in ps, capacitance in fF
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  error "sgw.sdc: SIGNOFF_MODE is not set"
}
if {$sdc_mode ni {func shift}} {
  error "sgw.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set sdc_period [dict get {func 1000 shift 10000} $sdc_mode]
create_clock -name clk_core   -period $sdc_period [get_ports clk_core]
create_clock -name clk_fabric -period $sdc_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# Sign-off holds scan_en and test_mode at their mode's value. The flow sets
# flow_scan_free and leaves both free, so that shift paths also get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set test_value [dict get {func 0 shift 1} $sdc_mode]
  # Scan enable, also the test enable of every clock gate
  set_case_analysis $test_value [get_ports scan_en]
  # Scan test bypasses the reset synchronizers
  set_case_analysis $test_value [get_ports test_mode]
  # Shift runs with both resets released, so the bypass carries no reset edge
  # in that mode; func times the resets through their synchronizers
  if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]
  }
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Header store, context table and FIFO macros have a typical view only
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
# Extent port
set extent_budget [dict get {func 400 shift 2500} $sdc_mode]
set extent_inputs [get_ports {ext_valid ext_data* ext_stream* ext_kind* ext_bytes* ext_last}]
set_input_delay  {*}$core_outside -max $extent_budget $extent_inputs
set_input_delay  {*}$core_outside -min 0              $extent_inputs
set_output_delay {*}$core_outside -max $extent_budget [get_ports ext_ready]
set_output_delay {*}$core_outside -min 0              [get_ports ext_ready]

# Status port
set status_budget [dict get {func 450 shift 2500} $sdc_mode]
set status_outputs [get_ports {sts_valid sts_data*}]
set_output_delay {*}$core_outside -max $status_budget $status_outputs
set_output_delay {*}$core_outside -min 0              $status_outputs
set_input_delay  {*}$core_outside -max $status_budget [get_ports sts_ready]
set_input_delay  {*}$core_outside -min 0              [get_ports sts_ready]

# ----------------------------------------------------------------------------
# clk_fabric interfaces
# ----------------------------------------------------------------------------
# Fabric port
set fabric_budget [dict get {func 500 shift 2500} $sdc_mode]
set fabric_outputs [get_ports {fab_valid fab_data* fab_tag* fab_online}]
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0              $fabric_outputs
set_input_delay  {*}$fabric_outside -max $fabric_budget [get_ports fab_credit]
set_input_delay  {*}$fabric_outside -min 0              [get_ports fab_credit]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Both resets assert asynchronously in their synchronizers and in the other
# domain's reset flag synchronizer. The bound keeps the assertion within one
# cycle of either clock, and hold has no meaning for an unrelated edge.
set reset_inputs [get_ports {rst_core_n rst_fabric_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends on an sgw_sync
# first stage (FIFO Gray pointers, reset flags, segment departures). The bound
# keeps the bits of a Gray pointer within one destination cycle of each other,
# and hold between unrelated edges has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
