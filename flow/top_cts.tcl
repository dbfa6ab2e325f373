# ============================================================================
# top_cts.tcl : top clock trees, lane and macro clocks, repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir   $::env(OUT_DIR)
set views_dir $::env(LANE_VIEWS)
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Lane views and insertion delay
# ----------------------------------------------------------------------------
# LANE_INSERTION gives the mean register arrival inside a lane at each
# corner ("SS 440 FF 280"). Views written from a lane with its tree carry
# that tree in their arcs. They are read as they are, and the figure must lie
# within their clock tree path range. Views of the placed lane have an ideal
# clock, so the figure is folded into run-time copies of them. Clock-to-output
# and hold arcs grow by it and setup arcs shrink by it.
proc view_tree_range {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set range {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "top_cts: no ${kind}_clock_tree_path arc in $path"
    }
    lappend range $value
  }
  return $range
}

proc shift_view {source target insertion} {
  set handle [open $source]
  set lines [split [read $handle] \n]
  close $handle
  set kind  ""
  set table ""
  set shifted 0
  set out [open $target w]
  foreach line $lines {
    if {[regexp {timing_type : (\w+);} $line -> kind]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
                $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      set offset ""
      switch -glob -- "$kind/$table" {
        rising_edge/cell_*          { set offset $insertion }
        hold_rising/*_constraint    { set offset $insertion }
        setup_rising/*_constraint   { set offset [expr {-$insertion}] }
        *_clock_tree_path/cell_*    { set offset replace }
      }
      if {$offset eq "replace"} {
        set line "$head[format %.5f $insertion]$tail"
        incr shifted
      } elseif {$offset ne ""} {
        set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
        set line "$head[join $values ,]$tail"
        incr shifted
      }
    }
    puts $out $line
  }
  close $out
  return $shifted
}

if {![info exists ::env(LANE_INSERTION)]} {
  error "top_cts: LANE_INSERTION is not set"
}
set insertion_figures $::env(LANE_INSERTION)
set views_tcl [open $out_dir/5_cts_views.tcl w]
set folded_views 0
foreach corner $flow_corners {
  if {![dict exists $insertion_figures $corner]} {
    error "top_cts: LANE_INSERTION has no figure for $corner"
  }
  set insertion [dict get $insertion_figures $corner]
  set view $views_dir/sgw_lane_$corner.lib
  lassign [view_tree_range $view] tree_min tree_max
  if {$tree_min > 0.0} {
    # The arcs add clock-to-output to each register's arrival, so the mean
    # arrival can lie under the fastest arc, never over the slowest
    if {$insertion > $tree_max} {
      error [format "top_cts: lane insertion %.1f ps at %s lies outside the views' tree, %.1f to %.1f ps" \
        $insertion $corner $tree_min $tree_max]
    }
    utl::info FLW 201 [format "lane views at %s hold a tree of %.1f to %.1f ps, lane insertion %.1f ps" \
      $corner $tree_min $tree_max $insertion]
  } else {
    set copy $out_dir/5_cts_lane_$corner.lib
    set count [shift_view $view $copy $insertion]
    set folded_views 1
    utl::warn FLW 202 [format "lane views at %s hold no tree, %.1f ps of lane insertion folded into %d tables of %s" \
      $corner $insertion $count $copy]
    set view $copy
  }
  puts $views_tcl "read_liberty -corner $corner [file normalize $view]"
  puts $views_tcl "set lane_insertion($corner) $insertion"
}
close $views_tcl
source $out_dir/5_cts_views.tcl

read_db $out_dir/4_place.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl
source constraints/sgw.sdc
source constraints/sgw_scan.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit estimates clock wires at 51 ohm/um, the tree runs on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_buffer BUFx12f_ASAP7_75t_L

# Names for the timer, which takes brackets without the database's escapes
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Arrival at a pin for one corner, midway between early and late, in ps
proc corner_arrival {name clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# ----------------------------------------------------------------------------
# Lane and macro clocks off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the lanes and macros on a macro tree of their
# own, balanced to nothing. Lanes go near the root and macros on the
# register tree below.
set lanes {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    sgw_lane          { lappend lanes $inst }
    fakeram_256x128   { lappend macro_pins [list $inst clk] }
    fakeregfile_64x64 { lappend macro_pins [list $inst wclk] [list $inst rclk] }
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != 4 || [llength $macro_pins] != 22} {
  error "top_cts: [llength $lanes] lanes and [llength $macro_pins] macro clock pins, 4 and 22 expected"
}

set port_net(clk_core)   [[$block findBTerm clk_core] getNet]
set port_net(clk_fabric) [[$block findBTerm clk_fabric] getNet]
foreach inst $lanes {
  set iterm [$inst findITerm clk_core]
  if {[$iterm getNet] ne $port_net(clk_core)} {
    error "top_cts: [$inst getName] is not on the clk_core port net"
  }
  $iterm disconnect
}
foreach entry $macro_pins {
  lassign $entry inst pin
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ($net ne $port_net(clk_core) && $net ne $port_net(clk_fabric))} {
    error "top_cts: [$inst getName]/$pin is not on a clock port net"
  }
  lappend macro_clock([expr {$net eq $port_net(clk_core) ? "clk_core" : "clk_fabric"}]) $entry
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -distance_between_buffers 80 -repair_clock_nets

write_db $out_dir/5_1_cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lanes near the root
# ----------------------------------------------------------------------------
# A root buffer at the clk_core pin drives the register tree and one buffer
# beside each lane's clock pin. The lane drivers are BUFx24, because a view
# of the placed lane shows the whole unbuffered clock net (about 420 fF) on
# its pin, which took 360 ps through a BUFx12f.
set lane_buffer BUFx24_ASAP7_75t_L
set port_box [[$block findBTerm clk_core] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2 / double($dbu) + 2.0}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2 / double($dbu)}]
insert_buffer -buffer_cell $clock_buffer -net [$port_net(clk_core) getName] -location [list $port_x $port_y] \
  -buffer_name clkbuf_core_root -net_name clknet_core_root
set root_net [[[[lindex [$port_net(clk_core) getITerms] 0] getInst] findITerm Y] getNet]
set tree_load [lindex [lmap iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  list [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}] 0]
if {$tree_load eq ""} {
  error "top_cts: the clk_core register tree has no root"
}

foreach inst $lanes {
  set name [sta_name $inst]
  set box  [[$inst findITerm clk_core] getBBox]
  set x    [expr {[$box xMin] / double($dbu) - 3.0}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]
  connect_pin [$root_net getName] $name/clk_core
  insert_buffer -buffer_cell $lane_buffer -load_pins [get_pins $name/clk_core] -location [list $x $y] \
    -buffer_name clkbuf_lane[string index $name end] -net_name clknet_lane[string index $name end]
}
estimate_parasitics -placement

proc driver_of {load_pin} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $load_pin]]] {
    if {[get_property $pin direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
  }
  error "top_cts: no driver ahead of $load_pin"
}

# Buffers ahead of a load pin until its arrival has grown by delay ps, short
# by up to three quarters of a stage rather than over. The timer follows each
# insertion with its own parasitics estimate.
proc add_delay {load_pin delay location prefix} {
  set start [pin_arrival $load_pin]
  set head $load_pin
  set stages 0
  set step 40.0
  while {$delay - ([pin_arrival $load_pin] - $start) > 0.75 * $step && $stages < 30} {
    set before [pin_arrival $load_pin]
    insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins $head] -location $location \
      -buffer_name ${prefix}_$stages -net_name ${prefix}_net_$stages
    set head [driver_of $head]/A
    set step [expr {max(5.0, [pin_arrival $load_pin] - $before)}]
    incr stages
  }
  return $stages
}

# Each lane must lead the registers by its own insertion. The register tree
# is delayed at its root until the latest lane leads by that much, and every
# earlier lane is then delayed on its own branch.
proc lane_leads {lanes corner} {
  set register_mean [mean_clock_arrival clk_core $corner]
  set leads {}
  foreach inst $lanes {
    lappend leads [expr {$register_mean - [corner_arrival [sta_name $inst]/clk_core clk_core $corner]}]
  }
  return $leads
}
set leads [lane_leads $lanes SS]
utl::info FLW 203 [format "lanes lead the registers by %s ps at SS before balancing" \
  [join [lmap lead $leads {format %.1f $lead}] {, }]]
set shortfall [expr {$lane_insertion(SS) - [tcl::mathfunc::min {*}$leads]}]
set register_delay 0
if {$shortfall > 0} {
  set root_box [[sta::sta_to_db_inst [get_cells [regsub {/[^/]*$} $tree_load {}]]] getBBox]
  set location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
  set register_delay [add_delay $tree_load $shortfall $location clkbuf_core_delay]
  set leads [lane_leads $lanes SS]
}
set lane_delay {}
foreach inst $lanes lead $leads {
  set name   [sta_name $inst]
  set buffer [driver_of $name/clk_core]
  set origin [[sta::sta_to_db_inst [get_cells $buffer]] getLocation]
  set location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
  lappend lane_delay [add_delay $buffer/A [expr {$lead - $lane_insertion(SS)}] $location \
    clkbuf_lane[string index $name end]_delay]
}
utl::info FLW 204 "$register_delay delay buffers ahead of the register tree, [join $lane_delay {, }] on the lane branches"

# ----------------------------------------------------------------------------
# Macro clocks on the register tree
# ----------------------------------------------------------------------------
# Each group is hung on one buffer at its pins, fed from the tap of its
# clock's register tree that lands the clock 50 ps ahead of the registers
# that feed the group. This covers the macros' 50 ps input hold check.
set macro_lead 50.0

# Register tree nets down to the clock gates, lane and macro branches left out
proc tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match clkbuf_lane* [$inst getName]] || [string match clkbuf_macro* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found [list $output $inst]
        lappend pending $output
      }
    }
  }
  return $found
}

# Nearest tap to a target arrival
proc pick_tap {taps x y target} {
  set best {}
  foreach entry $taps {
    lassign $entry net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
    set estimate [expr {[pin_arrival [sta_name $driver]/Y] + 22.0 + 0.15 * $distance}]
    set score [expr {abs($estimate - $target) + 0.1 * $distance}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  return [lindex $best 1]
}

proc group_arrival {clock_pins} {
  set arrival 0.0
  foreach pin $clock_pins {
    set arrival [expr {$arrival + [pin_arrival $pin] / [llength $clock_pins]}]
  }
  return $arrival
}

# Header macros one a group, the context table's two clocks together, and
# the FIFO column in threes per clock, south to north
set groups {}
foreach clock {clk_core clk_fabric} {
  set fifo {}
  set context {}
  foreach entry $macro_clock($clock) {
    lassign $entry inst pin
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend groups [list $clock [list $entry]]
    } elseif {[string match *steer* [$inst getName]]} {
      lappend context $entry
    } else {
      lappend fifo [list [lindex [$inst getLocation] 1] $entry]
    }
  }
  if {[llength $context]} {
    lappend groups [list $clock $context]
  }
  set fifo [lmap item [lsort -integer -index 0 $fifo] {lindex $item 1}]
  for {set k 0} {$k < [llength $fifo]} {incr k 3} {
    lappend groups [list $clock [lrange $fifo $k [expr {$k + 2}]]]
  }
}

set macro_report {}
set group_index 0
foreach group $groups {
  lassign $group clock entries

  # Target from the registers that feed the group. A clock pin named wclk
  # or rclk owns the inputs that start with its first letter.
  set input_pins {}
  set clock_pins {}
  set x 0
  set y 0
  foreach entry $entries {
    lassign $entry inst pin
    set prefix [expr {$pin eq "clk" ? "" : [string index $pin 0]}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ni {clk wclk rclk} && [string match $prefix* $name]} {
        lappend input_pins [sta_name $inst]/$name
      }
    }
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $entries]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $entries]}]
    lappend clock_pins [sta_name $inst]/$pin
  }
  set feed_sum   0.0
  set feed_count 0
  foreach start [get_fanin -to [get_pins $input_pins] -flat -startpoints_only] {
    if {[get_property $start lib_pin_name] eq "CLK"} {
      set feed_sum [expr {$feed_sum + [get_property $start arrival_max_rise]}]
      incr feed_count
    }
  }
  if {$feed_count == 0} {
    error "top_cts: no registers feed [lindex $clock_pins 0]"
  }
  set feed   [expr {$feed_sum / $feed_count}]
  set target [expr {$feed - $macro_lead}]

  # Netlist edits go through the timer from here on, so that the parasitics
  # estimate follows them
  set taps [tree_nets [expr {$clock eq "clk_core" ? $root_net : $port_net(clk_fabric)}]]
  set tap  [pick_tap $taps $x $y $target]
  foreach pin $clock_pins {
    connect_pin [$tap getName] $pin
  }
  estimate_parasitics -placement
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $clock_pins] -location $location \
    -buffer_name clkbuf_macro_$group_index -net_name clknet_macro_$group_index
  set buffer_input [driver_of [lindex $clock_pins 0]]/A
  set input [[sta::sta_to_db_inst [get_cells [driver_of [lindex $clock_pins 0]]]] findITerm A]

  # Retap a late group, delay an early one
  set arrival [group_arrival $clock_pins]
  for {set round 0} {$round < 3 && $arrival - $target > 10.0} {incr round} {
    set next [pick_tap $taps $x $y [expr {2 * $target - $arrival}]]
    if {$next eq [$input getNet]} {
      break
    }
    disconnect_pin [[$input getNet] getName] $buffer_input
    connect_pin [$next getName] $buffer_input
    set arrival [group_arrival $clock_pins]
  }
  set tap [$input getNet]
  set stages 0
  if {$target - $arrival > 10.0} {
    set stages [add_delay $buffer_input [expr {$target - $arrival}] $location clkbuf_macro_${group_index}_delay]
    set arrival [group_arrival $clock_pins]
  }
  lappend macro_report [format "%-10s %-48s feed %6.1f  macro %6.1f  lead %5.1f ps  tap %s + %d" \
    $clock [lindex $clock_pins 0] $feed $arrival [expr {$feed - $arrival}] [$tap getName] $stages]
  incr group_index
}
foreach line $macro_report {
  utl::report $line
}
write_db $out_dir/5_2_tree.odb

# ----------------------------------------------------------------------------
# Nets across the lanes
# ----------------------------------------------------------------------------
# No top net can cross a lane. The lane closes M1 to M6, and the top's M7
# over it holds only straps and reserved tracks. Cells that the placer and
# the tree leave in the channels and margins are fine on their own, but a
# net between two of these bands can only go round through a strip, and the
# global router gave each such net 128 gcells of overflow a lane instead.
# The cells of such a net outside the band that would cost most to empty
# are moved just inside the nearer strip, from where every band is reached.
# A cell within 5 um of a strip counts as in it, since legalization can
# leave a moved cell there.
set lane_x0   [expr {[tcl::mathfunc::min {*}[lmap inst $lanes {[$inst getBBox] xMin}]] + round(5.0 * $dbu)}]
set lane_x1   [expr {[tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] xMax}]] - round(5.0 * $dbu)}]
set lane_tops [lmap inst $lanes {[$inst getBBox] yMax}]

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

set crossing_tree [separate_bands $block 1]
utl::info FLW 205 "$crossing_tree nets across the lanes after the trees, their outlying cells moved to the strips"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
source constraints/sgw.sdc
source constraints/sgw_scan.sdc

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired with scan enable and test mode held at 0, as in
# placement: their shift paths are timed at 100 MHz. The repair is left out
# while the lane views come from the placed lane. Their clock-to-output arcs
# carry the whole unbuffered lane clock, 6,345 endpoints then fail after the
# trees, and the repair had not finished its first move in 26 minutes, nor
# with a cap of 100 moves in 10.
set test_ports [get_ports {scan_en test_mode}]
if {!$folded_views} {
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin 10
  unset_case_analysis $test_ports
} else {
  utl::warn FLW 208 "setup repair left out, the lane views hold no clock tree"
}

# Hold at FF, with both free so that shift paths are repaired too
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# Repair adds cells in the bands too, so they are separated once more
set crossing_repair [separate_bands $block 1]
detailed_placement
set crossing_final [separate_bands $block 0]
if {$crossing_final} {
  separate_bands $block 1
  detailed_placement
  set crossing_final [separate_bands $block 0]
}
optimize_mirroring
check_placement -verbose
utl::info FLW 206 "$crossing_repair nets across the lanes after repair, $crossing_final after legalization"
if {$crossing_final} {
  utl::warn FLW 207 "$crossing_final nets still cross a lane, global routing will show them as overflow"
}
write_db $out_dir/5_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

proc slack_line {label} {
  return [format "%-26s setup SS %7.1f / %10.1f ps   hold FF %7.1f / %9.1f ps" $label \
    [expr {[sta::worst_slack_scene SS max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd SS max] * 1e12}] \
    [expr {[sta::worst_slack_scene FF min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd FF min] * 1e12}]]
}

set timing_report $out_dir/reports/5_cts.txt
set report [open $timing_report w]
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk_core clk_fabric} {
  foreach corner {SS FF} {
    set arrivals {}
    dict for {pin corners} [dict get $registers $clock] {
      lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-10s %s insertion %6.1f ps, registers %6.1f to %6.1f ps, skew %5.1f ps" \
      $clock $corner [mean_clock_arrival $clock $corner] $low $high [expr {$high - $low}]]
  }
}
foreach corner {SS FF} {
  set register_mean [mean_clock_arrival clk_core $corner]
  foreach inst $lanes {
    set arrival [corner_arrival [sta_name $inst]/clk_core clk_core $corner]
    puts $report [format "%-10s %s pin %6.1f ps, lead %6.1f ps on lane insertion %6.1f ps, error %6.1f ps" \
      [sta_name $inst] $corner $arrival [expr {$register_mean - $arrival}] $lane_insertion($corner) \
      [expr {$register_mean - $arrival - $lane_insertion($corner)}]]
  }
}
puts $report [format "delay buffers              %d ahead of the register tree, %s on lane branches" \
  $register_delay [join $lane_delay {, }]]
puts $report [format "hold buffers               %d" $hold_buffers]
puts $report [format "nets across lanes          %d after the trees, %d after repair, %d final" \
  $crossing_tree $crossing_repair $crossing_final]
puts $report [slack_line "flow, scan free"]
set_case_analysis 0 $test_ports
puts $report [slack_line "sign-off, scan held at 0"]
close $report
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 5 \
  -endpoint_path_count 1 -format end -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1}
unset_case_analysis $test_ports
set report [open $timing_report a]
foreach line $macro_report {
  puts $report $line
}
close $report
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $timing_report {report_clock_skew -setup -scenes SS}
tee -quiet -append -file $timing_report {report_clock_skew -hold -scenes FF}
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 3 \
  -format full_clock_expanded -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
  -format full_clock_expanded -digits 1}
tee -quiet -file $out_dir/reports/5_cts_tree.txt {report_cts}
