# ============================================================================
# lane_place.tcl : lane pins, placement, scan chains and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set out_dir $::env(OUT_DIR)

read_db $out_dir/3_pdn.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl
tee -variable sdc_log {read_sdc constraints/sgw_lane.sdc}
tee -append -variable sdc_log {read_sdc constraints/sgw_lane_scan.sdc}

# Lanes keep M7 free for the top
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Beats, configuration, reset, clock and scan inputs on the west edge, words
# and events on the east edge, on M4 tracks. M6 pins once overlapped the M6
# supply straps by 1 nm at the die edge, which shorts them in the layout.
# Pins are placed after a first placement without them, so that each pin
# lands near its logic.
global_placement -skip_io -density 0.60

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set west_split [format %.3f [expr {$height * 0.8}]]
set east_split [format %.3f [expr {$height * 0.6}]]
set top_edge   [format %.3f $height]
set_io_pin_constraint -region left:$west_split-$top_edge \
  -pin_names {clk_core rst_core_n scan_en test_mode scan_in* cfg_timeout_cycles* cfg_segment_stripes*}
set_io_pin_constraint -region left:0-$west_split \
  -pin_names {lin_valid lin_ready lin_kind* lin_bytes* lin_last lin_flags* lin_data*}
set_io_pin_constraint -region right:0-$east_split \
  -pin_names {lout_valid lout_ready lout_tag* lout_data*}
set_io_pin_constraint -region right:$east_split-$top_edge \
  -pin_names {lev_* scan_out*}
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:*

# ----------------------------------------------------------------------------
# Multiplier fence
# ----------------------------------------------------------------------------
# Left to the placer, the GF(2^8) multiplier settles in the mouth of the first
# Q pair's gap, where its own wiring and the macro buses overflowed M3 and M5
# (runs/lane_route.rst). It is fenced into the north band over macros 5 and 2,
# between the two gaps that its product feeds.
proc macro_box {block bank} {
  foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first "bank\[$bank\]" $name] >= 0} {
      return [$inst getBBox]
    }
  }
  error "lane_place: no parity macro for bank $bank"
}
proc north_fence {block name west_bank east_bank pattern exclude minimum} {
  set dbu      [$block getDbUnitsPerMicron]
  set west_box [macro_box $block $west_bank]
  set east_box [macro_box $block $east_bank]
  set halo     [expr {2 * $dbu}]
  set region   [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {[$west_box xMin] + $halo}] [expr {[$west_box yMax] + $halo}] \
    [expr {[$east_box xMax] - $halo}] [[$block getCoreArea] yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set fenced 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string match $pattern $inst_name] && ![string match $exclude $inst_name]} {
      $group addInst $inst
      incr fenced
    }
  }
  if {$fenced < $minimum} {
    error "lane_place: only $fenced cells found for the $name fence"
  }
  return [list $region $group]
}
set fences [list [north_fence $block multiplier 5 2 u_bank/u_gf_mul/* {} 1000]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A target density of 0.45 with routability mode spreads the datapath over the
# north band. The cells take about 28% of the free core.
global_placement -timing_driven -routability_driven -density 0.45

# The fences have done their work once the cells are spread. Repair buffers join
# no group, and legalization fails with a fence in place.
foreach fence $fences {
  lassign $fence region group
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
write_db $out_dir/4_1_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Six chains, scan_in[0] to scan_out[0] in the north band down to chain 5
set chains {}
for {set k 0} {$k < 6} {incr k} {
  lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]"]
}
set chain_length [scan_stitch clk_core $chains]
if {$chain_length > 1500} {
  error "lane_place: scan chains of $chain_length flops exceed 1,500"
}
scan_report $out_dir/4_place_scan.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The run stops on a constraint that matches nothing, an unconstrained
# endpoint, or a macro off the die or on another. Supplies are checked once the
# cells stand on rows.
if {[regexp -line {^.*not found.*$} $sdc_log line]} {
  error "lane_place: a constraint matches nothing: $line"
}

tee -variable setup_log {check_setup -unconstrained_endpoints}
if {[regexp {(\d+) unconstrained endpoint} $setup_log -> count]} {
  error "lane_place: $count unconstrained endpoints"
}

set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "lane_place: macro [$inst getName] is not fixed inside the die"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "lane_place: macro [$inst getName] overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Slew and load margins of 20% leave room for the moves of timing repair and
# legalization, which would otherwise leave a few pins over the limit
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# The worst paths are control wires across the lane, which repair_design
# buffers for slew alone. Resizing and unbuffering along them recovers setup,
# with 20 ps kept for the cell moves of legalization.
repair_timing -setup -setup_margin 20

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# A wider search than the default, since a register left in a macro's back
# gap once found no site within 27 um
detailed_placement -max_displacement {2000 200}
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "lane_place: $net has unconnected shapes or instances"
  }
}
write_db $out_dir/4_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $out_dir/4_place_timing.txt
tee -quiet -file $timing_report {report_tns}
tee -quiet -append -file $timing_report {report_wns}
tee -quiet -append -file $timing_report {report_worst_slack -min}
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $timing_report {report_checks -path_delay max -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -group_path_count 3 \
  -format full_clock_expanded -digits 1}

set area_report $out_dir/4_place_area.txt
tee -quiet -file $area_report {report_design_area}
tee -quiet -append -file $area_report {report_cell_usage}

# Static drop at SS with the default activity, fed over the M6 strap pins
set drop_report $out_dir/4_place_ir.txt
tee -quiet -file $drop_report {analyze_power_grid -net VDD -source_type STRAPS}
tee -quiet -append -file $drop_report {analyze_power_grid -net VSS -source_type STRAPS}
