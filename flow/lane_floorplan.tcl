# ============================================================================
# lane_floorplan.tcl : lane die, parity macros, taps and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set out_dir $::env(OUT_DIR)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_verilog $out_dir/1_synth.v
link_design sgw_lane
set_dont_use $kit_dont_use
source $kit_rc_tcl
read_sdc constraints/sgw_lane.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# 270 rows of 0.27 um. Rows start one row above the south edge, because rails
# on the die edge lose their vias, and a 0.114 um margin closes the north side.
# With the 9.852 um channels of the top, the lane pitch is then 83.136 um, a
# multiple of the 0.192 um grid that M4 and M6 tracks share.
set rows        270
set core_bottom 0.27
set core_top    [expr {round(($core_bottom + $rows * 0.27) * 1000) / 1000.0}]
set height      [expr {round(($core_top + 0.114) * 1000) / 1000.0}]

# Area as placed, with each plain flop counted as its scan twin
set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Width for 53% of cells, macros and taps, on a 1.728 um grid that holds whole
# sites and M3, M5 and M7 tracks. Taps are counted as one per 25 um of row.
set utilization 0.53
set tap_area    [expr {0.108 * 0.27}]
set core_height [expr {$core_top - $core_bottom}]
set width [expr {($cell_area + $macro_area + 2 * $rows * $tap_area) \
                 / ($utilization * $core_height - $rows * $tap_area / 25.0)}]
set width [expr {ceil($width / 1.728) * 1.728}]
utl::report [format "lane die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $width $height $cell_area $macro_area]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 $core_bottom $width $core_top]
source $kit_tracks_tcl

# ----------------------------------------------------------------------------
# Parity macros
# ----------------------------------------------------------------------------
# One row along the south edge in four facing pairs. The left macro is mirrored
# (MY), so that its pins on the M4 left edge face those of its R0 partner, and
# the gap between them holds the pair's read-modify-write logic. A pair is the
# even and odd macro of one parity and buffer (bank[m] is buffer m/4, Q for
# bit 1 of m, odd for bit 0). The P pairs stand at the west end, where the word
# bus arrives from the packer, and the Q pairs at the east end.
set macros {}
foreach m {0 1 4 5 2 3 6 7} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string first "bank\[$m\]" $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "lane_floorplan: [llength $found] parity macros for bank $m, 1 expected"
  }
  lappend macros [lindex $found 0]
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set edge_margin 10.0
set back_gap    4.0
set pair_gap    [expr {($width - 2 * $edge_margin - 3 * $back_gap - 8 * $macro_width) / 4}]
if {$pair_gap < 15.0} {
  error "lane_floorplan: pair gap of $pair_gap um is too narrow for the loop logic"
}
utl::report [format "macro pair gap %.2f um" $pair_gap]

# Origins on a 0.432 um grid, a multiple of the site and of the M5 pitch, and
# the lowest row boundary on the M4 grid, which puts the macro pins on tracks
set macro_y [expr {ceil($core_bottom / 0.048) * 0.048}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x  [expr {$edge_margin + $pair * (2 * $macro_width + $pair_gap + $back_gap)}]
  set right_x [expr {$left_x + $macro_width + $pair_gap}]
  set left_x  [expr {round($left_x / 0.432) * 0.432}]
  set right_x [expr {round($right_x / 0.432) * 0.432}]
  place_macro -macro_name [[lindex $macros [expr {2 * $pair}]] getName] \
    -location [list $left_x $macro_y] -orientation MY
  place_macro -macro_name [[lindex $macros [expr {2 * $pair + 1}]] getName] \
    -location [list $right_x $macro_y] -orientation R0
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stop 2 um short of the macros, and every row end gets a tap
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap scan_en

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $out_dir/2_floorplan.txt w]
puts $report [format "die          %.3f x %.3f um" $width $height]
puts $report [format "rows         %d" $rows]
puts $report [format "pair gap     %.3f um" $pair_gap]
puts $report [format "utilization  %.1f %%" [expr {100.0 * $placed_area / ($width * $core_height)}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-40s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $out_dir/2_floorplan.odb
