# ============================================================================
# top_common.tcl : session set-up of the top's routing and ECO stages
# ============================================================================
#
# Sourced after setup.tcl with out_dir and input_db (the database's stage
# name) set: lane views, database, constraints and layers, the reserved M7
# tracks and their check, and the slack line of the reports.

# Lane views as the tree stage chose them, for the corners of this session.
# Copies with the lane insertion folded in stand for views of the placed
# lane. The kit ECO gives its own list (LANE_VIEWS_TCL) and database (IN_DB).
if {[info exists ::env(LANE_VIEWS_TCL)]} {
  set views_tcl $::env(LANE_VIEWS_TCL)
} else {
  set views_tcl $out_dir/5_cts_views.tcl
}
set handle [open $views_tcl]
set views_text [read $handle]
set placed_lane_views [string match *5_cts_lane_* $views_text]
foreach line [split $views_text \n] {
  if {[regexp {corner (\w+) |lane_insertion\((\w+)\)} $line -> read_corner set_corner]
      && "$read_corner$set_corner" ni $flow_corners} continue
  eval $line
}
close $handle
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_db $out_dir/$input_db.odb
}
set_dont_use $kit_dont_use
source $kit_rc_tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The constraints are read by each stage once its wires are in the timer:
# their port delays take as reference the register nearest the mean clock
# arrival at the time they are read, as sign-off picks it on its
# extraction. Read without wires, the lane's ECO stage took another register
# than sign-off did, 10 ps apart at SS (runs/lane_route.rst section 8).
# Hold repair on routed estimates and wires takes its buffers from the SLVT
# flavour alone, whose FF delay is the largest share of its SS delay (HB4xp67:
# 0.61, against 0.57 LVT and 0.50 RVT), so that a ps of hold at FF costs the
# least setup at SS. RVT hold buffers on the lanes' ready outputs and on
# ext_bytes (140 and 168 ps at SS in the fifth pass) cost those paths their
# setup on global routes.
proc repair_hold_slvt {margin} {
  set others [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L */BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  set_dont_use $others
  repair_timing -hold -hold_margin $margin
  unset_dont_use $others
  set_dont_use $::kit_dont_use
}

proc top_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 {
    source constraints/sgw.sdc
    source constraints/sgw_scan.sdc
  }
}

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

# ----------------------------------------------------------------------------
# Clock corrections on routed wires
# ----------------------------------------------------------------------------
# The tree stage balances the strips and leads the lanes on placement
# estimates. The routing stages measure both again on their own parasitics
# and correct them with delay stages of about 17 ps each (a BUFx12f into the
# next at SS). Stages are made in the
# database beside the pin that they feed, since insert_buffer stops with a
# floating point exception in the legalizer in these sessions, and
# legalization and the incremental route follow the repair.
set clock_buffer BUFx12f_ASAP7_75t_L
set stage_delay  17.0

proc clock_arrival_at {name corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_core $corner]]
}

proc clock_driver {load_pin} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $load_pin]]] {
    if {[get_property $pin direction] eq "output"} {
      return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  error "top_common: no driver ahead of $load_pin"
}

# Every net of the clock trees is typed CLOCK, so that the global router
# keeps it on the clock layers (M4 to M7). The nets that insert_buffer and
# the resizer make in the tree stage are typed SIGNAL: build I's east trunk
# (five nets of about 80 um) lay on M2, where the global-route estimate
# read 62.9 ps a stage at SS against 36.5 ps on the detailed route's
# extraction, and the strip correction made from it put four stages on the
# wrong side. The walk goes from the clock ports through buffers, inverters
# and clock gates and stops at any other cell.
proc mark_clock_nets {} {
  set block  [ord::get_db_block]
  set queue  {}
  foreach port {clk_core clk_fabric} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "top_common: no net on clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  set marked 0
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  utl::info FLW 240 "clock nets: [dict size $seen] in the trees, $marked typed CLOCK here"
  return $marked
}

# Stages ahead of a clock pin, made in the database
proc add_stages {load_pin stages prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set inst   [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load_pin]]]
  set load   [$inst findITerm [get_property [get_pins $load_pin] lib_pin_name]]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $stages} {incr k} {
    set stage [odb::dbInst_create $block $master ${prefix}_$k]
    $stage setLocation [expr {$x - ($k + 1) * [$master getWidth]}] $y
    $stage setPlacementStatus PLACED
    set feed [$load getNet]
    set net [odb::dbNet_create $block clknet_${prefix}_$k]
    $net setSigType CLOCK
    $load disconnect
    $load connect $net
    [$stage findITerm Y] connect $net
    [$stage findITerm A] connect $feed
    set load [$stage findITerm A]
  }
}

