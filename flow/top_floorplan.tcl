# ============================================================================
# top_floorplan.tcl : top die, lanes, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir   $::env(OUT_DIR)
set views_dir $::env(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_lef $views_dir/sgw_lane.lef
read_verilog $out_dir/1_synth.v
link_design sgw

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

# Rounds value down to a multiple of grid, both in um, and returns database units
proc snap {value grid} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($grid * $dbu)}]
  return [expr {int(floor(round($value * $dbu) / double($step))) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The lane pitch must be a whole number of 0.192 um (the common grid of the
# M4 and M6 tracks), so that every lane pin lands on a top track.
set lane_master [$db findMaster sgw_lane]
set lane_width  [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set track_grid  [expr {round(0.192 * $dbu)}]
set channel     [expr {round(9.852 * $dbu)}]
set lane_pitch  [expr {$lane_height + $channel}]
if {$lane_pitch % $track_grid != 0} {
  utl::error FLW 101 "lane pitch [expr {$lane_pitch / double($dbu)}] um is off the 0.192 um grid"
}

# Strip areas: ingress, steering and configuration in the west, all else in
# the east
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sgw_lane"} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[regexp {^(u_ingress|u_steer|u_config)[./]} [$inst getName]]} {
    set west_area [expr {$west_area + $area}]
  } else {
    set east_area [expr {$east_area + $area}]
  }
}

# The die is 1.6 times as wide as it is high. With 5 um margins north and
# south, the strips beside the lanes took 86.5 um in all and the west strip
# 25.9 um, and global routing overflowed by 98,819 there, since its vertical
# buses have only M7 over the lanes (runs/top_route.rst). With 45 um in the
# west and 60 um in the east, the overflow fell to 32,604 and moved to the
# east strip, where the lanes' output buses meet the merge ahead of the
# header macros. The strips now get at least 45 um in the west and 92 um in
# the east (80 um until the FIFO column's band grew, see below), and the
# margins grow until the width holds them.
set west_min   [expr {round(45.0 * $dbu)}]
set east_min   [expr {round(92.0 * $dbu)}]
set lanes_high [expr {4 * $lane_height + 3 * $channel}]
set margin     [snap 5.0 0.192]
if {abs($margin - 5 * $dbu) > abs($margin + $track_grid - 5 * $dbu)} {
  incr margin $track_grid
}
set min_width [expr {$lane_width + $west_min + $east_min + round(1.728 * $dbu)}]
while {(2 * $margin + $lanes_high) * 8 / 5 < $min_width} {
  incr margin $track_grid
}

# Height on a 5 nm step, so that 1.6 times it is exact in database units
set die_height [expr {2 * $margin + $lanes_high}]
set die_height [expr {(($die_height + 4) / 5) * 5}]
set die_width  [expr {$die_height * 8 / 5}]
utl::info FLW 104 [format "margins %.3f um north and south" [expr {$margin / double($dbu)}]]

# The core stands 1.08 um (four rows) inside the die, so the outer rails
# and their vias stay inside it.
set width_um  [expr {$die_width / double($dbu)}]
set height_um [expr {$die_height / double($dbu)}]
initialize_floorplan \
  -die_area  [list 0 0 $width_um $height_um] \
  -core_area [list 1.08 1.08 [expr {$width_um - 1.08}] [expr {$height_um - 1.08}]] \
  -site $kit_site
source $kit_tracks_tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# u_lane0 at the north, all R0. The strips beside the lanes share the rest
# of the width in proportion to the area of the units that each holds, with
# the west strip at least 45 um.
# The x step of 1.728 um keeps the lane origin on the site grid and on the
# M3, M5 and M7 track grids together.
set strips     [expr {($die_width - $lane_width) / double($dbu)}]
set west_strip [snap [expr {$strips * $west_area / ($west_area + $east_area)}] 1.728]
if {$west_strip < $west_min} {
  set west_strip [snap [expr {$west_min / double($dbu)}] 1.728]
  incr west_strip [snap 1.728 1.728]
}
if {$die_width - $lane_width - $west_strip < $east_min} {
  utl::error FLW 105 "east strip under [expr {$east_min / double($dbu)}] um"
}
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sgw_lane"} continue
  $inst getName
}]]
if {[llength $lanes] != 4} {
  utl::error FLW 102 "expected four sgw_lane instances, found [llength $lanes]"
}
foreach name $lanes {
  set k    [string range $name end end]
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $west_strip [expr {$margin + (3 - $k) * $lane_pitch}]
  $inst setPlacementStatus FIRM
}

# Lane y positions, north to south
set lane_y {}
foreach name $lanes {
  lappend lane_y [[[$block findInst $name] getBBox] yMin]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set context {}
set fifo    {}
set headers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram_256x128"} {
    lappend headers $name
  } elseif {$master eq "fakeregfile_64x64" && [string match *steer* $name]} {
    lappend context $name
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend fifo $name
  }
}
set headers [lsort -dictionary $headers]
set fifo    [lsort -dictionary $fifo]
if {[llength $context] != 1 || [llength $fifo] != 9 || [llength $headers] != 2} {
  utl::error FLW 103 "macro set: [llength $context] context, [llength $fifo] FIFO, [llength $headers] header"
}

set halo [expr {round(2.0 * $dbu)}]

# The mirrored register files stand where the 0.432 um grid puts them, their
# pins 16 nm west of the M5 tracks. Moved east until the pins' centres were
# on the tracks, the detailed route stopped in its first iteration with
# DRT-0255 (no path) for nets at the FIFO column's pin edge, on a new
# placement as on a trial with old guides (runs/top_route.rst section 10).

