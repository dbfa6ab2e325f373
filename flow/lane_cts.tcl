# ============================================================================
# lane_cts.tcl : lane clock tree, macro clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)

read_db $out_dir/4_place.odb
set_dont_use $kit_dont_use
source $kit_rc_tcl
read_sdc constraints/sgw_lane.sdc
read_sdc constraints/sgw_lane_scan.sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# The kit estimates clock wires at 51 ohm/um, the tree runs on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parity macro clocks off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, which misses
# the registers by up to 150 ps. They are hung on the register tree below.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $macros] != 8} {
  error "lane_cts: [llength $macros] parity macros, 8 expected"
}
set clock_net [$block findNet clk_core]
foreach entry $macros {
  set iterm [[lindex $entry 1] findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "lane_cts: [[lindex $entry 1] getName] is not clocked by clk_core"
  }
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -distance_between_buffers 80 -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clocks on the register tree
# ----------------------------------------------------------------------------
# Each facing pair gets one buffer in its gap, fed from the tap of the register
# tree that lands its clock 50 ps ahead of the registers that feed it. This
# covers the macros' 55 ps input hold check without delay cells in the loop.
set macro_lead 50.0

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Nets below a clock net through buffers, each with its driver
proc buffered_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output $inst]
        lappend pending $output
      }
    }
  }
  return $nets
}

# Names for the timer, which takes brackets without the database's escapes
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Long tree wires
# ----------------------------------------------------------------------------
# A tree buffer more than 60 um from the driver of its net gets a repeater
# halfway along. In the fourth pass one leaf sat 125 um from its driver and
# took 53 ps of wire at FF with a 161 ps edge on the routed wires. A wire's
# delay does not scale with the corner as the cells' does, so that leaf,
# balanced at SS, clocked 43 ps late at FF and its input registers missed
# hold.
set repeat_distance 60.0
set repeaters {}
foreach entry [buffered_nets $clock_net] {
  lassign $entry net driver
  lassign [[$driver findITerm Y] getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $repeat_distance} {
      lappend repeaters [list [sta_name [$iterm getInst]]/A [expr {($x0 + $x1) / 2.0 / $dbu}] \
        [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
  }
}
foreach repeater $repeaters {
  lassign $repeater pin x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name clkbuf_repeat -net_name clknet_repeat
}
estimate_parasitics -placement
utl::report "long tree wires: [llength $repeaters] repeaters"

# Register tree nets, down to the clock gates
set tree_nets [buffered_nets $clock_net]

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Nearest tap to a target arrival
proc pick_tap {tree_nets x y target} {
  set best {}
  foreach entry $tree_nets {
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

proc pair_arrival {clock_pins} {
  estimate_parasitics -placement
  set arrival 0.0
  foreach pin $clock_pins {
    set arrival [expr {$arrival + [pin_arrival $pin] / [llength $clock_pins]}]
  }
  return $arrival
}

# Mean clock arrival of the registers that feed a macro pair
proc pair_feed {pair_macros} {
  set input_pins {}
  foreach inst $pair_macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend input_pins [sta_name $inst]/[[$iterm getMTerm] getName]
      }
    }
  }
  set feed_sum   0.0
  set feed_count 0
  foreach pin [get_fanin -to [get_pins $input_pins] -flat -startpoints_only] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set feed_sum [expr {$feed_sum + [get_property $pin arrival_max_rise]}]
      incr feed_count
    }
  }
  if {$feed_count == 0} {
    error "lane_cts: no registers feed macro [sta_name [lindex $pair_macros 0]]"
  }
  return [expr {$feed_sum / $feed_count}]
}

