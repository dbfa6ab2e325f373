# ============================================================================
# sgw_scan.sdc : top scan ports, read after sgw.sdc
# ============================================================================

if {![info exists sdc_mode] || ![info exists core_outside] || ![info exists fabric_outside]} {
  error "sgw_scan.sdc: read sgw.sdc first"
}
set scan_budget [dict get {func 500 shift 2500} $sdc_mode]

# ----------------------------------------------------------------------------
# Test control, both clocks
# ----------------------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside   -max $scan_budget $test_inputs
set_input_delay {*}$core_outside   -min 0            $test_inputs
set_input_delay {*}$fabric_outside -max $scan_budget $test_inputs -add_delay
set_input_delay {*}$fabric_outside -min 0            $test_inputs -add_delay

# ----------------------------------------------------------------------------
# clk_core chains
# ----------------------------------------------------------------------------
# Chains 0 to 23 run through the lanes, 24 to 33 through the top core logic
set core_scan_in  {}
set core_scan_out {}
for {set k 0} {$k <= 33} {incr k} {
  lappend core_scan_in  "scan_in\[$k\]"
  lappend core_scan_out "scan_out\[$k\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out

# ----------------------------------------------------------------------------
# clk_fabric chains
# ----------------------------------------------------------------------------
set fabric_scan_in  [get_ports {scan_in[34] scan_in[35]}]
set fabric_scan_out [get_ports {scan_out[34] scan_out[35]}]
set_input_delay  {*}$fabric_outside -max $scan_budget $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0            $fabric_scan_in
set_output_delay {*}$fabric_outside -max $scan_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0            $fabric_scan_out

# ----------------------------------------------------------------------------
# Test control in the flow
# ----------------------------------------------------------------------------
# Sign-off holds scan_en and test_mode constant in each mode. The flow leaves
# them free for the hold repair of shift paths, and gives their own paths the
# 10 ns of the shift clocks, the only clocks that run while they switch.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  set_max_delay 10000 -from $test_inputs
}
