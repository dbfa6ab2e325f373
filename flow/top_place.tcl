# ============================================================================
# top_place.tcl : top scan, placement, chains and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set out_dir   $::env(OUT_DIR)
set views_dir $::env(LANE_VIEWS)
file mkdir $out_dir/reports

# The lanes are timed as their Liberty views
foreach corner $flow_corners {
  read_liberty -corner $corner $views_dir/sgw_lane_$corner.lib
}
read_db $out_dir/3_pdn.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap scan_en

source constraints/sgw.sdc
source constraints/sgw_scan.sdc

# ----------------------------------------------------------------------------
# Channels and margins
# ----------------------------------------------------------------------------
# Lane pins sit on the lanes' west and east edges, so the top's logic belongs
# in the strips, and the channels and margins carry only the nets between the
# strips. Soft blockages over them keep the global placer's cells out and let
# repair buffers in. Logic spread into them made nets from one band to
# another, which can only go round through a strip, and clock tree buffers
# there moved tree branches by up to 200 ps when those nets were separated
# (the previous pass's tree step: 17 such nets, 14 of them from placement).
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgw_lane"} {
    lappend lane_boxes [$inst getBBox]
  }
}
if {[llength $lane_boxes] != 4} {
  error "top_place: [llength $lane_boxes] lanes, 4 expected"
}
set core     [$block getCoreArea]
set band_x0  [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
set band_x1  [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set edges    [lsort -integer [concat [$core yMin] [$core yMax] \
               {*}[lmap box $lane_boxes {$box yMin}] {*}[lmap box $lane_boxes {$box yMax}]]]
set bands 0
foreach {low high} $edges {
  if {$high > $low} {
    set blockage [odb::dbBlockage_create $block $band_x0 $low $band_x1 $high]
    $blockage setSoft
    incr bands
  }
}
utl::info FLW 301 "$bands soft blockages over the channels and margins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Routability mode stays off: the lanes close M1 to M6 over three quarters of
# the die, and the overflow it sees there does not yield to cell inflation.
# The target density is 0.60. At 0.75 the merge packed into one block at the
# middle of the east strip, where the lanes' output buses also pass, and
# vertical routing overflowed there by about 320.
global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Entry registers of nets across the die
# ----------------------------------------------------------------------------
# The status unit registers the steering's error events on entry, and the
# steering the header store's credit returns, so that their wires across the
# lanes have a cycle of their own. Wire length alone does
# not say at which end such a register stands (one net in, one net out), and
# in the west it would leave the counters' logic behind the wire, as on the
# fifth pass's global routes (setup -145.5 ps, runs/top_route.rst section 9).
# Each one moves to the mean position of its loads; legalization follows.
set entry_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_status[./](event_in|stream_in)|u_steer[./]return_in)} [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  incr entry_moved
}
if {$entry_moved != 17} {
  utl::error FLW 302 "$entry_moved entry registers moved to their loads, 17 expected"
}
utl::info FLW 303 "$entry_moved entry registers moved to their loads"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Ten core chains and two fabric chains, stitched by location. Lane chains
# 0 to 23 pass through the lanes and are wired in the RTL.
set core_chains {}
for {set k 24} {$k <= 33} {incr k} {
  lappend core_chains [list "scan_in\[$k\]" "scan_out\[$k\]"]
}
scan_stitch clk_core $core_chains
scan_stitch clk_fabric {{scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}}
scan_report $out_dir/reports/4_scan_chains.txt
write_db $out_dir/4_1_global.odb

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair runs on legal positions. Ahead of legalization its few sizing
# moves on the steering paths were undone by the cells moving afterwards.
# Scan enable and test mode are held at 0 meanwhile, as the shift paths
# through them are timed at 100 MHz.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
unset_case_analysis $test_ports

# Slew left by legalization and setup repair
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
sta::redirect_file_begin $out_dir/reports/4_place.txt
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1
sta::redirect_file_end
report_design_area
report_wns
report_tns

write_db $out_dir/4_place.odb
