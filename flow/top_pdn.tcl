# ============================================================================
# top_pdn.tcl : top power grid from M1 rails to M9 straps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are single minimum-width wires on the two tracks between
# reserved ones (VDD on the first, VSS on the second), so neither they nor
# their V6 and V7 cuts ever touch a reserved track. Wider M7 would need
# 72 nm spacing and cannot fit there. The pairs repeat every second period,
# which leaves the top one period's two tracks for its own nets. Note that
# pdngen takes the offset to the first strap's centre and silently drops a
# strap that comes too close to a blockage.
set m7        [[ord::get_db_tech] findLayer M7]
set m7_pitch  [$m7 getPitchX]
set m7_period [expr {3 * $m7_pitch}]
set m7_first  [expr {[lindex [[$block findTrackGrid $m7] getGridX] 0] + $m7_pitch}]
set m7_offset [expr {($m7_first - [[$block getCoreArea] xMin]) % $m7_period}]
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 0.384 -starts_with POWER \
  -offset [expr {$m7_offset / double($dbu)}]

# M8 and M9 carry power only, so they are dense: most of the lanes' current
# crosses them sideways to the bumps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# Cut pitches keep V6 and V7 at their 45 nm spacing and V8 off the
# platform's default arrays, which break the rule deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lane and memory grids
# ----------------------------------------------------------------------------
# A lane's supply pins are its M6 straps. Over the lanes every free M7
# track carries a strap, because the drop analysis draws each lane's current
# on its centre line and the M7 between the M6 pins and the M8 straps is the
# largest share of that drop.
set lane_x      [[[$block findInst u_lane0] getBBox] xMin]
set lane_offset [expr {($m7_first - $lane_x) % $m7_period}]
define_pdn_grid -name lanes -macro -cells sgw_lane -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid lanes -layer M7 -width 0.032 -spacing 0.032 -pitch 0.192 -starts_with POWER \
  -offset [expr {$lane_offset / double($dbu)}]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# The memories' M4 supply bars get M5 straps every 1.08 um, since each
# draws its whole current near its centre in the drop analysis.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# M7 strap ends
# ----------------------------------------------------------------------------
# pdngen fills each M7 to M8 crossing with cuts to within 4 nm of its edge,
# and the rule deck wants 11 nm of M7 beyond a V7 cut. Inside a strap that
# is given, but a strap trimmed at its last M8 crossing and the lane straps
# that stop 32 nm short of the core grid's straps at the lane edges break
# V7 enclosure, M7 end spacing and V7 spacing. Such gaps are bridged, an
# array closer than the V7 spacing to a longer one on its strap is dropped,
# and a strap end is stretched to cover its last cut.
set tech      [ord::get_db_tech]
set v7        [$tech findLayer V7]
set m7_cover  [expr {round(0.011 * $dbu)}]
set v7_space  [$v7 getSpacing]
set m7_bridge [expr {round(0.1 * $dbu)}]

proc v7_cuts {box} {
  set params [[$box getBlockVia] getViaParams]
  set rows   [$params getNumCutRows]
  set span   [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
  set low    [expr {([$box yMin] + [$box yMax] - $span) / 2}]
  return [list $low [expr {$low + $span}] $rows]
}

set bridges 0
set dropped 0
set stretched 0
foreach net_name {VDD VSS} {
  set swire  [lindex [[$block findNet $net_name] getSWires] 0]
  set straps [dict create]
  set arrays [dict create]
  foreach swire_item [[$block findNet $net_name] getSWires] {
    foreach box [$swire_item getWires] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m7} {
          dict lappend straps $centre [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      } elseif {[$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getViaParams] getCutLayer] eq $v7} {
        dict lappend arrays $centre [concat [v7_cuts $box] [list $box]]
      }
    }
  }

  dict for {centre segments} $straps {
    set segments [lsort -integer -index 0 $segments]
    set merged {}
    foreach segment $segments {
      lassign $segment y0 y1 x0 x1
      if {[llength $merged] && $y0 - [lindex $merged end 1] < $m7_bridge} {
        set last [lindex $merged end]
        if {$y0 > [lindex $last 1]} {
          odb::dbSBox_create $swire $m7 $x0 [lindex $last 1] $x1 $y0 STRIPE
          incr bridges
        }
        lset merged end 1 [expr {max([lindex $last 1], $y1)}]
      } else {
        lappend merged [list $y0 $y1 $x0 $x1]
      }
    }
    dict set straps $centre $merged
  }

  dict for {centre cut_stacks} $arrays {
    set kept {}
    foreach stack [lsort -integer -index 0 $cut_stacks] {
      set last [lindex $kept end]
      if {[llength $kept] && [lindex $stack 0] - [lindex $last 1] < $v7_space} {
        if {[lindex $stack 2] > [lindex $last 2]} {
          odb::dbSBox_destroy [lindex $last 3]
          lset kept end $stack
        } else {
          odb::dbSBox_destroy [lindex $stack 3]
        }
        incr dropped
      } else {
        lappend kept $stack
      }
    }
    if {![dict exists $straps $centre]} continue
    foreach stack $kept {
      lassign $stack low high
      foreach segment [dict get $straps $centre] {
        lassign $segment y0 y1 x0 x1
        if {$high <= $y0 || $low >= $y1} continue
        if {$low - $y0 < $m7_cover} {
          odb::dbSBox_create $swire $m7 $x0 [expr {$low - $m7_cover}] $x1 $y0 STRIPE
          incr stretched
        }
        if {$y1 - $high < $m7_cover} {
          odb::dbSBox_create $swire $m7 $x0 $y1 $x1 [expr {$high + $m7_cover}] STRIPE
          incr stretched
        }
      }
    }
  }
}
utl::info FLW 122 "M7 straps: $bridges gaps bridged, $dropped V7 arrays dropped, $stretched ends stretched"

