# ============================================================================
# lane_vt.tcl : threshold-voltage swaps on the finished lane
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)

# The slew round's layout and extraction, one extraction for each corner.
# No wire changes here: cells only move between the RVT, LVT and SLVT
# flavours, whose layouts differ in the threshold implant layers alone.
read_db $out_dir/7_fix.odb
source $kit_rc_tcl
set ::clock_tree_built 1
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/7_fix.spef
}
read_sdc constraints/sgw_lane.sdc
read_sdc constraints/sgw_lane_scan.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc slack_figures {} {
  return [list \
    [expr {[sta::worst_slack_scene SS max] * 1e12}] [expr {[sta::worst_slack_scene FF min] * 1e12}] \
    [sta::max_slew_violation_count]]
}
set before [slack_figures]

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

proc faster_master {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match "*_ASAP7_75t$from" $name]} {
      return "[string range $name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Drivers whose routed nets break the slew limit at FF and that have no
# larger buffer left (BUFx24, or an SLVT BUFx12f that the ECO's sizing
# skipped) take the faster flavour, and failing that their own driver does
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set slew_text ""
  tee -quiet -variable slew_text {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $slew_text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {![llength $driver]} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  set swapped_now 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set faster [faster_master [get_property $cell ref_name]]
    if {$faster eq ""} {
      # The driver's own driver, for a sharper input edge
      set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
      set feed [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      if {![llength $feed]} continue
      set cell [get_cells -of_objects $feed]
      set faster [faster_master [get_property $cell ref_name]]
      if {$faster eq ""} {
        utl::warn FLW 411 "slew behind $name: no faster flavour left"
        continue
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    utl::report "slew behind $name: [get_full_name $cell] -> $faster"
    incr swapped_now
  }
  incr slew_swaps $swapped_now
  if {!$swapped_now} break
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Paths under setup_margin ps at SS, clock gating checks among them, speed
# their slowest cell that keeps swap_hold_guard ps of hold slack
set setup_margin    10.0
set swap_hold_guard 15.0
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
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set swapped_now [dict create]
  set paths [lmap path [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 2000 -endpoint_path_count 1] { path_cells $path }]
  foreach cells $paths {
    set best ""
    set best_delay -1
    foreach item $cells {
      lassign $item name pin_name delay
      if {[dict exists $swapped_now $name]} {
        set best ""
        break
      }
      set cell [get_cells $name]
      set faster [faster_master [get_property $cell ref_name]]
      if {$faster eq "" || $delay <= $best_delay} continue
      if {[get_property [get_pins $pin_name] slack_min] < $swap_hold_guard} continue
      set best [list $cell $faster]
      set best_delay $delay
    }
    if {$best eq ""} continue
    lassign $best cell faster
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    dict set swapped_now [get_full_name $cell] 1
  }
  utl::report "setup round $round: [llength $paths] endpoints under $setup_margin ps, [dict size $swapped_now] cells sped up"
  incr setup_swaps [dict size $swapped_now]
  if {![dict size $swapped_now]} break
}

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
# Every cell keeps its size, place and orientation
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name]} {
    error "lane_vt: new cell $name"
  }
  if {[dict get $inst_before $name] ne [inst_key $inst]} {
    error "lane_vt: $name changed its size or place"
  }
  set master_before [dict get $masters_before $name]
  set master_after  [[$inst getMaster] getName]
  if {$master_before ne $master_after} {
    if {[regsub {_(R|L|SL)$} $master_before {}] ne [regsub {_(R|L|SL)$} $master_after {}]} {
      error "lane_vt: $name changed from $master_before to $master_after"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $inst_before] || [llength [$block getNets]] != $nets_before} {
  error "lane_vt: the cell or net count changed"
}
write_db $out_dir/7_vt.odb
file copy -force $out_dir/7_fix.spef $out_dir/7_vt.spef

set after [slack_figures]
set timing_report $out_dir/7_vt_timing.txt
set report [open $timing_report w]
puts $report [format "%-22s %10s %10s" "" "slew round" "swaps"]
foreach label {"setup WNS SS (ps)" "hold WNS FF (ps)" "slew misses"} value_before $before value_after $after {
  puts $report [format "%-22s %10s %10s" $label [format %.1f $value_before] [format %.1f $value_after]]
}
puts $report [format "%-22s %d (slew %d, setup %d)" "cells swapped" $swapped $slew_swaps $setup_swaps]
close $report
tee -quiet -append -file $timing_report {report_check_types -max_slew -violators}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 5 \
  -format end -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 5 \
  -format end -digits 1}