set macros [lsort -integer -index 0 $macros]
set macro_report {}
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_macros [list [lindex $macros [expr {2 * $pair}] 1] [lindex $macros [expr {2 * $pair + 1}] 1]]

  # Target from the registers that feed the pair
  set feed   [pair_feed $pair_macros]
  set target [expr {$feed - $macro_lead}]

  # Buffer at the middle of the two clock pins
  set x 0
  set y 0
  set clock_pins {}
  foreach inst $pair_macros {
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4}]
    lappend clock_pins [sta_name $inst]/clk
  }
  # Netlist edits go through the timer from here on, so that the parasitics
  # estimate follows them
  set tap [pick_tap $tree_nets $x $y $target]
  foreach pin $clock_pins {
    connect_pin [$tap getName] $pin
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $clock_pins] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_macro_$pair -net_name clknet_macro_$pair
  set buffer [[[[lindex $pair_macros 0] findITerm clk] getNet] getFirstOutput]
  set buffer [$buffer getInst]
  set buffer_input [sta_name $buffer]/A

  # Retap a late pair, delay an early one
  set input [$buffer findITerm A]
  set arrival [pair_arrival $clock_pins]
  for {set round 0} {$round < 3 && $arrival - $target > 10.0} {incr round} {
    set next [pick_tap $tree_nets $x $y [expr {2 * $target - $arrival}]]
    if {$next eq [$input getNet]} {
      break
    }
    disconnect_pin [[$input getNet] getName] $buffer_input
    connect_pin [$next getName] $buffer_input
    set arrival [pair_arrival $clock_pins]
  }
  set tap [$input getNet]
  set stages 0
  while {$target - $arrival > 10.0 && $stages < 6} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $buffer_input] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_macro_${pair}_delay -net_name clknet_macro_${pair}_delay
    set buffer [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set buffer_input [sta_name $buffer]/A
    set arrival [pair_arrival $clock_pins]
    incr stages
  }
  lappend macro_report [format "pair %d  %-30s feed %6.1f  macro %6.1f  lead %5.1f ps  tap %s + %d" \
    $pair [sta_name [lindex $pair_macros 0]] $feed $arrival [expr {$feed - $arrival}] [$tap getName] $stages]
}
foreach line $macro_report {
  utl::report $line
}

# ----------------------------------------------------------------------------
# Gated branches and leaf nets
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches against the register tree only
# coarsely, and the leaves of its register tree spread by over 100 ps. Each
# clock gate branch and each leaf net of ungated registers is moved onto the
# mean register arrival at SS. An early branch gets delay stages at its head,
# a late one is moved to an earlier tap.
set branch_tolerance 10.0
set macro_tolerance  6.0
set stage_delay      18.0
set delay_stage_cell BUFx4f_ASAP7_75t_L
set tap_radius       80.0

