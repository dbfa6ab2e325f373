# ============================================================================
# top_eco.tcl : threshold-voltage ECO on the routed top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir  $::env(OUT_DIR)
set input_db 7_route
file mkdir $out_dir/reports
source [file join [file dirname [info script]] top_common.tcl]

# The kit ECO runs this stage on the frozen top with the release's
# extraction (ECO_SPEF), estimation and banned cells, as stage ECO_STAGE
set eco_spef  [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$out_dir/7_route.spef"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
if {[info exists ::env(KIT_UPDATE_TCL)]} {
  source $::env(KIT_UPDATE_TCL)
  set_dont_use [concat $kit_dont_use $kit_update_banned]
  source $kit_update_rc_tcl
}

# --------------------------------------------------------------------------
# Metal-free ECO on the routed top
# --------------------------------------------------------------------------
# A routing ECO on this top failed twice in the sixth pass: clock stages made
# while the incremental route ran stopped it with GRT-0703, and hold buffers
# with their neighbours' nets (25,680 nets) left 956,962 router markers at 40%
# of its first iteration (runs/top_route.rst section 10). This stage changes
# no wire and moves no cell: it only swaps cells between the kit's RVT, LVT
# and SLVT flavours, whose layouts differ in the threshold implant layers
# alone (same size, same pins, same obstructions). Setup is repaired by
# speeding cells on the failing paths (RVT to LVT to SLVT) where their hold
# slack allows it, hold by slowing them (SLVT to LVT to RVT) where their
# setup slack allows it. The routed wires are read for each corner from the
# detailed route's own extraction; they stay valid after the swaps.
# A database written after extract_parasitics in this session came out as
# DEF with a tenth of the route statements, and its GDS stream stopped at the
# via count check, so the extraction is not run again here.
if {![file exists $eco_spef]} {
  error "top_eco: no extraction $eco_spef"
}
foreach corner $flow_corners {
  read_spef -corner $corner $eco_spef
}
top_constraints
set lane_scan_outs {}
for {set k 0} {$k < 24} {incr k} {
  lappend lane_scan_outs [get_ports "scan_out\[$k\]"]
}
set_case_analysis 0 $test_ports
set eco_before [slack_line "routed, scan held at 0"]
unset_case_analysis $test_ports
set eco_before_free [slack_line "routed, scan free"]
set slew_before [sta::max_slew_violation_count]

proc inst_key {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
}
set inst_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_key $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [llength [$block getNets]]

# Strips and lane leads on the extracted wires, measured and reported. The
# corrections need new or removed stages, which a routed top does not take
# (above); they stay for the next layout's global-route stage.
lassign [clock_plan eco] clock_plan clock_report
foreach line $clock_report {
  utl::report $line
}

# ----------------------------------------------------------------------------
# Setup: faster flavours on the failing paths
# ----------------------------------------------------------------------------
# The resizer's own threshold swaps (repair_timing -sequence vt_swap) stop
# this session with a segmentation fault in the global router's callback
# (grt::GlobalRouter::addDirtyNet under dbInst::swapMaster), since the router
# holds no routes here; replace_cell does not. Each round takes the failing
# setup paths, one an endpoint, with scan enable and test mode held at 0 and
# the lane chains' scan outputs left out, and speeds the slowest cell of each
# (RVT to LVT to SLVT) that keeps at least swap_hold_guard ps of hold slack
# at its output.
set swap_hold_guard 20.0
proc faster_master {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match "*_ASAP7_75t$from" $name]} {
      return "[string range $name 0 end-[string length $from]]$to"
    }
  }
  return ""
}
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_hierarchical]} {
        lappend cells [list [get_full_name $cell] [get_full_name $pin] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}
set_case_analysis 0 $test_ports
set_false_path -to $lane_scan_outs
set setup_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set swapped_now [dict create]
  # The paths are read out in full before any swap, which leaves the
  # timer's path objects stale
  set paths [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 \
    -endpoint_path_count 1] { path_cells $path }]
  set failing [llength $paths]
  foreach cells $paths {
    set best ""
    set best_delay -1
    foreach item $cells {
      lassign $item name pin_name delay
      set cell [get_cells $name]
      set pin  [get_pins $pin_name]
      if {[dict exists $swapped_now $name]} {
        set best ""
        break
      }
      set faster [faster_master [get_property $cell ref_name]]
      if {$faster eq "" || $delay <= $best_delay} continue
      if {[get_property $pin slack_min] < $swap_hold_guard} continue
      if {![llength [get_lib_cells -quiet */$faster]]} continue
      set best [list $cell $faster]
      set best_delay $delay
    }
    if {$best eq ""} continue
    lassign $best cell faster
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    dict set swapped_now [get_full_name $cell] 1
  }
  utl::report "setup round $round: $failing failing endpoints, [dict size $swapped_now] cells sped up"
  incr setup_swaps [dict size $swapped_now]
  if {![dict size $swapped_now]} break
}
unset_path_exceptions -to $lane_scan_outs
unset_case_analysis $test_ports
set eco_setup [slack_line "after setup swaps, scan free"]

