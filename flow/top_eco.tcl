# ============================================================================
# top_eco.tcl : top repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir  $::env(OUT_DIR)
set input_db 7_route
file mkdir $out_dir/reports
source [file join [file dirname [info script]] top_common.tcl]

# --------------------------------------------------------------------------
# ECO on the routed top
# --------------------------------------------------------------------------
# As in the lane's ECO stage (flow/lane_eco.tcl): the routed wires are
# extracted and read back for each corner, setup is repaired by
# threshold-voltage swaps alone, which keep each cell's footprint and pins,
# buffers that break the slew limit are sized up, and hold buffers are
# placed between the cells that were there before, which stay where they
# are. The nets of new, moved and resized cells and of the cells beside
# them are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/7_route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/7_route.spef
}
top_constraints
set lane_scan_outs {}
for {set k 0} {$k < 24} {incr k} {
  lappend lane_scan_outs [get_ports "scan_out\[$k\]"]
}
set_case_analysis 0 $test_ports
set eco_before [slack_line "routed, scan held at 0"]
unset_case_analysis $test_ports
set slew_before [sta::max_slew_violation_count]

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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_key $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set net_before [$net getName] [net_key $net]
}

# Strips and lane leads on the extracted wires, measured before any edit.
# In the fourth pass the detailed routes left the west strip's registers
# 95.7 ps later than the east strip's at SS (738.4 against 642.7 ps), which
# gave the 327 setup misses from west to east and the ingress hold misses.
lassign [clock_plan eco] clock_plan clock_report
foreach line $clock_report {
  utl::report $line
}
# The clock corrections are measured and reported, not applied: on a
# routed top, stages made or removed while the incremental route runs
# stopped this stage with GRT-0703 (no segment of the routing connects to the
# pin position), also when the wires of the nets concerned were destroyed
# first (trials on the fourth pass's routed top, runs/top_route.rst section
# 10). The corrections of the global-route stage stand.
global_route -start_incremental


set_case_analysis 0 $test_ports
set_false_path -to $lane_scan_outs
repair_timing -setup -setup_margin 5 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
unset_path_exceptions -to $lane_scan_outs
unset_case_analysis $test_ports
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}

# Buffers over the slew limit on their routed nets are sized up
set buffer_sizes {BUFx2_ASAP7_75t BUFx3_ASAP7_75t BUFx4f_ASAP7_75t BUFx6f_ASAP7_75t \
                  BUFx8_ASAP7_75t BUFx10_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t \
                  BUFx24_ASAP7_75t}
set resized [dict create]
tee -quiet -variable slew_text {report_check_types -max_slew -violators}
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  if {[llength [get_pins -quiet $pin]] != 1} continue
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
  if {![llength $driver]} continue
  set master [get_property $driver ref_name]
  set name [get_full_name $driver]
  if {[dict exists $resized $name]} continue
  if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t)_(.)$} $master -> size flavor]} {
    utl::warn FLW 224 "slew at $pin: driver $name ($master) is no buffer and keeps its size"
    continue
  }
  set index [lsearch -exact $buffer_sizes $size]
  if {$index < 0 || $index + 2 >= [llength $buffer_sizes]} {
    utl::warn FLW 225 "slew at $pin: no larger buffer for $name ($master)"
    continue
  }
  set bigger [lindex $buffer_sizes [expr {$index + 2}]]_$flavor
  replace_cell $driver [lindex [get_lib_cells */$bigger] 0]
  dict set resized $name $bigger
}

# Hold with scan enable and test mode free, so that shift paths count
repair_hold_slvt 8

# Legalization of new and resized cells, the others locked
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
source [file join [file dirname [info script]] top_bands.tcl]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgw_lane"} {
    lappend lanes $inst
  }
}
band_setup $lanes
set crossing [separate_bands $block 0]
if {$crossing} {
  error "top_eco: $crossing nets cross a lane after the ECO's legalization"
}

# Nets whose pins changed, or one of whose cells moved or was resized, and
# those of the cells within 1.5 um of such a cell (DRT-1231 in the lane)
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst] ||
      [dict exists $resized $name]} {
    dict set moved $name 1
  }
}
set changed_names [dict keys $moved]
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
utl::report "eco: $swapped swaps, [dict size $resized] buffers sized up, $new_cells new cells, $changed_cells moved, $near cells beside them, $rerouted nets to route again"
global_route -end_incremental -allow_congestion -verbose

set drc_report $out_dir/reports/7_eco_drc.rpt
set route_log  $out_dir/reports/7_eco_route.log
file delete -force $drc_report
# The router goes over every marker that the detailed route left as well as
# the new nets, so it stops after ECO_DROUTE_END_ITER iterations, as the
# detailed route stage does after DROUTE_END_ITER
set eco_route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne ""} {
  lappend eco_route_args -droute_end_iter $::env(ECO_DROUTE_END_ITER)
  utl::warn FLW 229 "ECO detailed routing stops after $::env(ECO_DROUTE_END_ITER) iterations"
}
set retries 0
while {[catch {tee -file $route_log [list detailed_route {*}$eco_route_args]} message]} {
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {$retries >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> cell pin]} {
    error "top_eco: ECO detailed routing failed: $message"
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "top_eco: no cell $cell behind DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 226 "no access point on $cell/$pin, its nets routed again"
  incr retries
}
global_connect
write_db $out_dir/7_eco.odb

if {![file exists $drc_report]} {
  error "top_eco: the router wrote no report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set hits [reserved_wires $block $m7]

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/7_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/7_eco.spef
}
set timing_report $out_dir/reports/7_eco.txt
set report [open $timing_report w]
puts $report [format "router violations          %d" $violations]
puts $report [format "nets on reserved M7        %d" [llength $hits]]
puts $report [format "threshold swaps            %d" $swapped]
puts $report [format "buffers sized up           %d" [dict size $resized]]
puts $report [format "new cells                  %d" $new_cells]
puts $report [format "nets routed again          %d (%d cells beside new or moved ones)" $rerouted $near]
puts $report [format "router retries             %d" $retries]
puts $report [format "slew misses                %d before, %d after" $slew_before [sta::max_slew_violation_count]]
puts $report $eco_before
foreach line $clock_report {
  puts $report "clock $line"
}
set_case_analysis 0 $test_ports
puts $report [slack_line "after ECO, scan held at 0"]
unset_case_analysis $test_ports
puts $report [slack_line "after ECO, scan free"]
close $report
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[llength $hits]} {
  error "top_eco: [llength $hits] nets on reserved M7 tracks after the ECO"
}
