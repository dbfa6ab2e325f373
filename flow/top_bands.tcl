# ============================================================================
# top_bands.tcl : top cells kept out of nets across the lanes
# ============================================================================
#
# Sourced by the tree and routing stages, after the database is read, with
# ::dbu set. band_setup takes the lane instances.
#
# No top net can cross a lane. The lane closes M1 to M6, and the top's M7
# over it holds only straps and reserved tracks. Cells that the placer and
# the tree leave in the channels and margins are fine on their own, but a
# net between two of these bands can only go round through a strip, and the
# global router gave each such net 128 gcells of overflow a lane instead.
# The cells of such a net outside the band that would cost most to empty
# are moved just inside the nearer strip, from where every band is reached.
# A cell within 5 um of a strip counts as in it, since legalization can
# leave a moved cell there.

proc band_setup {lanes} {
  set ::lane_x0   [expr {[tcl::mathfunc::min {*}[lmap inst $lanes {[$inst getBBox] xMin}]] + round(5.0 * $::dbu)}]
  set ::lane_x1   [expr {[tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] xMax}]] - round(5.0 * $::dbu)}]
  set ::lane_tops [lmap inst $lanes {[$inst getBBox] yMax}]
}

proc cell_band {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $::lane_x0 || $x >= $::lane_x1} {
    return -1
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band 0
  foreach top $::lane_tops {
    if {$y > $top} {
      incr band
    }
  }
  return $band
}

proc strip_distance {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {min($x - $::lane_x0, $::lane_x1 - $x)}]
}

# Returns the number of nets found across the lanes, and moves their cells
# when asked to
proc separate_bands {block move} {
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set members [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set band [cell_band $inst]
      if {$band >= 0} {
        dict lappend members $band $inst
      }
    }
    if {[dict size $members] < 2} continue
    incr crossing
    if {!$move} continue

    set keep ""
    set keep_cost -1
    dict for {band insts} $members {
      set cost 0
      foreach inst [lsort -unique $insts] {
        set cost [expr {$cost + [strip_distance $inst]}]
      }
      if {$cost > $keep_cost} {
        set keep $band
        set keep_cost $cost
      }
    }
    dict for {band insts} $members {
      if {$band == $keep} continue
      foreach inst [lsort -unique $insts] {
        set box    [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre - $::lane_x0 < $::lane_x1 - $centre} {
          set x [expr {$::lane_x0 - ([$box xMax] - [$box xMin]) - round(6.0 * $::dbu)}]
        } else {
          set x [expr {$::lane_x1 + round(6.0 * $::dbu)}]
        }
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
      }
    }
  }
  return $crossing
}
