# ============================================================================
# top_repair.tcl : setup, hold and router marker repair on the routed top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)
set stage   $::env(STAGE)
if {$stage ni {edit route}} {
  error "top_repair: unknown stage $stage"
}
set input_db [dict get {edit 7_eco route 7_repair_edit} $stage]
file mkdir $out_dir/reports
source [file join [file dirname [info script]] top_common.tcl]

if {$stage eq "edit"} {
  foreach corner $flow_corners {
    read_spef -corner $corner $out_dir/7_eco_$corner.spef
  }
  top_constraints
  set lane_scan_outs {}
  for {set k 0} {$k < 24} {incr k} {
    lappend lane_scan_outs [get_ports "scan_out\[$k\]"]
  }
  set_case_analysis 0 $test_ports
  set repair_before [slack_line "before repair, scan held"]
  unset_case_analysis $test_ports
  set repair_before_free [slack_line "before repair, scan free"]
  set cells_before [llength [$block getInsts]]

  # Delay of a cell on the worst hold path through its output, at the corner
  # of that path
  proc hold_path_delay {cell} {
    set out_pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set path [lindex [find_timing_paths -path_delay min -through $out_pin] 0]
    if {$path eq ""} {
      return ""
    }
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[get_full_name [get_property $point pin]] eq [get_full_name $out_pin] && $previous ne ""} {
        return [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    return ""
  }

  # The resizer's remove_buffers refuses these delay cells (RSZ-0097), so a
  # buffer is taken out in the database: its loads move to its input net, and
  # that net is returned for routing again
  proc remove_hold_buffer {inst} {
    set block [ord::get_db_block]
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$input eq "" || $output eq ""} {
      return ""
    }
    set feed [$input getNet]
    set old  [$output getNet]
    if {$feed eq "NULL" || $old eq "NULL" || [llength [$old getBTerms]] || [llength [$feed getBTerms]]} {
      return ""
    }
    set loads {}
    foreach iterm [$old getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    $input disconnect
    $output disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    return [$feed getName]
  }

  global_route -start_incremental

  # ----------------------------------------------------------------------------
  # Hold buffers off failing setup paths
  # ----------------------------------------------------------------------------
  # Global routing's hold repair put buffers on paths whose hold the routed
  # wires no longer need: u_lane2/lev_hdr_valid into a header-store queue
  # clock gate reads 240.5 ps of hold slack at FF with three SLVT HB4xp67
  # (292 ps at SS) and misses setup by 53.5 ps. A hold buffer on a failing
  # setup path is taken out when the worst hold path through it, at any corner
  # and with scan free, keeps hold_keep ps after losing the buffer's delay.
  # Buffers are taken one at a time so that each decision reads the timer
  # after the last removal.
  set hold_keep 15.0
  set timer_lost 0
  set removed_buffers {}
  set dirty_nets {}
  for {set round 1} {$round <= 6} {incr round} {
    set_case_analysis 0 $test_ports
    set_false_path -to $lane_scan_outs
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {get_cells -of_objects $pin} cell] || [get_property $cell is_hierarchical]} continue
        if {[string match HB* [get_property $cell ref_name]]} {
          lappend candidates [get_full_name $cell]
        }
      }
    }
    unset_path_exceptions -to $lane_scan_outs
    unset_case_analysis $test_ports
    set removed_now 0
    foreach name [lsort -unique $candidates] {
      set cell [get_cells -quiet $name]
      if {![llength $cell]} continue
      set out_pin [get_pins -of_objects $cell -filter "direction == output"]
      set delay [hold_path_delay $name]
      if {$delay eq ""} continue
      set keep [expr {[get_property $out_pin slack_min] - $delay}]
      if {$keep < $hold_keep} continue
      set net [remove_hold_buffer [sta::sta_to_db_inst $cell]]
      if {$net eq ""} continue
      lappend removed_buffers [format "%s %.1f" $name $keep]
      lappend dirty_nets $net
      incr removed_now
    }
    utl::report "hold buffer round $round: [llength [lsort -unique $candidates]] on failing paths, $removed_now taken out"
    if {!$removed_now} break
    # The timer's graph is built again after cells go in the database, and
    # the wires read again: a later hold path search stopped the session on a
    # stale edge otherwise. The rebuilt graph has lost the constraints, which
    # cannot be read a second time, so the edits stop with the first round.
    sta::network_changed
    foreach corner $flow_corners {
      read_spef -corner $corner $out_dir/7_eco_$corner.spef
    }
    if {[sta::worst_slack_cmd max] > 1e-6} {
      set timer_lost 1
      utl::warn FLW 433 "the timer holds no constraint after the graph rebuild; later rounds and the hold pass are left out"
      break
    }
  }
  if {$timer_lost} {
    set repair_setup "after hold buffers out      not timed (no constraint after the graph rebuild)"
  } else {
    set repair_setup [slack_line "after hold buffers out"]
  }

  # ----------------------------------------------------------------------------
  # Hold: slower flavours, closer guard
  # ----------------------------------------------------------------------------
  # The threshold ECO slows a cell only with 60 ps of setup slack at its
  # output. The scan inputs still short of hold are fed straight from the
  # previous flip-flop of the chain, whose output had less, so this pass
  # accepts hold_setup_guard ps.
  set hold_setup_guard 25.0
  set hold_swaps {}
  for {set round 1} {$round <= 4 && !$timer_lost} {incr round} {
    set swapped_now 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {get_cells -of_objects $pin} cell] || [get_property $cell is_hierarchical]} continue
        lappend cells [list [get_full_name $cell] [get_full_name $pin]]
      }
      foreach item [lreverse $cells] {
        lassign $item name pin_name
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set slower ""
        foreach {from to} {_SL _L _L _R} {
          if {[string match "*_ASAP7_75t$from" $master]} {
            set slower "[string range $master 0 end-[string length $from]]$to"
            break
          }
        }
        if {$slower eq ""} continue
        if {[get_property [get_pins $pin_name] slack_max] < $hold_setup_guard} continue
        set lib_cells [get_lib_cells -quiet */$slower]
        if {![llength $lib_cells]} continue
        replace_cell $cell [lindex $lib_cells 0]
        lappend hold_swaps "$name $master $slower"
        incr swapped_now
        break
      }
    }
    utl::report "hold round $round: $swapped_now cells slowed"
    if {!$swapped_now} break
  }
  if {$timer_lost} {
    set repair_hold "after hold swaps            not timed (no constraint after the graph rebuild)"
  } else {
    set repair_hold [slack_line "after hold swaps"]
  }

  # ----------------------------------------------------------------------------
  # Routing
  # ----------------------------------------------------------------------------
  # Nets that lost a buffer keep the wire to its old pin, so they are routed
  # again from their guides
  set rerouted 0
  foreach name [lsort -unique $dirty_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_connect
  tee -variable incremental_log [list global_route -end_incremental -allow_congestion -verbose]

  write_db $out_dir/7_repair_edit.odb

  set edit_report [open $out_dir/reports/7_repair_edit.txt w]
  puts $edit_report [format "hold buffers taken out     %d" [llength $removed_buffers]]
  puts $edit_report [format "cells slowed for hold      %d" [llength $hold_swaps]]
  puts $edit_report [format "nets routed again          %d" $rerouted]
  puts $edit_report [format "cells                      %d before, %d after" $cells_before [llength [$block getInsts]]]
  puts $edit_report $repair_before
  puts $edit_report $repair_before_free
  puts $edit_report "$repair_setup (wires of changed nets estimated)"
  puts $edit_report "$repair_hold (wires of changed nets estimated)"
  foreach line $removed_buffers {
    puts $edit_report "removed $line ps hold kept"
  }
  foreach line $hold_swaps {
    puts $edit_report "slowed  $line"
  }
  close $edit_report
  exit
}

