# ============================================================================
# lane_kit_eco.tcl : late kit release taken on the routed lane
# ============================================================================
#
# Reads the frozen lane's routed database (IN_DB) and writes only to OUT_DIR,
# so that the frozen lane's own flow keeps building it unchanged.

source [file join [file dirname [info script]] setup.tcl]
source $::env(KIT_UPDATE_TCL)
source [file join [file dirname [info script]] kit_swap.tcl]
set out_dir $::env(OUT_DIR)
set in_db   $::env(IN_DB)
file mkdir $out_dir

read_db $in_db
set_dont_use [concat $kit_dont_use $kit_update_banned]
source $kit_update_rc_tcl
set ::clock_tree_built 1

# The routed input's extraction with the new rules (flow/lane_kit_rc.tcl),
# read ahead of the constraints as in the lane's own ECO: the port reference
# register is chosen when the constraints are read
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/7_kit_start.spef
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
set cap_before  [sta::max_capacitance_violation_count]

# ----------------------------------------------------------------------------
# Layout before the ECO
# ----------------------------------------------------------------------------
proc inst_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

global_route -start_incremental

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------
set replaced [kit_replace_banned]

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------
# Threshold-voltage swaps alone, as in the lane's own ECO: they keep each
# cell's footprint and pins, so its wires stay
# A margin of 10 ps: build H's run with 5 ps read -1.2 ps at SS on its
# final extraction, after the new and resized cells' nets were routed.
repair_timing -setup -setup_margin 10 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The higher wire capacitance can push a buffer or a scan flip-flop past the
# slew or capacitance limit of its routed net. Such a driver is sized up two
# steps, and its nets are routed again below. The first kit ECO sized only
# buffers and left u_pack/rotated[173]_reg (SDFHx1) at 346.4 ps on its
# five loads at SS.
source [file join [file dirname [info script]] slew_steps.tcl]
set flop_sizes   {SDFHx1_ASAP7_75t SDFHx2_ASAP7_75t SDFHx3_ASAP7_75t SDFHx4_ASAP7_75t}
# Drivers within 10 ps of the slew limit are taken too, since the nets that
# the ECO routes again move: build H's run, which took only the pins over
# the limit, left two others at 328.7 and 324.6 ps after its route
# (u_bank/_18533_/B, u_bank/_19381_/B).
set resized [dict create]
set_max_transition 310 [current_design]
tee -quiet -variable electrical_text {report_check_types -max_slew -max_capacitance -violators}
set_max_transition 320 [current_design]
foreach line [split $electrical_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  set master [get_property $driver ref_name]
  set name [get_full_name $driver]
  if {[dict exists $resized $name]} continue
  if {[regexp {^(BUFx[0-9]+f?_ASAP7_75t)_(R|L|SL)$} $master -> size flavor]} {
    set sizes $buffer_sizes
  } elseif {[regexp {^(SDFHx[0-9]_ASAP7_75t)_(R|L|SL)$} $master -> size flavor]} {
    set sizes $flop_sizes
  } else {
    utl::warn FLW 412 "limit at $pin: driver $name ($master) is no buffer or scan flip-flop and keeps its size"
    continue
  }
  if {$sizes eq $buffer_sizes} {
    set index [ladder_index $size]
  } else {
    set index [lsearch -exact $sizes $size]
  }
  if {$index < 0 || $index + 1 >= [llength $sizes]} {
    utl::warn FLW 413 "limit at $pin: no larger cell for $name ($master)"
    continue
  }
  set bigger [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]_$flavor
  replace_cell $driver [lindex [get_lib_cells */$bigger] 0]
  dict set resized $name $bigger
  utl::report "limit at $pin: $name $master -> $bigger"
}

# The clock tree stays as frozen (sign-off's frozen check), so clock pin
# slew is left to the margin that the lane's own slew round keeps at TT
set clock_split {}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------
# No hold buffer goes into a read-modify-write loop through a bank macro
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

# SLVT hold buffers alone, as in the lane's own ECO
set hold_other_flavours [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L */BUF*_ASAP7_75t_R
                                        */BUF*_ASAP7_75t_L}]
