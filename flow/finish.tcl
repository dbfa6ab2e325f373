# ============================================================================
# finish.tcl : filler cells, supply check and final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set out_db  $::env(OUT_DB)
file mkdir $out_dir/reports

if {$level eq "sgw"} {
  foreach corner $flow_corners {
    read_liberty -corner $corner $::env(LANE_VIEWS)/sgw_lane_$corner.lib
  }
} elseif {$level ne "sgw_lane"} {
  error "finish: LEVEL is sgw_lane or sgw, not '$level'"
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "finish: $::env(IN_DB) holds [$block getName], not $level"
}

# ----------------------------------------------------------------------------
# Placement status
# ----------------------------------------------------------------------------
set unplaced {}
set taps_before 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    lappend unplaced [$inst getName]
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps_before
  }
}
if {[llength $unplaced]} {
  error "finish: [llength $unplaced] cells not placed, first [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Filler and decap cells
# ----------------------------------------------------------------------------
# The platform's fill list in each threshold voltage of the kit, since the
# placer fills a gap with the flavour of its neighbours. Decap cells go in
# after routing, where the router's M1 patches can meet their M1, so the
# routing check of sign-off must see this database.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters

# ----------------------------------------------------------------------------
# Global connection
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Placement and row occupancy
# ----------------------------------------------------------------------------
check_placement -verbose

# Every site of every row must be covered by a cell, a tap, a macro or a lane.
# Rows share one pitch, so each cell is filed under the row indices it spans.
set rows        [$block getRows]
set row_height  [[[lindex $rows 0] getSite] getHeight]
set site_width  [[[lindex $rows 0] getSite] getWidth]
set row_base    [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
set row_index   [dict create]
foreach row $rows {
  set offset [expr {[[$row getBBox] yMin] - $row_base}]
  if {$offset % $row_height} {
    error "finish: row [$row getName] is off the row pitch of $row_height"
  }
  dict lappend row_index [expr {$offset / $row_height}] $row
}

set occupied [dict create]
set placed_cells 0
set fill_cells   0
set taps_after   0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  switch -- $type {
    CORE_SPACER  { incr fill_cells }
    CORE_WELLTAP { incr taps_after }
    default      { incr placed_cells }
  }
  set box   [$inst getBBox]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last  [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
    if {[dict exists $row_index $k]} {
      dict lappend occupied $k [list [$box xMin] [$box xMax]]
    }
  }
}

set dbu         [$block getDbUnitsPerMicron]
set empty_sites 0
set gaps        {}
set row_sites   0
dict for {k row_list} $row_index {
  set spans {}
  if {[dict exists $occupied $k]} {
    set spans [lsort -integer -index 0 [dict get $occupied $k]]
  }
  foreach row $row_list {
    set row_box [$row getBBox]
    set x_end   [$row_box xMax]
    set cursor  [$row_box xMin]
    incr row_sites [$row getSiteCount]
    foreach span $spans {
      lassign $span x_min x_max
      if {$x_max <= $cursor} continue
      if {$x_min >= $x_end} break
      if {$x_min > $cursor} {
        incr empty_sites [expr {($x_min - $cursor) / $site_width}]
        lappend gaps "[$row getName] x [expr {double($cursor) / $dbu}]"
      }
      set cursor $x_max
    }
    if {$cursor < $x_end} {
      incr empty_sites [expr {($x_end - $cursor) / $site_width}]
      lappend gaps "[$row getName] x [expr {double($cursor) / $dbu}]"
    }
  }
}
if {$empty_sites} {
  error "finish: $empty_sites row sites empty in [llength $gaps] gaps, first [lrange $gaps 0 4]"
}
if {$taps_after != $taps_before} {
  error "finish: $taps_before taps before filling, $taps_after after"
}

# ----------------------------------------------------------------------------
# Supply connection
# ----------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "finish: [llength $loose] supply pins off their rail, first [lrange $loose 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
set out_root [file rootname $out_db]
write_db $out_db
write_def $out_root.def
write_abstract_lef -bloat_occupied_layers $out_root.lef

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_root.v

set report [open $out_dir/reports/[file tail $out_root].txt w]
puts $report [format "level              %s" $level]
puts $report [format "instances          %8d" $placed_cells]
puts $report [format "taps               %8d" $taps_after]
puts $report [format "fill and decap     %8d" $fill_cells]
puts $report [format "row sites          %8d" $row_sites]
puts $report [format "empty row sites    %8d" $empty_sites]
puts $report [format "loose supply pins  %8d" [llength $loose]]
close $report
utl::info FLW 140 "$level finished: $placed_cells instances, $taps_after taps, $fill_cells fill cells, $row_sites row sites full"
