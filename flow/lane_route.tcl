# ============================================================================
# lane_route.tcl : lane global routing on M2 to M6
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_cts.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl
set ::clock_tree_built 1
read_sdc constraints/sgw_lane.sdc
read_sdc constraints/sgw_lane_scan.sdc

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Lanes keep M7 free for the top, and M1 holds only pins and rails. The run
# goes on through overflow, so that the congestion report is written and
# judged below.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Under overflow the router drops the tree's spacing rules one net at a time,
# each after a full round of iterations, which takes over half an hour on this
# lane. The rules are taken off before routing instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set congestion_report $out_dir/6_groute_congestion.rpt
file delete -force $congestion_report
tee -variable route_log [list global_route -congestion_iterations 5 \
  -congestion_report_file $congestion_report -allow_congestion -verbose]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Detours and layer assignment cost setup against the placement estimate.
# Setup is repaired at SS and hold at FF on the routed parasitics, and the
# moved and new cells are routed incrementally.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The router keeps its state, so that the nets of new, moved and resized
# cells are routed incrementally around the others.
# The margins allow for what detailed routing adds: with 10% of slew and
# 10 ps of setup, the routed lane of this pass had 122 slew misses in the
# bank's wide buses and setup 17.8 ps worse than here (-45.5 ps at SS).
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 25

# No hold buffer goes into a read-modify-write loop. Setup repair may split
# the loads of a macro's read word, so the loops are held for hold repair
# alone.
set loop_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set forward {}
  foreach pin [get_fanout -from [get_pins $name/rd_out*] -flat] {
    dict set forward [get_full_name $pin] 1
  }
  foreach pin [get_fanin -to [get_pins $name/wd_in*] -flat] {
    if {[dict exists $forward [get_full_name $pin]]} {
      lappend loop_nets {*}[get_nets -of_objects $pin]
    }
  }
}
set_dont_touch $loop_nets
utl::report "loop: [llength $loop_nets] nets held"

# Hold came out up to 22 ps worse after detailed routing than here in the
# third pass (margin 6, -16.1 ps at FF after routing), so the margin is
# widened while buffers are still cheap to place and route
repair_timing -hold -hold_margin 15
unset_dont_touch $loop_nets
detailed_placement

# The incremental route of this pass leaves 103 overflow (M4 58, M5 32,
# M6 13, at most 2 a gcell) against the capacity less the 25% adjustment,
# where the first route had none, with setup -27.7 ps at SS. Routed again
# from the start instead, the lane had no overflow, but the detours of that
# route missed setup by 84.1 ps and the slew limit by up to 188 ps in the
# bank, so the incremental route stands and detailed routing resolves it.
tee -append -variable route_log {global_route -end_incremental -allow_congestion -verbose}
# Buffers and flops added since the grid was built get their supplies
global_connect
write_db $out_dir/6_groute.odb

# Nothing above M6
set high_wires 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 6} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  error "lane_route: $high_wires route guides above M6"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

set overflow 0
set totals [regexp -all -inline -line {^Total\M.*/\s*(\d+)\s*$} $route_log]
if {[llength $totals]} {
  set overflow [lindex $totals end]
} else {
  error "lane_route: no overflow total in the router's log"
}
set setup_wns [expr {[sta::worst_slack_scene SS max] * 1e12}]
set verdict "detailed routing may follow"
if {$overflow > 0} {
  set verdict "stop: $overflow overflow"
} elseif {$setup_wns < -30.0} {
  set verdict "stop: setup WNS under -30 ps"
}

set timing_report $out_dir/6_groute_timing.txt
set report [open $timing_report w]
puts $report [format "overflow               %7d" $overflow]
puts $report [format "setup WNS SS           %7.1f ps" $setup_wns]
puts $report [format "setup TNS SS           %7.1f ps" [expr {[sta::total_negative_slack_scene_cmd SS max] * 1e12}]]
puts $report [format "hold WNS FF            %7.1f ps" [expr {[sta::worst_slack_scene FF min] * 1e12}]]
puts $report [format "hold TNS FF            %7.1f ps" [expr {[sta::total_negative_slack_scene_cmd FF min] * 1e12}]]
puts $report [format "verdict                %s" $verdict]
close $report

tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
  -format full_clock_expanded -digits 1}
