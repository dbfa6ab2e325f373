# ============================================================================
# lane_eco.tcl : lane repair on the routed layout
# ============================================================================
#
# Setup and hold are repaired on the routed lane with the parasitics
# extracted from its wires, one extraction read back for each corner as
# sign-off reads them. Setup is repaired by threshold-voltage swaps alone,
# which keep each cell's footprint and pins, so its wires stay. Hold buffers
# are placed between the cells that were there before, which stay where they
# are, and their nets and those of the cells beside them are routed again.
#
# The first version of this stage also repaired slew and setup with new
# buffers. Sized for nets that had no estimate, they were legalized up to 32
# um away, and with 1,743 nets routed again around them setup went from -45.5
# to -241.4 ps at SS and the slew misses from 122 to 209. Slew is repaired
# before detailed routing instead, with a wider margin.

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)

# The first round starts from the detailed route. A second round, for hold
# alone, starts from the first one's layout and extraction: in the fifth
# pass the first round's hold repair stopped at -10.2 ps at FF on two input
# registers, and the same command on its result took both to positive slack.
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_eco"}]
set first_round [expr {$eco_input eq "7_route"}]

read_db $out_dir/$eco_input.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl
set ::clock_tree_built 1
# The extraction of the stage before is read ahead of the constraints: their
# port delays take as reference the register nearest the mean clock arrival
# at the time they are read, and without wires that was another register
# than sign-off's, 10 ps earlier at SS (the fifth pass: setup -0.5 ps here
# against -10.7 ps at sign-off, the same register, the same path).
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$eco_input.spef
}
read_sdc constraints/sgw_lane.sdc
read_sdc constraints/sgw_lane_scan.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc slack_figures {} {
  return [list \
    [expr {[sta::worst_slack_scene SS max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd SS max] * 1e12}] \
    [expr {[sta::worst_slack_scene FF min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd FF min] * 1e12}]]
}

set before [slack_figures]
set slew_before [sta::max_slew_violation_count]

# ----------------------------------------------------------------------------
# What the layout holds now
# ----------------------------------------------------------------------------
# An instance by its master and place, a net by the pins on it
proc inst_key {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_key {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_key $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set net_before [$net getName] [net_key $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if {$first_round} {
  repair_timing -setup -setup_margin 5 -match_cell_footprint -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# A buffer that breaks the slew limit on its routed net (BUFx3 and BUFx2 on
# nets of 94 to 111 um in the bank, 4 pins at 324 to 337 ps in the third
# pass) is sized up. The new master has other pins, so the cell is legalized
# again and its nets are routed again below.
source [file join [file dirname [info script]] slew_steps.tcl]
set resized [dict create]
set slew_text ""
if {$first_round} {
  tee -quiet -variable slew_text {report_check_types -max_slew -violators}
}
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  set master [get_property $driver ref_name]
  set name [get_full_name $driver]
  if {[dict exists $resized $name]} continue
  if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t)_(R|L|SL)$} $master -> size flavor]} {
    utl::warn FLW 402 "slew at $pin: driver $name ($master) is no buffer and keeps its size"
    continue
  }
  set index [ladder_index $size]
  if {$index < 0 || $index + 2 >= [llength $buffer_sizes]} {
    utl::warn FLW 403 "slew at $pin: no larger buffer for $name ($master)"
    continue
  }
  set bigger [lindex $buffer_sizes [expr {$index + 2}]]_$flavor
  replace_cell $driver [lindex [get_lib_cells */$bigger] 0]
  dict set resized $name $bigger
  utl::report "slew at $pin: $name $master -> $bigger"
}