proc iterm_name {iterm} {
  return [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

proc distance {first second} {
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Loads of a clock net and of the buffers below it
proc clock_loads {net} {
  set loads {}
  foreach entry [concat [list [list $net {}]] [buffered_nets $net]] {
    foreach iterm [input_loads [lindex $entry 0]] {
      if {![is_buffer [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# First pin of a branch, up through buffers that feed nothing else
proc branch_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [input_loads $net]] != 1} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc below_head {head} {
  set below {}
  set inst [$head getInst]
  if {[is_buffer $inst]} {
    set output [[$inst findITerm Y] getNet]
    dict set below $output 1
    foreach entry [buffered_nets $output] {
      dict set below [lindex $entry 0] 1
    }
  }
  return $below
}

# Register latency at SS, midway between early and late as sign-off takes it
proc register_latencies {} {
  estimate_parasitics -placement
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    dict set latencies [get_full_name $pin] [sta::time_sta_ui [dict get $corners SS]]
  }
  return $latencies
}

proc mean_of {latencies pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get $latencies $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set latencies [register_latencies]
set mean_before [mean_of $latencies [dict keys $latencies]]

# Sinks far from their leaf buffer
# The builder's clusters span 50 um, so a sink more than 40 um from its
# buffer was put in a far cluster. It is moved to the nearest leaf net of its
# own gate or of the ungated tree, to keep its clock pin slew down.
set far_limit 40.0
set roots [list $clock_net]
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
set moved_sinks {}
foreach root $roots {
  set sinks {}
  set leaves {}
  foreach iterm [clock_loads $root] {
    if {[dict exists $latencies [iterm_name $iterm]]} {
      lappend sinks $iterm
      dict set leaves [$iterm getNet] 1
    }
  }
  foreach iterm $sinks {
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set best $net
    set best_distance [distance $iterm [$net getFirstOutput]]
    if {$best_distance <= $far_limit} {
      continue
    }
    foreach leaf [dict keys $leaves] {
      set leaf_distance [distance $iterm [$leaf getFirstOutput]]
      if {$leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    if {$best ne $net} {
      lappend moved_sinks [format "sink %-36s %5.1f um from %s, now %5.1f um from %s" [iterm_name $iterm] \
        [distance $iterm [$net getFirstOutput]] [$net getName] $best_distance [$best getName]]
      $iterm disconnect
      $iterm connect $best
    }
  }
}

# Branches: clock gates, ungated leaf nets, macro pairs
set branches {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set registers {}
    foreach iterm [clock_loads [[$inst findITerm GCLK] getNet]] {
      if {[dict exists $latencies [iterm_name $iterm]]} {
        lappend registers [iterm_name $iterm]
      }
    }
    lappend branches [list gate [sta_name $inst] [$inst findITerm CLK] $registers]
  }
}
foreach entry [buffered_nets $clock_net] {
  lassign $entry net driver
  set registers {}
  foreach iterm [input_loads $net] {
    if {[dict exists $latencies [iterm_name $iterm]]} {
      lappend registers [iterm_name $iterm]
    }
  }
  if {[llength $registers]} {
    lappend branches [list leaf [$net getName] [$driver findITerm A] $registers]
  }
}
set pair_drivers {}
foreach entry $macros {
  set driver [[[[lindex $entry 1] findITerm clk] getNet] getFirstOutput]
  dict lappend pair_drivers $driver [lindex $entry 1]
}
dict for {driver pair_insts} $pair_drivers {
  lappend branches [list pair [sta_name [lindex $pair_insts 0]] [[$driver getInst] findITerm A] $pair_insts]
}

# Taps: nets of the ungated tree that drive no register or macro and lie
# outside every branch
proc branch_taps {} {
  set fixed {}
  foreach branch $::branches {
    set fixed [dict merge $fixed [below_head [branch_head [lindex $branch 2]]]]
  }
  set taps {}
  foreach entry [buffered_nets $::clock_net] {
    set net [lindex $entry 0]
    if {[dict exists $fixed $net]} {
      continue
    }
    set usable 1
    foreach iterm [input_loads $net] {
      if {[dict exists $::latencies [iterm_name $iterm]] || [[$iterm getInst] isBlock]} {
        set usable 0
        break
      }
    }
    if {$usable} {
      lappend taps $entry
    }
  }
  return $taps
}

# Offset of a branch from its target, late positive. Arrivals are taken as
# the branches move, since each move changes the load of the nets it leaves.
proc branch_offset {branch} {
  lassign $branch kind name head members
  if {$kind ne "pair"} {
    return [expr {[branch_arrival $branch] - $::reference}]
  }
  return [expr {[branch_arrival $branch] - ([pair_feed $members] - $::macro_lead)}]
}

# Mean clock arrival of a branch's registers or macros
proc branch_arrival {branch} {
  lassign $branch kind name head members
  if {$kind eq "pair"} {
    set members [lmap inst $members {string cat [sta_name $inst]/clk}]
  }
  set arrival 0.0
  foreach pin $members {
    set arrival [expr {$arrival + [pin_arrival $pin]}]
  }
  return [expr {$arrival / [llength $members]}]
}

# A late branch gets a buffer beside an earlier tap, so that the tap's own
# loads barely change. A buffer at the head also loses its slow input edge
# and comes out faster by about the excess over a stage.
proc move_earlier {head offset} {
  set pin [iterm_name $head]
  set target [expr {[pin_arrival $pin] - $offset}]
  set inst [$head getInst]
  if {[is_buffer $inst]} {
    set excess [expr {[pin_arrival [sta_name $inst]/Y] - [pin_arrival $pin] - $::stage_delay}]
    set target [expr {$target + max(0.0, $excess)}]
  }
  lassign [$head getAvgXY] found x y
  set taps {}
  foreach entry [branch_taps] {
    lassign $entry net driver
    if {$net ne [$head getNet] && [distance $head [$net getFirstOutput]] <= $::tap_radius} {
      lappend taps $entry
    }
  }
  set tap [pick_tap $taps $x $y $target]
  if {$tap eq ""} {
    return "no earlier tap"
  }
  set old [$head getNet]
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin] \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name clkbuf_branch -net_name clknet_branch
  set input [[[[$head getNet] getFirstOutput] getInst] findITerm A]
  $input disconnect
  $input connect $tap

  # Only the two nets are estimated again, as a stale estimate of the net
  # left behind misleads the moves that follow and a full one takes 10 s
  foreach net [list $old $tap] {
    if {[$net getFirstOutput] ne "NULL"} {
      ::est::estimate_parasitic_net [get_nets -of_objects [get_pins [iterm_name [$net getFirstOutput]]]]
    }
  }
  sta::delays_invalid

  # A move that leaves the branch no earlier is taken back. One that lands
  # early is left to the delay stages that follow.
  set after [expr {[pin_arrival $pin] - $target}]
  if {$after >= $offset} {
    set buffer [$input getInst]
    $input disconnect
    $input connect $old
    remove_stage $buffer
    ::est::estimate_parasitic_net [get_nets -of_objects [get_pins [iterm_name [$tap getFirstOutput]]]]
    sta::delays_invalid
    return [format "tap %s undone (%.1f ps off)" [$tap getName] $after]
  }
  return "tap [$tap getName]"
}

# A stage put in by the balancing is taken out again: its loads go back to
# the net that feeds it
proc remove_stage {buffer} {
  set input_net  [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  ::est::estimate_parasitic_net [get_nets -of_objects [get_pins [iterm_name [$input_net getFirstOutput]]]]
  sta::delays_invalid
}

# Delay stages at the top of a branch until it is within half a stage. Each
# stage stands beside the pin that it drives and drives that one pin alone,
# so it is a BUFx4f: the branches of the output slots start at the same
# gates, and 36 BUFx12f stages of theirs stacked in about 15 um2 set the
# lane's worst rail drop (4.00 mV VSS, 0.572% at the workload's activity). A stage that leaves the branch
# further from its goal than before (the clone of the header gate went from
# 35 ps early to 141 ps late on one stage in the third pass) is taken out,
# and the branch stays as it was.
proc move_later {branch goal} {
  set head [lindex $branch 2]
  set stage $::stage_delay
  set stages 0
  set arrival [branch_arrival $branch]
  while {$stages < 6 && $goal - $arrival > $stage / 2} {
    set top_iterm [branch_head $head]
    set top [iterm_name $top_iterm]
    lassign [$top_iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::delay_stage_cell -load_pins [get_pins $top] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clkbuf_branch -net_name clknet_branch
    set next [branch_arrival $branch]
    if {abs($next - $goal) >= abs($goal - $arrival)} {
      remove_stage [[[$top_iterm getNet] getFirstOutput] getInst]
      utl::report [format "stage at %s undone: %.1f ps from the goal, was %.1f" $top \
        [expr {$next - $goal}] [expr {$arrival - $goal}]]
      break
    }
    set stage [expr {$next - $arrival}]
    set arrival $next
    incr stages
  }
  return $stages
}

proc move_branch {branch pass} {
  lassign $branch kind name head
  set offset [branch_offset $branch]
  set tolerance [expr {$kind eq "pair" ? $::macro_tolerance : $::branch_tolerance}]
  if {abs($offset) <= $tolerance} {
    return 0
  }
  set goal [expr {[branch_arrival $branch] - $offset}]
  set actions {}
  if {$offset > 0} {
    lappend actions [move_earlier [branch_head $head] $offset]
  }
  set stages [move_later $branch $goal]
  if {$stages} {
    lappend actions "+$stages"
  }
  set action [join $actions ", "]
  dict lappend ::branch_moves $name $action
  utl::report [format "pass %d  %-4s %-40s %6.1f ps  %s" $pass $kind $name $offset $action]
  return [expr {$action ne "no earlier tap"}]
}

set branch_before {}
foreach branch $branches {
  lassign $branch kind name head members
  if {$kind ne "pair"} {
    dict set branch_before $name [mean_of $latencies $members]
  }
}
set branch_moves {}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set reference 0.0
  foreach pin [dict keys $latencies] {
    set reference [expr {$reference + [pin_arrival $pin]}]
  }
  set reference [expr {$reference / [dict size $latencies]}]
  set moved 0
  foreach branch $branches {
    if {[lindex $branch 0] ne "pair"} {
      incr moved [move_branch $branch $pass]
    }
  }
  estimate_parasitics -placement
  foreach branch $branches {
    if {[lindex $branch 0] eq "pair"} {
      incr moved [move_branch $branch $pass]
    }
  }
  if {!$moved} {
    break
  }
}
set latencies [register_latencies]
set register_mean [mean_of $latencies [dict keys $latencies]]

# Branch table, with the macro lines rewritten
set branch_report [list [format "register mean SS        %7.1f ps before, %.1f ps after" $mean_before $register_mean]]
set macro_report {}
set pair 0
foreach branch $branches {
  lassign $branch kind name head members
  if {$kind eq "pair"} {
    set feed [pair_feed $members]
    set arrival [expr {$feed - $macro_lead + [branch_offset $branch]}]
    set head [branch_head $head]
    set stages [expr {[dict size [below_head $head]] - 1}]
    lappend macro_report [format "pair %d  %-30s feed %6.1f  macro %6.1f  lead %5.1f ps  tap %s + %d" \
      $pair $name $feed $arrival [expr {$feed - $arrival}] [[$head getNet] getName] $stages]
    incr pair
    continue
  }
  set after [mean_of $latencies $members]
  set actions [expr {[dict exists $branch_moves $name] ? [join [dict get $branch_moves $name] ", "] : "-"}]
  if {$kind eq "gate" || $actions ne "-"} {
    lappend branch_report [format "%-4s %-40s regs %4d  arrival %6.1f -> %6.1f  offset %6.1f -> %6.1f ps  %s" \
      $kind $name [llength $members] [dict get $branch_before $name] $after \
      [expr {[dict get $branch_before $name] - $mean_before}] [expr {$after - $register_mean}] $actions]
  }
}
set branch_report [concat $branch_report $moved_sinks]
foreach line [concat $branch_report $macro_report] {
  utl::report $line
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc constraints/sgw_lane.sdc
read_sdc constraints/sgw_lane_scan.sdc

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# The read-modify-write loop of each macro (rd_out, initialize gate and XOR to
# wd_in) stays as built, so that no repair buffer lands inside it
proc loop_pins {macros} {
  set pins {}
  foreach entry $macros {
    set name [sta_name [lindex $entry 1]]
    set forward {}
    foreach pin [get_fanout -from [get_pins $name/rd_out*] -flat] {
      dict set forward [get_full_name $pin] 1
    }
    foreach pin [get_fanin -to [get_pins $name/wd_in*] -flat] {
      if {[dict exists $forward [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set loop_cells {}
foreach cell [get_cells -of_objects [loop_pins $macros]] {
  dict set loop_cells [get_full_name $cell] 1
}
set loop_nets [get_nets -of_objects [loop_pins $macros]]
set_dont_touch $loop_nets
utl::report "loop: [llength $loop_nets] nets held, [dict size $loop_cells] cells"

# Slew and load margins as in placement
repair_design -slew_margin 20 -cap_margin 20

repair_timing -setup -setup_margin 10

# Hold at FF, with 6 ps kept because flat timing at the top reads a block's
# hold a few ps worse than the block alone
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 6
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
unset_dont_touch $loop_nets

foreach cell [get_cells -of_objects [loop_pins $macros]] {
  if {![dict exists $loop_cells [get_full_name $cell]] && [string match {BUF*} [get_property $cell ref_name]]} {
    error "lane_cts: buffer [get_full_name $cell] inside a read-modify-write loop"
  }
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
# Buffers and flops added since the grid was built get their supplies
global_connect
write_db $out_dir/5_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Worst read-modify-write loop, rd_out to wd_in of the same macro
set loop_setup {}
set loop_hold  {}
foreach entry $macros {
  set name [sta_name [lindex $entry 1]]
  foreach {side corner} {max SS min FF} {
    set ends [find_timing_paths -from [get_pins $name/rd_out*] -to [get_pins $name/wd_in*] \
      -path_delay $side -scenes $corner]
    if {![llength $ends]} {
      error "lane_cts: no loop path through $name"
    }
    set slack [expr {[get_property [lindex $ends 0] slack]}]
    set worst [expr {$side eq "max" ? "loop_setup" : "loop_hold"}]
    if {![llength [set $worst]] || $slack < [lindex [set $worst] 0]} {
      set $worst [list $slack $name]
    }
  }
}

# Register arrivals and spread
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
foreach corner {SS FF} {
  set arrivals {}
  dict for {pin corners} $registers {
    lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean($corner) [mean_clock_arrival clk_core $corner]
  set spread($corner) [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set timing_report $out_dir/5_cts_timing.txt
set report [open $timing_report w]
foreach corner {SS FF} {
  lassign $spread($corner) low high
  puts $report [format "insertion delay %s     %7.1f ps, registers %.1f to %.1f ps, skew %.1f ps" \
    $corner $mean($corner) $low $high [expr {$high - $low}]]
}
puts $report [format "setup WNS SS           %7.1f ps" [expr {[sta::worst_slack_scene SS max] * 1e12}]]
puts $report [format "setup TNS SS           %7.1f ps" [expr {[sta::total_negative_slack_scene_cmd SS max] * 1e12}]]
puts $report [format "hold WNS FF            %7.1f ps" [expr {[sta::worst_slack_scene FF min] * 1e12}]]
puts $report [format "hold TNS FF            %7.1f ps" [expr {[sta::total_negative_slack_scene_cmd FF min] * 1e12}]]
puts $report [format "hold buffers           %7d" $hold_buffers]
puts $report [format "loop setup SS          %7.1f ps (%s)" {*}$loop_setup]
puts $report [format "loop hold FF           %7.1f ps (%s)" {*}$loop_hold]
foreach line [concat $macro_report $branch_report] {
  puts $report $line
}

# Port registers as sign-off finds them in func mode, where scan_en and
# test_mode are held
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]]/CLK 1
}
foreach pin [get_fanin -to [get_ports {lin_ready lout_* lev_* scan_out*}] -flat -startpoints_only] {
  dict set port_registers [get_full_name $pin] 1
}
foreach corner {SS FF} {
  set worst {0.0 -}
  set over 0
  set count 0
  dict for {pin corners} $registers {
    set name [get_full_name $pin]
    if {![dict exists $port_registers $name]} {
      continue
    }
    set offset [expr {abs([sta::time_sta_ui [dict get $corners $corner]] - $mean($corner))}]
    if {$offset > [lindex $worst 0]} {
      set worst [list $offset $name]
    }
    if {$offset > 30.0} {
      incr over
    }
    incr count
  }
  puts $report [format "port registers %s      %7d, worst %.1f ps from the mean (%s), %d over 30 ps" \
    $corner $count {*}$worst $over]
}
close $report

tee -quiet -append -file $timing_report {report_clock_skew -setup -scenes SS}
tee -quiet -append -file $timing_report {report_clock_skew -hold -scenes FF}
tee -quiet -append -file $timing_report {report_clock_latency -scenes SS}
tee -quiet -append -file $timing_report {report_clock_latency -scenes FF}
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -from [get_pins [lindex $loop_setup 1]/rd_out*] \
  -to [get_pins [lindex $loop_setup 1]/wd_in*] -scenes SS -format full_clock_expanded -digits 1 >> $timing_report
tee -quiet -append -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 3 \
  -format full_clock_expanded -digits 1}
tee -quiet -file $out_dir/5_cts_tree.txt {report_cts}
