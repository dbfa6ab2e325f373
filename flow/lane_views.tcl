# ============================================================================
# lane_views.tcl : lane abstract LEF and one corner's Liberty
# ============================================================================

# One corner a session (CORNERS holds one name). With several loaded, every
# view takes the slow corner's clock-to-output and the top reads hold too
# optimistically.
if {[llength $::env(CORNERS)] != 1} {
  error "lane_views: one corner a session, not $::env(CORNERS)"
}
source [file join [file dirname [info script]] setup.tcl]
set corner    $::env(CORNERS)
set lane_db   $::env(LANE_DB)
set views_dir $::env(LANE_VIEWS)
file mkdir $views_dir

read_db $lane_db
set block [ord::get_db_block]

# A routed database brings its clock tree and wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model folds the input driver into every arc (about 25 ps),
# which hides that much hold at the top. The views take the lane SDC less
# its set_driving_cell.
set sdc_in  [open constraints/sgw_lane.sdc]
set sdc_out [open $views_dir/sgw_lane_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out

# A database from the tree stage on has its clock buffers, and the views
# then carry the lane's insertion delay in every clocked arc
set tree_built $routed
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
source $views_dir/sgw_lane_views.sdc
source constraints/sgw_lane_scan.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $kit_rc_tcl
if {$routed} {
  # The kit ECO's views take the release's rules (RCX_RULES)
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  # extract_parasitics alone leaves the timer without wires on this build
  # (a routed lane read 217.8 ps of insertion at SS against 408.6 ps from its
  # SPEF), so the extraction is written and read back
  write_spef $views_dir/sgw_lane_$corner.spef
  read_spef $views_dir/sgw_lane_$corner.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name sgw_lane_$corner -cell_name sgw_lane $views_dir/sgw_lane_$corner.lib

# The lane's mean register arrival at this corner, from the same parasitics,
# which the top's tree leads each lane's clock pin by
set insertion_file $views_dir/sgw_lane_insertion_$corner.txt
file delete -force $insertion_file
if {$tree_built} {
  set handle [open $insertion_file w]
  puts $handle [format "insertion delay %s %7.1f ps (%s)" $corner [mean_clock_arrival clk_core] \
    [expr {$routed ? {routed, extracted} : {clock tree, placement estimate}}]]
  close $handle
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/sgw_lane.lef
}
utl::info FLW 130 "lane views for $corner from $lane_db ([expr {$routed ? {routed} : $tree_built ? {clock tree} : {placed}}])"