set_dont_use $hold_other_flavours
repair_timing -hold -hold_margin 8
unset_dont_use $hold_other_flavours
set_dont_use [concat $kit_dont_use $kit_update_banned]
if {[llength $loop_nets]} {
  unset_dont_touch $loop_nets
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# A cell that kept its master and place is locked. A threshold-voltage swap
# keeps the footprint, so it stays locked too.
set new_cells 0
set swapped   0
set locked    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name]} {
    incr new_cells
    continue
  }
  set old [dict get $inst_before $name]
  set old_master [[ord::get_db] findMaster [lindex $old 0]]
  set same_place [expr {[lrange $old 1 end] eq [lrange [inst_key $inst] 1 end]}]
  set same_width [expr {[$old_master getWidth] == [[$inst getMaster] getWidth]}]
  if {[lindex $old 0] ne [[$inst getMaster] getName]} {
    incr swapped
  }
  if {$same_place && $same_width && ![dict exists $resized $name] && ![dict exists $replaced $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
# A net whose pins changed, or one of whose cells is new, moved or has
# another footprint
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name]} {
    dict set moved $name 1
    continue
  }
  set old [dict get $inst_before $name]
  set old_master [[ord::get_db] findMaster [lindex $old 0]]
  if {[lrange $old 1 end] ne [lrange [inst_key $inst] 1 end]
      || [$old_master getWidth] != [[$inst getMaster] getWidth]
      || [dict exists $resized $name] || [dict exists $replaced $name]} {
    dict set moved $name 1
  }
}
set changed_names [dict keys $moved]

# The router can lose the access points of an untouched pin beside a new
# cell (DRT-1231 in the lane's own ECO), so the nets of cells within 1.5 um
# of a new or moved cell, in its row and the rows next to it, are routed
# again as well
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
utl::report "kit eco: [dict size $replaced] banned cells replaced, $swapped cells swapped, $new_cells new cells,\
 [dict size $resized] buffers sized up, $near cells beside them, $rerouted nets to route again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental -allow_congestion -verbose

# A pin that still has no access point (DRT-1231) gets its cell's nets
# routed again, and the router another try
set drc_report $out_dir/7_kit_drc.rpt
set route_log  $out_dir/7_kit_route.log
set retries 0
file delete -force $drc_report
while {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {$retries >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> cell pin]} {
    error "lane_kit_eco: detailed routing failed: $message"
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "lane_kit_eco: no cell $cell behind DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 411 "no access point on $cell/$pin, its nets routed again"
  incr retries
}
# New cells get their supplies
global_connect
write_db $out_dir/7_kit.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The router writes its report, empty when nothing is left, on every run
if {![file exists $drc_report]} {
  error "lane_kit_eco: the router wrote no report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update_rules
write_spef $out_dir/7_kit.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/7_kit.spef
}
set after [slack_figures]

set banned_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit_update_banned} {
    incr banned_left
  }
}

set timing_report $out_dir/7_kit_timing.txt
set report [open $timing_report w]
puts $report [format "%-24s %10s %10s" "" "new RC" "after ECO"]
foreach label {"setup WNS SS (ps)" "setup TNS SS (ps)" "hold WNS FF (ps)" "hold TNS FF (ps)"} \
        old $before new $after {
  puts $report [format "%-24s %10.1f %10.1f" $label $old $new]
}
puts $report [format "%-24s %10d %10d" "slew misses" $slew_before [sta::max_slew_violation_count]]
puts $report [format "%-24s %10d %10d" "capacitance misses" $cap_before [sta::max_capacitance_violation_count]]
puts $report [format "banned cells replaced    %d" [dict size $replaced]]
puts $report [format "banned cells left        %d" $banned_left]
puts $report [format "cells swapped            %d" $swapped]
puts $report [format "buffers sized up         %d" [expr {[dict size $resized] - [llength $clock_split]}]]
puts $report [format "clock leaves split       %d" [llength $clock_split]]
puts $report [format "new cells                %d" $new_cells]
puts $report [format "cells beside them        %d" $near]
puts $report [format "nets routed again        %d" $rerouted]
puts $report [format "router retries           %d" $retries]
puts $report [format "router violations        %d" $violations]
close $report

tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
  -format full_clock_expanded -digits 1}

if {$banned_left} {
  error "lane_kit_eco: $banned_left banned cells left in $out_dir/7_kit.odb"
}
