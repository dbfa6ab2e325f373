# ============================================================================
# sgw_lane_scan.sdc : lane scan ports, read after sgw_lane.sdc
# ============================================================================

if {![info exists sdc_mode] || ![info exists core_outside]} {
  error "sgw_lane_scan.sdc: read sgw_lane.sdc first"
}
set scan_budget [dict get {func 500 shift 2500} $sdc_mode]

# The lane chains run from top ports to top ports with no register between, so
# in functional mode the lane keeps 200 ps of each chain's output end and
# leaves the rest to the top's wires and port budget. The input end keeps the
# 500 ps of the other scan ports: at 800 ps the hold repair at FF had no setup
# margin left at SS for its buffers in front of the first chain flop (sign-off
# timing of the second pass, hold -40.1 ps at FF on every scan_in).
set chain_budget [dict get {func 800 shift 2500} $sdc_mode]

# ----------------------------------------------------------------------------
# clk_core scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max $scan_budget  [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0             [get_ports scan_en]
set_input_delay  {*}$core_outside -max $scan_budget  [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0             [get_ports scan_in*]
set_output_delay {*}$core_outside -max $chain_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0             [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Scan enable in the flow
# ----------------------------------------------------------------------------
# Sign-off holds scan_en constant in each mode. The flow leaves it free for the
# hold repair of shift paths, and gives its own paths the 10 ns of the shift
# clock, the only clock that runs while it switches.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  set_max_delay 10000 -from [get_ports scan_en]
}