# Stages of a delay chain whose names match pattern, up from a clock pin,
# taken out by the resizer so that the incremental route follows
proc remove_stages {load_pin stages pattern} {
  set names {}
  set head $load_pin
  while {[llength $names] < $stages} {
    set stage [clock_driver $head]
    set stage_name [string map {\\ {}} [$stage getName]]
    if {![regexp $pattern $stage_name]} break
    lappend names $stage_name
    set head $stage_name/A
  }
  # One stage a call: given a list of several, remove_buffers found none of
  # them and took out every buffer of the design
  set block [ord::get_db_block]
  foreach name $names {
    set count [llength [$block getInsts]]
    remove_buffers [get_cells $name]
    if {[llength [$block getInsts]] != $count - 1} {
      error "top_common: removing $name changed the cell count by [expr {[llength [$block getInsts]] - $count}]"
    }
  }
  return [llength $names]
}

# Mean register arrival of clk_core at SS in each strip, by the side of the
# die's middle on which the register stands, and the number of registers
proc strip_means {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set mid   [expr {([$die xMin] + [$die xMax]) / 2}]
  set sums  [dict create west 0.0 east 0.0]
  set counts [dict create west 0 east 0]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set side [expr {[lindex [$inst getLocation] 0] < $mid ? "west" : "east"}]
    dict set sums $side [expr {[dict get $sums $side] + [sta::time_sta_ui [dict get $corners SS]]}]
    dict incr counts $side
  }
  return [list [expr {[dict get $sums west] / [dict get $counts west]}] \
               [expr {[dict get $sums east] / [dict get $counts east]}] \
               [dict get $counts west] [dict get $counts east]]
}

# The strip roots of clk_core carry the tree stage's names with a number
proc strip_root {side} {
  foreach cell [get_cells strip_clk_core_${side}*] {
    if {[regexp "^strip_clk_core_${side}\[0-9\]+\$" [get_full_name $cell]]} {
      return [get_full_name $cell]
    }
  }
  error "top_common: no strip root for clk_core $side"
}

# The corrections are all measured first, on parasitics that no edit has
# touched, and made afterwards. The earlier strip gains stages ahead of its
# root, which moves the mean register arrival that the lanes lead by their
# insertion, so the lanes' errors count that move. A lane that leads by too
# much gets stages ahead of its pin buffer, one that leads by too little
# loses stages of its delay chain. In a trial of the fifth pass, measured
# after the resizer's repair_design, one lane read 231.7 ps of lead error,
# since nets that the resizer had touched read no wire, and got 14 stages.
proc clock_plan {label} {
  lassign [strip_means] west east west_count east_count
  set gap [expr {$west - $east}]
  set strip_stages [expr {abs($gap) > 10.0 ? int(round(abs($gap) / $::stage_delay)) : 0}]
  set early [expr {$gap > 0 ? "east" : "west"}]
  set early_count [expr {$early eq "east" ? $east_count : $west_count}]
  set shift [expr {$strip_stages * $::stage_delay * $early_count / double($west_count + $east_count)}]
  set mean [expr {[mean_clock_arrival clk_core SS] + $shift}]
  set plan {}
  set report [list [format "clk_core strips, %s: west %.1f ps, east %.1f ps at SS (west %+.1f), stages %s" \
    $label $west $east $gap [expr {$strip_stages ? "+$strip_stages $early" : "-"}]]]
  if {$strip_stages} {
    lappend plan [list add [strip_root $early]/A $strip_stages clkbuf_${label}_${early}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sgw_lane"} continue
    set name [string map {\\ {}} [$inst getName]]
    set lane [string index $name end]
    set pin_buffer [string map {\\ {}} [[clock_driver $name/clk_core] getName]]
    set error [expr {$mean - [clock_arrival_at $name/clk_core SS] - $::lane_insertion(SS)}]
    set stages [expr {int(round(abs($error) / $::stage_delay))}]
    set action "-"
    if {$error > 10.0 && $stages} {
      lappend plan [list add $pin_buffer/A $stages clkbuf_lane${lane}_${label}]
      set action "+$stages"
    } elseif {$error < -10.0 && $stages} {
      lappend plan [list remove $pin_buffer/A $stages {^clkbuf_lane[0-9]+_(delay|lead|groute|eco)}]
      set action "-$stages at most"
    }
    lappend report [format "%-8s lead error SS %+6.1f ps, %s, stages %s" $name $error $label $action]
  }
  return [list $plan $report]
}

proc apply_clock_plan {plan} {
  foreach step $plan {
    lassign $step kind pin stages name
    if {$kind eq "add"} {
      add_stages $pin $stages $name
    } else {
      set removed [remove_stages $pin $stages $name]
      utl::report "$removed of $stages stages taken out ahead of $pin"
    }
  }
}
