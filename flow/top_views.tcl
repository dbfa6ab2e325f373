# ============================================================================
# top_views.tcl : top-level Liberty view for one corner
# ============================================================================

# One corner a session, as for the lane's views
if {[llength $::env(CORNERS)] != 1} {
  error "top_views: one corner a session, not $::env(CORNERS)"
}
source [file join [file dirname [info script]] setup.tcl]
set corner    $::env(CORNERS)
set views_dir $::env(TOP_VIEWS)
file mkdir $views_dir

read_liberty -corner $corner $::env(LANE_VIEWS)/sgw_lane_$corner.lib
read_db $::env(TOP_DB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view's arcs count from the clock port, so the SDC is read without its
# driving cells, which would otherwise be folded into every arc
set sdc_in  [open constraints/sgw.sdc]
set sdc_out [open $views_dir/sgw_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
source $views_dir/sgw_views.sdc
source constraints/sgw_scan.sdc

# ----------------------------------------------------------------------------
# Parasitics and view
# ----------------------------------------------------------------------------
source $kit_rc_tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# extract_parasitics alone leaves the timer without wires on this build, so
# the extraction is written and read back
write_spef $views_dir/sgw_$corner.spef
read_spef $views_dir/sgw_$corner.spef
write_timing_model -library_name sgw_$corner -cell_name sgw $views_dir/sgw_$corner.lib
utl::info FLW 131 "top view for $corner from $::env(TOP_DB)"