# ----------------------------------------------------------------------------
# Hold: slower flavours on the failing paths
# ----------------------------------------------------------------------------
# Each round takes the failing hold paths of both corners, one a endpoint,
# and slows one cell of each, the one nearest the endpoint that has a slower
# flavour and at least hold_setup_guard ps of setup slack at its output in
# every corner and mode. An SLVT hold buffer swapped to RVT gave 13 ps of
# hold at FF on a merge shift path, for 47 ps of its 842 ps of setup slack.
set hold_setup_guard 60.0
proc slower_master {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match "*_ASAP7_75t$from" $name]} {
      return "[string range $name 0 end-[string length $from]]$to"
    }
  }
  return ""
}
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set swapped_now [dict create]
  set paths [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 \
    -endpoint_path_count 1] { path_cells $path }]
  set failing [llength $paths]
  foreach cells $paths {
    foreach item [lreverse $cells] {
      lassign $item name pin_name
      set cell [get_cells $name]
      set pin  [get_pins $pin_name]
      if {[dict exists $swapped_now $name]} break
      set master [get_property $cell ref_name]
      set slower [slower_master $master]
      if {$slower eq ""} continue
      if {[get_property $pin slack_max] < $hold_setup_guard} continue
      set lib_cells [get_lib_cells -quiet */$slower]
      if {![llength $lib_cells]} continue
      replace_cell $cell [lindex $lib_cells 0]
      dict set swapped_now $name 1
      break
    }
  }
  utl::report "hold round $round: $failing failing endpoints, [dict size $swapped_now] cells slowed"
  incr hold_swaps [dict size $swapped_now]
  if {![dict size $swapped_now]} break
}

# Every cell keeps its size, place and orientation; only its master's
# flavour may change
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name]} {
    error "top_eco: new cell $name"
  }
  if {[dict get $inst_before $name] ne [inst_key $inst]} {
    error "top_eco: $name changed its size or place"
  }
  set before [dict get $masters_before $name]
  set after  [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_(R|L|SL)$} $before {}] ne [regsub {_(R|L|SL)$} $after {}]} {
      error "top_eco: $name changed from $before to $after"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $inst_before] || [llength [$block getNets]] != $nets_before} {
  error "top_eco: the cell or net count changed"
}
global_connect
write_db $out_dir/$eco_stage.odb
set hits [reserved_wires $block $m7]

set timing_report $out_dir/reports/$eco_stage.txt
set report [open $timing_report w]
puts $report [format "cells swapped              %d (swaps: %d for setup, %d for hold)" $swapped $setup_swaps $hold_swaps]
puts $report [format "nets on reserved M7        %d" [llength $hits]]
puts $report [format "slew misses                %d before, %d after" $slew_before [sta::max_slew_violation_count]]
puts $report $eco_before
puts $report $eco_before_free
puts $report $eco_setup
foreach line $clock_report {
  puts $report "clock $line"
}
set_case_analysis 0 $test_ports
puts $report [slack_line "after ECO, scan held at 0"]
unset_case_analysis $test_ports
puts $report [slack_line "after ECO, scan free"]
close $report
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $timing_report {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
if {[llength $hits]} {
  error "top_eco: [llength $hits] nets on reserved M7 tracks after the ECO"
}