# Context table in the west strip at mid height, pins facing east
set inst   [$block findInst [lindex $context 0]]
set master [$inst getMaster]
set mid    [expr {[lindex $lane_y 1] - $channel / 2}]
$inst setOrient MY
$inst setLocation [snap 12.0 0.432] [snap [expr {($mid - [$master getHeight] / 2) / double($dbu)}] 0.192]

# FIFO column at the east edge, slice 0 at the south, pins facing east to
# the fabric side. The fab_ pins share the column's height. The column is
# centred on the die, which keeps its end slices near bump rows of both
# rails and leaves the north end of the edge to the sts_ pins.
# All 205 signal pins of a slice sit on its east edge, and the band east of
# the column also holds the fabric side and the write registers. With a
# 12 um band, 9,253 of the 9,417 detailed-route markers of the fourth pass
# lay on that pin edge, so the band is 24 um.
# The register file is 28 um tall, which is not a whole number of M4
# tracks (48 nm), and its pins sit on its own 48 nm grid. With a gap of
# 2.112 um the slices stepped 30.112 um, so that two slices in three had
# every pin 16 or 32 nm off the M4 tracks. The slices now step a whole
# number of tracks (30.096 um) from a bottom on the grid.
set fifo_master [[$block findInst [lindex $fifo 0]] getMaster]
set m4_pitch    [expr {round(0.048 * $dbu)}]
set fifo_step   [expr {(([$fifo_master getHeight] + round(2.08 * $dbu) + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}]
set fifo_gap    [expr {$fifo_step - [$fifo_master getHeight]}]
set fifo_band   24.0
set fifo_height [expr {[llength $fifo] * $fifo_step - $fifo_gap}]
set fifo_x      [snap [expr {($die_width - [$fifo_master getWidth]) / double($dbu) - $fifo_band}] 0.432]
set fifo_bottom [snap [expr {($die_height - $fifo_height) / 2.0 / $dbu}] 0.192]
set y $fifo_bottom
foreach name $fifo {
  set inst [$block findInst $name]
  $inst setOrient MY
  $inst setLocation $fifo_x $y
  incr y $fifo_step
}
set fifo_top [expr {$y - $fifo_gap}]

# Header store west of the FIFO column, pins facing west to the lanes'
# event outputs. Macro 0 (lanes 0 and 1) centres on their channel.
set header_master [[$block findInst [lindex $headers 0]] getMaster]
set header_x      [snap [expr {($fifo_x - [$header_master getWidth]) / double($dbu) - 10.0}] 0.432]
foreach name $headers k {0 1} {
  set inst [$block findInst $name]
  set mid  [expr {[lindex $lane_y [expr {2 * $k}]] - $channel / 2}]
  $inst setOrient R0
  $inst setLocation $header_x [snap [expr {($mid - [$header_master getHeight] / 2) / double($dbu)}] 0.192]
}

# Keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  if {[[$inst getMaster] getName] eq "sgw_lane"} continue
  odb::dbBox_create $inst [expr {-$halo}] [expr {-$halo}] $halo $halo
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_top   [expr {$die_height / double($dbu)}]
set fifo_y0   [expr {$fifo_bottom / double($dbu)}]
set fifo_y1   [expr {$fifo_top / double($dbu)}]
set north_y0  [expr {$fifo_y1 + 2.0}]

# Scan inputs of the two fabric chains (34 and 35) enter beside the fabric
# side, those of the core chains on the west edge where their bands start.
set core_scan_in {}
for {set k 0} {$k < 34} {incr k} {
  lappend core_scan_in [get_ports "scan_in\[$k\]"]
}
set_io_pin_constraint -region left:* -pin_names [concat \
  [get_ports ext_*] [get_ports {clk_core rst_core_n scan_en test_mode}] $core_scan_in]
set_io_pin_constraint -region right:$fifo_y0-$fifo_y1 -pin_names [concat \
  [get_ports fab_*] [get_ports {clk_fabric rst_fabric_n}] [get_ports {scan_in[34] scan_in[35]}]]
set_io_pin_constraint -region right:$north_y0-[expr {$die_top - 2.0}] -pin_names [concat \
  [get_ports sts_*] [get_ports scan_out*]]

# Pins stay on M4. M6 carries straps at the top and M7 keeps every third
# track for the chip.
# No pin faces the context table. Extent pins in front of it had only M6
# over the macro to reach the ingress, and global routing overflowed by
# about 500 there.
set context_box [[$block findInst [lindex $context 0]] getBBox]
set context_y0  [expr {[$context_box yMin] / double($dbu) - 5.0}]
set context_y1  [expr {[$context_box yMax] / double($dbu) + 5.0}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
  -exclude left:$context_y0-$context_y1

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M2-M7

# Every third M7 track, counted from the die origin, stays free over the
# whole die for the chip's nets. Each blockage is a 16 nm line on the
# track's centre, which keeps any signal wire or via off the track. A full
# wire width would make pdngen drop the straps on the tracks beside it,
# since it keeps more than the 32 nm rule from a blockage.
set m7        [$tech findLayer M7]
set m7_grid   [lindex [$block findTrackGrid $m7] 0]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_line   [expr {[$m7 getWidth] / 4}]
set m7_step   [expr {3 * [$m7 getPitchX]}]
set reserved 0
for {set x [expr {$m7_origin % $m7_step}]} {$x < $die_width} {incr x $m7_step} {
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_line}] 0 [expr {$x + $m7_line}] $die_height
  incr reserved
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
utl::info FLW 110 [format "die %.3f x %.3f um, lanes at x %.3f, %d reserved M7 tracks" \
  $width_um $height_um [expr {$west_strip / double($dbu)}] $reserved]
foreach name $lanes {
  set box [[$block findInst $name] getBBox]
  utl::info FLW 111 [format "%s at (%.3f, %.3f)" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
}
write_db $out_dir/2_floorplan.odb
