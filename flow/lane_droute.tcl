# ============================================================================
# lane_droute.tcl : lane detailed routing on M2 to M6
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)

read_db $out_dir/6_groute.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl
set ::clock_tree_built 1
read_sdc constraints/sgw_lane.sdc
read_sdc constraints/sgw_lane_scan.sdc

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The kit has no antenna rules, so no diodes are inserted. M1 carries pins and
# rails only.
set_routing_layers -signal M2-M6 -clock M4-M6
set drc_report $out_dir/7_route_drc.rpt
file delete -force $drc_report
# DROUTE_END_ITER caps the router's rounds, for a first look at a routed lane
# whose violations are left for later rounds
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 -droute_end_iter $end_iter
# Buffers and flops added since the grid was built get their supplies
global_connect
write_db $out_dir/7_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The router writes its report, empty when nothing is left, on every run
if {![file exists $drc_report]} {
  error "lane_droute: the router wrote no report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# One extraction, read back for each corner. Extracted in place, the first
# routed lane read -135.8 ps at SS against sign-off's -236.9 ps; read back for
# each corner, it read -236.9 ps at SS and -37.3 ps of hold at FF, as sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/7_route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/7_route.spef
}

set timing_report $out_dir/7_route_timing.txt
set report [open $timing_report w]
puts $report [format "router violations      %7d" $violations]
puts $report [format "setup WNS SS           %7.1f ps" [expr {[sta::worst_slack_scene SS max] * 1e12}]]
puts $report [format "setup TNS SS           %7.1f ps" [expr {[sta::total_negative_slack_scene_cmd SS max] * 1e12}]]
puts $report [format "hold WNS FF            %7.1f ps" [expr {[sta::worst_slack_scene FF min] * 1e12}]]
puts $report [format "hold TNS FF            %7.1f ps" [expr {[sta::total_negative_slack_scene_cmd FF min] * 1e12}]]
close $report

tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
  -format full_clock_expanded -digits 1}
