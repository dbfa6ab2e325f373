# ============================================================================
# top_defect.tcl : placed top copies that the floorplan check rejects
# ============================================================================

set out_dir $::env(OUT_DIR)
read_db $out_dir/4_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$::env(DEFECT) eq "lane"} {
  # u_lane1 moves 0.1 um north
  set lane [$block findInst u_lane1]
  lassign [$lane getLocation] x y
  $lane setPlacementStatus PLACED
  $lane setLocation $x [expr {$y + round(0.1 * $dbu)}]
} else {
  # ext_valid moves to the east edge at the same height
  set pin [lindex [[$block findBTerm ext_valid] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set east [[$block getDieArea] xMax]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create [$block findBTerm ext_valid]]
  odb::dbBox_create $pin $layer [expr {$east - ($x1 - $x0)}] $y0 $east $y1
  $pin setPlacementStatus PLACED
}

write_db $out_dir/check/bad_$::env(DEFECT).odb
