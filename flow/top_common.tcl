# ============================================================================
# top_common.tcl : session set-up of the top's routing and ECO stages
# ============================================================================
#
# Sourced after setup.tcl with out_dir and input_db (the database's stage
# name) set: lane views, database, constraints and layers, the reserved M7
# tracks and their check, and the slack line of the reports.

# Lane views as the tree stage chose them, for the corners of this session.
# Copies with the lane insertion folded in stand for views of the placed
# lane.
set handle [open $out_dir/5_cts_views.tcl]
set views_text [read $handle]
set placed_lane_views [string match *5_cts_lane_* $views_text]
foreach line [split $views_text \n] {
  if {[regexp {corner (\w+) |lane_insertion\((\w+)\)} $line -> read_corner set_corner]
      && "$read_corner$set_corner" ni $flow_corners} continue
  eval $line
}
close $handle
read_db $out_dir/$input_db.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl
set ::clock_tree_built 1
source constraints/sgw.sdc
source constraints/sgw_scan.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------
# Every third M7 track from the die origin carries a blockage line over the
# whole die height. A shape on M7 fails when it overlaps the width of a
# reserved track's wire.
set m7         [$tech findLayer M7]
set m7_step    [expr {3 * [$m7 getPitchX]}]
set m7_first   [expr {[lindex [[$block findTrackGrid $m7] getGridX] 0] % $m7_step}]
set m7_half    [expr {[$m7 getWidth] / 2}]
set die        [$block getDieArea]
set m7_tracks  [expr {([$die xMax] - $m7_first + $m7_step - 1) / $m7_step}]

proc reserved_hit {x0 x1} {
  set low  [expr {$x0 - $::m7_half}]
  set k    [expr {int(floor(double($low - $::m7_first) / $::m7_step)) + 1}]
  set track [expr {$::m7_first + $k * $::m7_step}]
  return [expr {$track < $x1 + $::m7_half}]
}

set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($centre - $m7_first) % $m7_step == 0 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    incr blocked
  }
}
if {$blocked != $m7_tracks} {
  error "top_route: $blocked of $m7_tracks reserved M7 tracks are blocked over the die"
}

# M7 spans of a shape, a via's taken from its own boxes
proc m7_spans {shape m7} {
  if {![$shape isVia]} {
    return [expr {[$shape getTechLayer] eq $m7 ? [list [list [$shape xMin] [$shape xMax]]] : {}}]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[string match *dbShape* $shape] ? [$shape getVia] : [$shape getBlockVia]}]
  }
  set origin [expr {[$shape xMin] - [[$via getBBox] xMin]}]
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      lappend spans [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
    }
  }
  return $spans
}

# Supply straps and, once routed, signal wires and vias
proc reserved_wires {block m7} {
  set hits {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set spans {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend spans {*}[m7_spans $box $m7]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          lappend spans {*}[m7_spans [$step cget -shape] $m7]
        }
      }
    }
    foreach span $spans {
      if {[reserved_hit {*}$span]} {
        lappend hits [$net getName]
        break
      }
    }
  }
  return $hits
}

proc slack_line {label} {
  return [format "%-26s setup SS %7.1f / %10.1f ps   hold FF %7.1f / %9.1f ps" $label \
    [expr {[sta::worst_slack_scene SS max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd SS max] * 1e12}] \
    [expr {[sta::worst_slack_scene FF min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd FF min] * 1e12}]]
}
set test_ports [get_ports {scan_en test_mode}]