# ----------------------------------------------------------------------------
# Rail stacks under the extent pins
# ----------------------------------------------------------------------------
# The extent pins take every M4 track of the west edge over about 90 um, and
# each M5 strap's stack down to the rails puts M3 and M4 pads on those
# tracks at every rail. Route R1's last 21 router markers all stood against
# the stacks of the second strap there, 5.6 um from the edge. The stacks
# of the straps between 3 and 8 um from the west edge are taken out over the
# pins' span and 5.4 um (one M6 strap step) beyond each end of it, so that
# those rails are fed from the edge strap and the next straps to the east:
# with 1 um beyond the ends, the wires that leave the northmost pins met
# the first stacks kept north of them. The edge strap keeps its stacks,
# against which no marker stood: with them out too, the rails' west ends
# were fed from 11 um away, and sign-off read 1.81% VDD drop (limit 1.5%)
# at a cell 0.3 um from the edge.
set pin_low  ""
set pin_high ""
foreach bterm [$block getBTerms] {
  if {![string match ext_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$pin_low eq "" || [$box yMin] < $pin_low} {
        set pin_low [$box yMin]
      }
      if {$pin_high eq "" || [$box yMax] > $pin_high} {
        set pin_high [$box yMax]
      }
    }
  }
}
if {$pin_low eq ""} {
  utl::error FLW 123 "no extent pin on the die"
}
set edge_limit [expr {[[$block getCoreArea] xMin] + round(8.0 * $dbu)}]
set edge_keep  [expr {[[$block getCoreArea] xMin] + round(3.0 * $dbu)}]
set stack_low  [expr {$pin_low - round(5.4 * $dbu)}]
set stack_high [expr {$pin_high + round(5.4 * $dbu)}]
set stack_layers {M2 M3 M4}

# Only rails that reach a stack east of the strip lose theirs. Rows that a
# macro cuts short of the next straps keep their own, or their rails are fed
# from nowhere: build H's top lost 59 rail pieces so, x = 1.1 to 9.6 um and
# y = 167.7 to 199.0 um with 1,326 cells on them, which the finish stage's
# grid check found after routing.
proc box_centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set fed [dict create]
foreach net_name {VDD VSS} {
  set east_vias [dict create]
  set rails {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] eq "M2" && [$box xMin] > $edge_limit} {
          dict lappend east_vias [box_centre_y $box] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box xMin] < $edge_limit} {
        lappend rails $box
      }
    }
  }
  foreach rail $rails {
    set centre [box_centre_y $rail]
    set reached 0
    if {[dict exists $east_vias $centre]} {
      foreach x [dict get $east_vias $centre] {
        if {$x >= [$rail xMin] && $x <= [$rail xMax]} {
          set reached 1
          break
        }
      }
    }
    if {$reached} {
      dict set fed "$net_name $centre" 1
    }
  }
}

set removed 0
set kept_rails [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $edge_limit || [$box xMin] < $edge_keep
          || [$box yMax] < $stack_low || [$box yMin] > $stack_high} continue
      if {![dict exists $fed "$net_name [box_centre_y $box]"]} {
        dict set kept_rails "$net_name [box_centre_y $box]" 1
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom ""
        if {[[$box getTechLayer] getName] in {M3 M4}} {
          set bottom M3
        }
      }
      if {$bottom in $stack_layers} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  utl::error FLW 124 "no rail stack found under the extent pins"
}
utl::info FLW 125 [format "%d rail stack shapes taken out 3 to 8 um from the west edge, y %.1f to %.1f um, %d rails keep theirs" \
  $removed [expr {$stack_low / double($dbu)}] [expr {$stack_high / double($dbu)}] [dict size $kept_rails]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Bumps stand 50 um apart for each rail, in columns through the lane
# centres, the rows of the two rails alternating 25 um apart and centred on
# the die, so that both rails have a row near the north and south edges. The
# drop analysis draws a lane's current at its centre line, so the columns sit
# there. Each bump feeds every M9 strap of its rail under its 16 um pad, at
# the pad's centre row.
set die     [$block getDieArea]
set lane    [[$block findInst u_lane0] getBBox]
set column  [expr {fmod(([$lane xMin] + [$lane xMax]) / 2.0 / $dbu, 50.0)}]
set row     [expr {fmod(([$die yMin] + [$die yMax]) / 2.0 / $dbu, 25.0)}]
set sources [open $out_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} first [list [expr {$row + 25.0}] $row] {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  for {set bx $column} {$bx * $dbu < [$die xMax]} {set bx [expr {$bx + 50.0}]} {
    for {set by $first} {$by * $dbu < [$die yMax]} {set by [expr {$by + 50.0}]} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set x [expr {($x0 + $x1) / 2}]
        if {abs($x - $bx * $dbu) > 8.0 * $dbu || $by * $dbu < $y0 || $by * $dbu > $y1} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] $by]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 120 "no M9 strap of $net lies under a bump"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 121 "$net fed at [llength $points] points on M9"
}
close $sources

# Every shape of both supplies reaches the straps
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out_dir/3_pdn.odb