# No hold buffer goes into a read-modify-write loop (as at global routing)
set loop_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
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
if {[llength $loop_nets]} {
  set_dont_touch $loop_nets
}
# Sign-off read hold 11 ps worse than this stage at the lin_data inputs in
# the third pass (-9.1 against +2.1 ps at FF), which the port reference
# read before the wires explains (see the constraints above); flat timing at
# the top reads a block's hold a few ps worse again.
# Hold buffers come from the SLVT flavour alone: its FF delay is the largest
# share of its SS delay (HB4xp67: 0.61, against 0.57 LVT and 0.50 RVT), so a
# ps of hold at FF costs the least setup at SS on the input registers, whose
# clocks come early at SS and late at FF.
set hold_other_flavours [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L */BUF*_ASAP7_75t_R
                                        */BUF*_ASAP7_75t_L}]
set_dont_use $hold_other_flavours
repair_timing -hold -hold_margin 8
unset_dont_use $hold_other_flavours
set_dont_use $kit_dont_use
if {[llength $loop_nets]} {
  unset_dont_touch $loop_nets
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
set new_cells 0
set changed_cells 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name]} {
    incr new_cells
  } elseif {[dict get $inst_before $name] ne [inst_key $inst] || [dict exists $resized $name]} {
    incr changed_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net whose pins changed, or one of whose cells moved or was resized
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst] ||
      [dict exists $resized $name]} {
    dict set moved $name 1
  }
}
set changed_names [dict keys $moved]

# The router lost the access points of an untouched flop's pin beside a new
# buffer (DRT-1231 on a scan enable pin, halfway through the first ECO
# route). The cells within 1.5 um of a new or moved cell, in its row and the
# rows next to it, have their nets routed again as well.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach      [expr {round(1.5 * $dbu)}]
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set near 0
foreach name $changed_names {
  set box [[$block findInst $name] getBBox]
  set row [expr {[$box yMin] / $row_height}]
  for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
    if {![dict exists $by_row $r]} continue
    foreach other [dict get $by_row $r] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
        if {![dict exists $moved [$other getName]]} {
          dict set moved [$other getName] 1
          incr near
        }
      }
    }
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_key $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::report "eco: $swapped threshold-voltage swaps, $new_cells new cells, $changed_cells moved, $near cells beside them, $rerouted nets to route again"

# A little overflow is left to the detailed router (one track in the fifth
# pass, which stopped the stage)
global_route -end_incremental -allow_congestion -verbose
set drc_report $out_dir/${eco_output}_drc.rpt

# A pin that still has no access point (DRT-1231) gets its cell's nets
# routed again, and the router another try
set retries 0
set route_log $out_dir/${eco_output}_route.log
file delete -force $drc_report
while {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {$retries >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> cell pin]} {
    error "lane_eco: detailed routing failed: $message"
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "lane_eco: no cell $cell behind DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 401 "no access point on $cell/$pin, its nets routed again"
  incr retries
}
# New buffers get their supplies
global_connect
write_db $out_dir/$eco_output.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The router writes its report, empty when nothing is left, on every run
if {![file exists $drc_report]} {
  error "lane_eco: the router wrote no report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/$eco_output.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$eco_output.spef
}
set after [slack_figures]

set timing_report $out_dir/${eco_output}_timing.txt
set report [open $timing_report w]
puts $report [format "%-22s %10s %10s" "" {*}[expr {$first_round ? {routed "after ECO"} : {"first ECO" "hold round"}}]]
foreach label {"setup WNS SS (ps)" "setup TNS SS (ps)" "hold WNS FF (ps)" "hold TNS FF (ps)"} \
        old $before new $after {
  puts $report [format "%-22s %10.1f %10.1f" $label $old $new]
}
puts $report [format "%-22s %10d %10d" "slew misses" $slew_before [sta::max_slew_violation_count]]
puts $report [format "threshold swaps        %d" $swapped]
puts $report [format "buffers sized up       %d" [dict size $resized]]
puts $report [format "new cells              %d" $new_cells]
puts $report [format "moved                  %d" $changed_cells]
puts $report [format "cells beside them      %d" $near]
puts $report [format "nets routed again      %d" $rerouted]
puts $report [format "router retries         %d" $retries]
puts $report [format "router violations      %d" $violations]
close $report

tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
  -format full_clock_expanded -digits 1}
