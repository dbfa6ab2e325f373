# ============================================================================
# route_steps.tcl : detailed routing of an ECO in single steps
# ============================================================================

# The router's own iterations route every net again from their first one,
# which on a routed database costs as much as routing it anew. Here it runs
# one step at a time instead. A first step routes only the nets without
# wires (the router's incremental mode) and finds the markers, and each
# later step routes again the nets at the markers left (its marker mode), in
# boxes of 7 global cells shifted by one cell a step, with the costs doubled
# every seventh step. It stops at no marker, after max_steps steps, or after
# 10 steps without progress, and returns the marker count of each step.
proc route_in_steps {drc_report max_steps} {
  set rip_drc  0
  set rip_incr 3
  file delete -force $drc_report
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set start [clock seconds]
  drt::step_dr 7 0 8 8 32 8 0.95 $rip_incr 0
  set markers [drt::detailed_route_num_drvs]
  set trace [list $markers]
  utl::report "route step 0: $markers markers, [expr {[clock seconds] - $start}] s"
  set best $markers
  set since_best 0
  for {set step 1} {$step <= $max_steps && $markers > 0 && $since_best < 10} {incr step} {
    set scale  [expr {1 << (($step - 1) / 7)}]
    set offset [expr {-(($step - 1) % 7)}]
    set start [clock seconds]
    drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] [expr {8 * $scale}] 0.9 $rip_drc 0
    set markers [drt::detailed_route_num_drvs]
    lappend trace $markers
    utl::report "route step $step: $markers markers, [expr {[clock seconds] - $start}] s"
    if {$markers < $best} {
      set best $markers
      set since_best 0
    } else {
      incr since_best
    }
  }
  drt::step_end
  return $trace
}