# ----------------------------------------------------------------------------
# Routing in steps
# ----------------------------------------------------------------------------
# With the routed wires in place, the router's pin access can find no access
# point on an untouched pin (DRT-1231 on u_ingress/pin_control[12]_reg/SE
# in the first run of this stage). The small signal nets of that cell and of
# the cells within 2 um of it lose their wires, and the router starts again,
# at most four times. Clock nets and nets of more than 16 pins keep theirs:
# in the second run the scan enable and a clock leaf net were taken too, and
# the router then met a scan enable pin without access elsewhere.
# REPAIR_ROUTE = full (the default) takes every signal and clock wire off
# and routes the whole top again from its stored guides with the router's
# own iterations, up to DROUTE_END_ITER of them; with no wire left in place,
# pin access works as in the first route. REPAIR_ROUTE = steps keeps the
# wires and runs the steps below.
set route_mode [expr {[info exists ::env(REPAIR_ROUTE)] ? $::env(REPAIR_ROUTE) : "full"}]
if {$route_mode ni {full steps}} {
  error "top_repair: unknown REPAIR_ROUTE $route_mode"
}
set retries 0
set freed   0
if {$route_mode eq "full"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 434 "$freed nets lose their wires and are routed again from their guides"
  set route_args [list -output_drc $out_dir/reports/7_repair_drc.rpt -verbose 1]
  if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
    utl::warn FLW 228 "detailed routing stops after $::env(DROUTE_END_ITER) iterations"
  }
  tee -file $out_dir/reports/7_repair_route.log [list detailed_route {*}$route_args]
  set handle [open $out_dir/reports/7_repair_route.log]
  set marker_trace [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
  close $handle
  set marker_trace [lmap {line count} $marker_trace {set count}]
  if {![llength $marker_trace]} {
    error "top_repair: no violation count in the router's log"
  }
}
source [file join [file dirname [info script]] route_steps.tcl]
set max_steps [expr {[info exists ::env(REPAIR_STEPS)] ? $::env(REPAIR_STEPS) : 16}]
set route_log $out_dir/reports/7_repair_route.log
set reach     [expr {2 * $dbu}]
while {$route_mode eq "steps" && [catch {tee -file $route_log [list route_in_steps $out_dir/reports/7_repair_drc.rpt $max_steps]} \
        marker_trace]} {
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {$retries >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> cell pin]} {
    error "top_repair: detailed routing failed: $marker_trace"
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "top_repair: no cell $cell behind DRT-1231"
  }
  set box [$inst getBBox]
  set near [list $inst]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
        && [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach
        && ![[$other getMaster] isBlock]} {
      lappend near $other
    }
  }
  foreach other $near {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getITermCount] <= 16
          && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  utl::warn FLW 432 "no access point on $cell/$pin, small nets of [llength $near] cells routed again"
  incr retries
}
set markers [lindex $marker_trace end]
global_connect
write_db $out_dir/7_repair.odb

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -variable antenna_log {check_antennas}
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  error "top_repair: no result from check_antennas"
}
set hits [reserved_wires $block $m7]

set timing_report $out_dir/reports/7_repair.txt
set report [open $timing_report w]
puts $report [format "router DRC markers         %d" $markers]
puts $report [format "markers by iteration       %s" [join $marker_trace " "]]
puts $report [format "antenna violations         %d nets" $antenna_nets]
puts $report [format "nets on reserved M7        %d" [llength $hits]]
puts $report [format "router retries             %d (%d wires freed)" $retries $freed]
close $report
if {[llength $hits]} {
  error "top_repair: [llength $hits] nets on reserved M7 tracks"
}
