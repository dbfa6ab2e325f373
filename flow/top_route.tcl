# ============================================================================
# top_route.tcl : top global and detailed routing on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)
set stage   $::env(STAGE)
set inputs  {groute 5_cts groute_repair 6_1_groute groute_clear 6_groute route 6_groute groute_timing 6_groute
             route_timing 7_route
             eco_timing 7_eco kit_timing 7_kit repair_timing 7_repair
             repair_eco_timing 7_repair_eco}
if {![dict exists $inputs $stage]} {
  error "top_route: unknown stage $stage"
}
file mkdir $out_dir/reports
set input_db [dict get $inputs $stage]
source [file join [file dirname [info script]] top_common.tcl]

if {$stage eq "groute"} {
  # --------------------------------------------------------------------------
  # Global routing
  # --------------------------------------------------------------------------
  # M1 holds only pins and rails. The run goes on through overflow, so that
  # the congestion report is written and judged below.
  # The vertical layers keep 0.15. At 0.25 the east strip overflowed by
  # about 860 beside the lanes' east edges, where the header event buses
  # of four lanes run north and south to the header store, while the whole
  # die used 16% of its resources.
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M5 0.15
  set_global_routing_layer_adjustment M7 0.15

  # The tree's spacing rules are taken off, since under overflow the router
  # drops them one net at a time, each after a full round of iterations
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  mark_clock_nets
  set congestion_report $out_dir/reports/6_groute_congestion.rpt
  file delete -force $congestion_report
  # Layers are assigned with their resistance counted. On the sixth pass's
  # placement it put 723 guides on M7 against 152, and after repair setup
  # read -61.2 ps (TNS -2,205 ps) against -68.8 ps (-3,114 ps), overflow 0
  # both (a trial beside the flow, runs/top_route.rst section 10).
  tee -variable route_log [list global_route -resistance_aware -congestion_iterations 30 \
    -congestion_report_file $congestion_report -allow_congestion -verbose]
  write_db $out_dir/6_1_groute.odb
  set handle [open $out_dir/reports/6_1_groute_route.log w]
  puts -nonewline $handle $route_log
  close $handle
} elseif {$stage eq "groute_repair"} {
  set handle [open $out_dir/reports/6_1_groute_route.log]
  set route_log [read $handle]
  close $handle

  # --------------------------------------------------------------------------
  # Repair on global routes
  # --------------------------------------------------------------------------
  # A session of its own, from the database that global routing wrote, with
  # the same layer adjustments for the incremental route
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M5 0.15
  set_global_routing_layer_adjustment M7 0.15
  # The router keeps no routes between sessions, so an incremental route
  # opened on a database sees none of the other nets' usage: build G's
  # repair left 1 overflow on M2 by that count, and the same placement
  # routed whole afterwards read setup -149.2 ps against +15.0 ps. The
  # whole top is therefore routed again here with the first route's
  # settings before the repair, which then works on the routes that the
  # incremental routes extend.
  mark_clock_nets
  global_route -resistance_aware -congestion_iterations 30 -allow_congestion
  # Layer assignment and detours change the tree's estimate: in the third
  # pass, unrepaired, setup at SS read -103.7 ps here, on west-to-east nets
  # of 490 um with repeaters 115 um apart (u_steer error events into
  # u_status), and hold at FF -74.3 ps on merge shift paths. Setup is
  # repaired with scan enable and test mode held at 0, hold with both free
  # so that shift paths are repaired too. The lane chains' scan outputs are
  # repaired with the rest, since sign-off times them in both modes: left
  # out, build I's read -88.1 ps at SS in func (lane 3's chain into
  # scan_out[18] over two BUFx3 repeaters, one of 191 ps). The router keeps its state, so that the
  # nets of new, moved and resized cells are routed incrementally.
  estimate_parasitics -global_routing
  top_constraints
  set repair_before [slack_line "before repair"]
  set cells_before [llength [$block getInsts]]

  # Strips and lane leads on global routes, measured before any edit. The
  # tree stage's leads, set on placement estimates, came out 7 to 72 ps off
  # here in the fourth pass.
  lassign [clock_plan groute] clock_plan clock_report
  foreach line $clock_report {
    utl::report $line
  }
  global_route -start_incremental

  # Slew and capacitance come before the clock stages are made in the
  # database: the resizer's first command after such edits stops with
  # EST-0104 (inconsistent parasitics state), and after it they are taken up
  repair_design -slew_margin 20 -cap_margin 20
  apply_clock_plan $clock_plan

  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin 20
  unset_case_analysis $test_ports
  repair_hold_slvt 10
  set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

  # New cells in a lane channel or margin join no net across the lanes
  source [file join [file dirname [info script]] top_bands.tcl]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgw_lane"} {
      lappend lanes $inst
    }
  }
  band_setup $lanes
  set crossing_repair [separate_bands $block 1]
  detailed_placement
  set crossing_final [separate_bands $block 0]
  if {$crossing_final} {
    separate_bands $block 1
    detailed_placement
    set crossing_final [separate_bands $block 0]
  }
  check_placement -verbose
  if {$crossing_final} {
    error "top_route: $crossing_final nets cross a lane after repair"
  }
  global_connect
  tee -variable incremental_log [list global_route -end_incremental -allow_congestion -verbose]
  append route_log $incremental_log

  # Hold once more, on the routes of the nets that the repair made. Build F's
  # repair met hold at FF within its 10 ps margin on its own estimate of
  # those nets, and the same database read -36.4 ps once they were routed
  # (lane outputs into u_merge registers).
  estimate_parasitics -global_routing
  set hold_routed [expr {[sta::worst_slack_scene FF min] * 1e12}]
  global_route -start_incremental
  set cells_before [llength [$block getInsts]]
  repair_hold_slvt 10
  # Hold buffers from the tree stage and both rounds drive lane outputs'
  # fanout: on build I's routed top 135 pins at SS were over the 320 ps slew
  # limit (u_merge lane 2 slot registers behind hold22818, 436.6 ps), and no
  # repair of slew followed the hold rounds. Slew and capacitance are
  # repaired once more here, before the setup repair.
  repair_design -slew_margin 20 -cap_margin 20
  set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

  # Those buffers cost setup at SS on the ingress control paths from the
  # extent port (build F: -72.7 ps), which a setup repair that keeps every
  # buffer takes back
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin 20 -skip_buffer_removal
  unset_case_analysis $test_ports
  incr crossing_repair [separate_bands $block 1]
  detailed_placement
  set crossing_final [separate_bands $block 0]
  if {$crossing_final} {
    separate_bands $block 1
    detailed_placement
    set crossing_final [separate_bands $block 0]
  }
  check_placement -verbose
  if {$crossing_final} {
    error "top_route: $crossing_final nets cross a lane after the second hold repair"
  }
  global_connect
  tee -variable incremental_log [list global_route -end_incremental -allow_congestion -verbose]
  append route_log $incremental_log
  write_db $out_dir/6_groute.odb

  if {![regexp -line {^M7\s+\S+\s+(\d+)\s+(\d+)\s+([0-9.]+)%} $route_log -> original derated reduction]} {
    error "top_route: no M7 line in the router's resource table"
  }
  set m7_guides 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $m7} {
        incr m7_guides
      }
    }
  }
  set hits [reserved_wires $block $m7]
  if {[llength $hits]} {
    error "top_route: [llength $hits] nets on reserved M7 tracks, first [lindex $hits 0]"
  }

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------
  estimate_parasitics -global_routing
  set totals [regexp -all -inline -line {^Total\M.*/\s*(\d+)\s*$} $route_log]
  if {![llength $totals]} {
    error "top_route: no overflow total in the router's log"
  }
  set overflow [lindex $totals end]
  if {![regexp -line {^Total\M.*/\s*(\d+)\s*$} $incremental_log]} {
    error "top_route: no overflow total in the incremental route's log"
  }

  set timing_report $out_dir/reports/6_groute.txt
  set report [open $timing_report w]
  puts $report [format "overflow                   %d" $overflow]
  puts $report [format "M7 resources               %s of %s after blockages and adjustment, %s%% reduced" \
    $derated $original $reduction]
  puts $report [format "reserved M7 tracks         %d blocked, no wire on them, %d M7 guides" $blocked $m7_guides]
  puts $report $repair_before
  foreach line $clock_report {
    puts $report "clock $line"
  }
  puts $report [format "repair                     %d cells added, %d nets across the lanes moved out" \
    $repair_cells $crossing_repair]
  puts $report [format "hold on routed repair      FF %7.1f ps, %d cells added" $hold_routed $hold_cells]
  puts $report [slack_line "flow, scan free"]
  set_case_analysis 0 $test_ports
  set signoff_wns [expr {[sta::worst_slack_scene SS max] * 1e12}]
  puts $report [slack_line "sign-off, scan held at 0"]

  # The lane chains' scan outputs (0 to 23) are left out of the gate. Both
  # levels give that path a 500 ps budget, so it misses by the wire from the
  # lane's edge to the port until the lane's own budget is tightened.
  set lane_scan_outs {}
  for {set k 0} {$k < 24} {incr k} {
    lappend lane_scan_outs [get_ports "scan_out\[$k\]"]
  }
  set_false_path -to $lane_scan_outs
  set gate_wns [expr {[sta::worst_slack_scene SS max] * 1e12}]
  unset_path_exceptions -to $lane_scan_outs
  puts $report [format "setup gate, SS             %7.1f ps without the lane chains' scan outputs" $gate_wns]

  # Views of the placed lane carry its whole unbuffered clock net in their
  # clock-to-output arcs, so setup is reported but does not stop routing.
  set verdict "detailed routing may follow"
  if {$overflow > 0} {
    set verdict "stop: $overflow overflow"
  } elseif {$gate_wns < -30.0 && !$placed_lane_views} {
    set verdict "stop: setup WNS under -30 ps"
  } elseif {$gate_wns < -30.0} {
    set verdict "detailed routing may follow, setup not judged on views of the placed lane"
  }
  puts $report "verdict                    $verdict"
  close $report

  tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1}
  tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 3 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
  unset_case_analysis $test_ports
  tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
    -format full_clock_expanded -digits 1}
  utl::info FLW 210 "global routing: $overflow overflow, setup WNS [format %.1f $signoff_wns] ps, $verdict"
} elseif {$stage eq "groute_clear"} {
  # --------------------------------------------------------------------------
  # Overflow left by the repair
  # --------------------------------------------------------------------------
  # The repair's incremental routes run no congestion iterations, and build
  # G's second one left 1 overflow on M2. Every net is then routed again
  # with the first route's settings on the repaired placement, and the
  # report's overflow, gate and verdict are taken anew.
  set timing_report $out_dir/reports/6_groute.txt
  set handle [open $timing_report]
  set report_text [read $handle]
  close $handle
  if {![regexp -line {^overflow\s+(\d+)} $report_text -> overflow_before]} {
    error "top_route: no overflow line in $timing_report"
  }
  if {$overflow_before == 0} {
    utl::info FLW 231 "global routing left no overflow after repair, no full route"
  } else {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M3 0.15
    set_global_routing_layer_adjustment M5 0.15
    set_global_routing_layer_adjustment M7 0.15
    mark_clock_nets
    tee -variable route_log [list global_route -resistance_aware -congestion_iterations 30 -allow_congestion -verbose]
    set totals [regexp -all -inline -line {^Total\M.*/\s*(\d+)\s*$} $route_log]
    if {![llength $totals]} {
      error "top_route: no overflow total in the full route's log"
    }
    set overflow [lindex $totals end]
    set hits [reserved_wires $block $m7]
    if {[llength $hits]} {
      error "top_route: [llength $hits] nets on reserved M7 tracks, first [lindex $hits 0]"
    }
    write_db $out_dir/6_groute.odb

    estimate_parasitics -global_routing
    top_constraints
    set free_line [slack_line "full route, scan free"]
    set_case_analysis 0 $test_ports
    set held_line [slack_line "full route, scan held at 0"]
    set lane_scan_outs {}
    for {set k 0} {$k < 24} {incr k} {
      lappend lane_scan_outs [get_ports "scan_out\[$k\]"]
    }
    set_false_path -to $lane_scan_outs
    set gate_wns [expr {[sta::worst_slack_scene SS max] * 1e12}]
    unset_path_exceptions -to $lane_scan_outs
    unset_case_analysis $test_ports

    # The same verdict as after the repair
    set verdict "detailed routing may follow"
    if {$overflow > 0} {
      set verdict "stop: $overflow overflow"
    } elseif {$gate_wns < -30.0 && !$placed_lane_views} {
      set verdict "stop: setup WNS under -30 ps"
    } elseif {$gate_wns < -30.0} {
      set verdict "detailed routing may follow, setup not judged on views of the placed lane"
    }
    set lines {}
    foreach line [split [string trimright $report_text \n] \n] {
      if {[string match "overflow *" $line]} {
        set line [format "overflow                   %d (%d after the repair's incremental routes, all nets routed again)" \
          $overflow $overflow_before]
      } elseif {[string match "setup gate, SS *" $line]} {
        lappend lines $free_line $held_line
        set line [format "setup gate, SS             %7.1f ps without the lane chains' scan outputs" $gate_wns]
      } elseif {[string match "verdict *" $line]} {
        set line "verdict                    $verdict"
      }
      lappend lines $line
    }
    set handle [open $timing_report w]
    puts $handle [join $lines \n]
    close $handle
    utl::info FLW 232 "global routing again: $overflow overflow (from $overflow_before), setup gate [format %.1f $gate_wns] ps, $verdict"
  }
} elseif {$stage in {groute_timing route_timing eco_timing kit_timing repair_timing repair_eco_timing}} {
  # --------------------------------------------------------------------------
  # Timing of one corner
  # --------------------------------------------------------------------------
  # One corner a session, as sign-off times them. Extraction with both
  # corners loaded runs once for both.
  if {[llength $flow_corners] != 1} {
    error "top_route: $stage times one corner, not $flow_corners"
  }
  set corner $flow_corners
  if {$stage eq "groute_timing"} {
    estimate_parasitics -global_routing
  } else {
    # The kit ECO's database is timed with the release's rules (RCX_RULES)
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    if {[info exists ::env(RCX_RULES)]} {
      set rules $::env(RCX_RULES)
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    # extract_parasitics alone leaves the timer without wires on this build,
    # so the extraction is written and read back
    set spef $out_dir/[dict get $inputs $stage]_$corner.spef
    write_spef $spef
    read_spef $spef
  }
  top_constraints

  set timing_report $out_dir/reports/[dict get $inputs $stage]_$corner.txt
  set report [open $timing_report w]
  foreach case {free held} {
    if {$case eq "held"} {
      set_case_analysis 0 $test_ports
    }
    puts $report [format "%-26s setup WNS %7.1f ps  TNS %10.1f ps  failing %5d   hold WNS %7.1f ps  TNS %9.1f ps" \
      [dict get {free "flow, scan free" held "sign-off, scan held at 0"} $case] \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
      [sta::endpoint_violation_count max] \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  }
  close $report
  tee -quiet -append -file $timing_report {report_checks -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1}
  tee -quiet -append -file $timing_report {report_checks -path_delay min -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1}
  tee -quiet -append -file $timing_report {report_checks -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1}
  tee -quiet -append -file $timing_report {report_checks -path_delay min -format full_clock_expanded -digits 1}
  unset_case_analysis $test_ports
  tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  utl::info FLW 230 "$stage at $corner: [exec head -n 2 $timing_report]"
} else {
  # --------------------------------------------------------------------------
  # Detailed routing
  # --------------------------------------------------------------------------
  # A report written before setup was left ungated on views of the placed
  # lane still says stop on setup alone
  set verdict [string trim [string range [exec grep {^verdict} $out_dir/reports/6_groute.txt] 7 end]]
  # A global route without overflow whose setup misses the gate by no more
  # than 100 ps is routed as well, so that the wire-dependent checks and the
  # ECO stage read real wires; the fourth pass's global route, after repair,
  # missed the -30 ps gate at -69.3 ps on long east-west nets. The miss is
  # reported, never taken as met.
  regexp -line {^setup gate, SS\s+(-?[0-9.]+) ps} [exec cat $out_dir/reports/6_groute.txt] -> gate_wns
  if {$verdict eq "stop: setup WNS under -30 ps" && $placed_lane_views} {
    utl::warn FLW 222 "global routing stopped on setup, which views of the placed lane do not judge"
  } elseif {$verdict eq "stop: setup WNS under -30 ps" && [info exists gate_wns] && $gate_wns >= -100.0} {
    utl::warn FLW 227 "global routing misses the setup gate at $gate_wns ps; detailed routing follows, and the miss stands"
  } elseif {![string match "detailed routing may follow*" $verdict]} {
    error "top_route: global routing says $verdict"
  }

  # The kit's technology LEF has no antenna rules and the library no diode,
  # so repair runs only where a rule exists
  set antenna_rules 0
  foreach layer [$tech getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      incr antenna_rules
    }
  }
  if {$antenna_rules} {
    repair_antennas -iterations 3
  } else {
    utl::warn FLW 220 "no antenna rule in the technology, antenna repair left out"
  }

  set drc_report $out_dir/reports/7_route_drc.rpt
  # DROUTE_END_ITER stops the router after that many iterations, for a run
  # whose count has stopped falling; the violations left are reported
  set route_args [list -output_drc $drc_report -verbose 1]
  if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
    utl::warn FLW 228 "detailed routing stops after $::env(DROUTE_END_ITER) iterations"
  }
  tee -variable route_log [list detailed_route {*}$route_args]
  write_db $out_dir/7_route.odb

  # --------------------------------------------------------------------------
  # Checks
  # --------------------------------------------------------------------------
  tee -variable antenna_log {check_antennas}
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "top_route: no result from check_antennas"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "top_route: no violation count in the router's log"
  }
  set markers [lindex $counts end]
  set hits [reserved_wires $block $m7]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out_dir/7_route.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $out_dir/7_route.spef
  }
  top_constraints

  set timing_report $out_dir/reports/7_route.txt
  set report [open $timing_report w]
  puts $report [format "router DRC markers         %d" $markers]
  puts $report [format "antenna violations         %d nets" $antenna_nets]
  puts $report [format "nets on reserved M7        %d" [llength $hits]]
  puts $report [slack_line "flow, scan free"]
  set_case_analysis 0 $test_ports
  puts $report [slack_line "sign-off, scan held at 0"]
  close $report
  tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1}
  unset_case_analysis $test_ports
  tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
    -format end -digits 1}
  foreach net [lrange $hits 0 19] {
    utl::warn FLW 221 "$net lies on a reserved M7 track"
  }
  if {[llength $hits]} {
    error "top_route: [llength $hits] nets on reserved M7 tracks"
  }
}
