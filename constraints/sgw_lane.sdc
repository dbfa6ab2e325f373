# ============================================================================
# sgw_lane.sdc : lane partition timing, modes func and shift
# ============================================================================

# Times in ps, capacitance in fF
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  error "sgw_lane.sdc: SIGNOFF_MODE is not set"
}
if {$sdc_mode ni {func shift}} {
  error "sgw_lane.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set sdc_period [dict get {func 1000 shift 10000} $sdc_mode]
create_clock -name clk_core -period $sdc_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# Sign-off holds scan_en at its mode's value. The flow sets flow_scan_free and
# leaves it free, so that shift paths also get hold repair. The lane's
# test_mode port drives nothing, since the reset synchronizers are in the top.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis [dict get {func 0 shift 1} $sdc_mode] [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The parity macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set port_budget  [dict get {func 500 shift 2500} $sdc_mode]

# Lane beats in
set beat_inputs [get_ports {lin_valid lin_kind* lin_data* lin_bytes* lin_last lin_flags*}]
set_input_delay  {*}$core_outside -max $port_budget $beat_inputs
set_input_delay  {*}$core_outside -min 0            $beat_inputs
set_output_delay {*}$core_outside -max $port_budget [get_ports lin_ready]
set_output_delay {*}$core_outside -min 0            [get_ports lin_ready]

# Words out
set word_outputs [get_ports {lout_valid lout_data* lout_tag*}]
set_output_delay {*}$core_outside -max $port_budget $word_outputs
set_output_delay {*}$core_outside -min 0            $word_outputs
set_input_delay  {*}$core_outside -max $port_budget [get_ports lout_ready]
set_input_delay  {*}$core_outside -min 0            [get_ports lout_ready]

# Header and segment events
set event_outputs [get_ports lev_*]
set_output_delay {*}$core_outside -max $port_budget $event_outputs
set_output_delay {*}$core_outside -min 0            $event_outputs

# Configuration and reset
# The top synchronizes rst_core_n, so in the lane it is an ordinary clk_core input
set control_inputs [get_ports {cfg_* rst_core_n}]
set_input_delay  {*}$core_outside -max $port_budget $control_inputs
set_input_delay  {*}$core_outside -min 0            $control_inputs
