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

# Register tree nets, down to the clock gates
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend tree_nets [list $output $inst]
      lappend pending $output
    }
  }
}

# Names for the timer, which takes brackets without the database's escapes
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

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

set macros [lsort -integer -index 0 $macros]
set macro_report {}
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_macros [list [lindex $macros [expr {2 * $pair}] 1] [lindex $macros [expr {2 * $pair + 1}] 1]]

  # Target from the registers that feed the pair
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
    error "lane_cts: no registers feed macro pair $pair"
  }
  set feed   [expr {$feed_sum / $feed_count}]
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
foreach line $macro_report {
  puts $report $line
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
