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

proc iterm_name {iterm} {
  return [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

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
# One register tree a strip
# ----------------------------------------------------------------------------
# Placement's repair buffers a clock net as a long wire. Those buffers go,
# and each clock's registers and gates are split between a root buffer in
# the west strip and one in the east strip, so that the builder makes one
# tree over each strip. Built over the whole die, the tree's branch buffers
# stood over the lanes and were legalized into the channels, and nets between
# two channels had to go round through a strip. The east root stands at the
# middle of the die's height, where the middle channel runs, so the trunk
# between the two roots runs along that channel.
proc placement_clock_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found [sta_name $inst]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}
set placement_buffers {}
foreach clock {clk_core clk_fabric} {
  lappend placement_buffers {*}[placement_clock_buffers $port_net($clock)]
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
foreach clock {clk_core clk_fabric} {
  if {[llength [placement_clock_buffers $port_net($clock)]]} {
    error "top_cts: buffers left on the $clock port net"
  }
}
utl::info FLW 209 "[llength $placement_buffers] placement buffers taken off the clock nets"

# ----------------------------------------------------------------------------
# Wide clock gates
# ----------------------------------------------------------------------------
# A clock gate whose registers spread over more than 150 um gets a copy for
# each band of about 80 um along that spread, standing among the band's
# registers. The FIFO's pending register (576 flip-flops in a column 286 um
# tall beside the macros) had one gate, and in build E its tree reached the
# registers 197 ps after the registers that feed them at FF, which hold
# repair could not close (RSZ-0064 at -97.5 ps after 10,192 buffers).
set split_span 150.0
set split_band 80.0
set split_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  set buffered 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$buffered || [llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height)}]
  if {$span <= $split_span} continue

  set axis [expr {$height >= $width ? 2 : 1}]
  set sinks [lsort -real -index $axis $sinks]
  set bands [expr {int(ceil($span / $split_band))}]
  set count [llength $sinks]
  set master [$inst getMaster]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $sinks [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set middle [[lindex $members [expr {[llength $members] / 2}] 0] getInst]
    if {$band == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master [$inst getName]_band$band]
      set net  [odb::dbNet_create $block [$gated getName]_band$band]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "GCLK"} {
          [$gate findITerm GCLK] connect $net
        } elseif {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
          [$gate findITerm $pin] connect [$iterm getNet]
        }
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $gate setLocation {*}[$middle getLocation]
    $gate setPlacementStatus PLACED
  }
  lappend split_gates [format "%s: %d registers over %.1f um, %d gates" [$inst getName] $count $span $bands]
}
foreach line $split_gates {
  utl::info FLW 213 $line
}

# The builder skips a listed net whose driver is one of its own buffers
# (CTS-0105), so the strip roots are another size
set strip_buffer BUFx16f_ASAP7_75t_L
set die      [$block getDieArea]
set die_mid  [expr {([$die xMin] + [$die xMax]) / 2}]
set die_half [expr {([$die yMin] + [$die yMax]) / 2}]
set strip_roots {}
set tree_nets {}
foreach clock {clk_core clk_fabric} {
  set side_pins [dict create west {} east {}]
  foreach iterm [$port_net($clock) getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend side_pins [expr {$x < $die_mid ? "west" : "east"}] [list [iterm_name $iterm] $x $y]
  }
  dict for {side entries} $side_pins {
    if {![llength $entries]} continue
    set x 0.0
    set y 0.0
    foreach entry $entries {
      set x [expr {$x + [lindex $entry 1] / double([llength $entries])}]
      set y [expr {$y + [lindex $entry 2] / double([llength $entries])}]
    }
    if {$side eq "east"} {
      set y $die_half
    }
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set first_pin [lindex $entries 0 0]
    insert_buffer -buffer_cell $strip_buffer -load_pins [get_pins [lmap entry $entries {lindex $entry 0}]] \
      -location $location -buffer_name strip_${clock}_$side -net_name strip_${clock}_$side
    # The names that insert_buffer gave, which carry a number
    set side_root($clock,$side) [driver_of $first_pin]

    # Below the side's root, one tree for the registers and one for the clock
    # gates, so that the gates can be fed ahead of the registers
    set groups [dict create regs {} gates {}]
    foreach entry $entries {
      set pin [lindex $entry 0]
      dict lappend groups [expr {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] ? "gates" : "regs"}] $pin
    }
    dict for {group pins} $groups {
      if {![llength $pins]} continue
      insert_buffer -buffer_cell $strip_buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name strip_${clock}_${side}_$group -net_name strip_${clock}_${side}_$group
      set group_root($clock,$side,$group) [driver_of [lindex $pins 0]]
      set group_inst [sta::sta_to_db_inst [get_cells $group_root($clock,$side,$group)]]
      lappend tree_nets [[[$group_inst findITerm Y] getNet] getName]
    }
    lappend strip_roots [format "%s %s: %d registers and %d gates, root at (%.1f, %.1f)" $clock $side \
      [llength [dict get $groups regs]] [llength [dict get $groups gates]] {*}$location]
  }
}

# The trunk to each east root runs west along the middle channel, with a
# repeater every 80 um
set trunk_repeaters 0
foreach clock {clk_core clk_fabric} {
  if {![info exists side_root($clock,east)] || ![info exists side_root($clock,west)]} continue
  set east [sta::sta_to_db_inst [get_cells $side_root($clock,east)]]
  set west [sta::sta_to_db_inst [get_cells $side_root($clock,west)]]
  set head [sta_name $east]/A
  set x [expr {[lindex [$east getLocation] 0] / $dbu - 80.0}]
  set stop [expr {[lindex [$west getLocation] 0] / $dbu + 40.0}]
  set k 0
  while {$x > $stop} {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $head] -location [list $x [expr {$die_half / $dbu}]] \
      -buffer_name clkbuf_${clock}_trunk_$k -net_name clknet_${clock}_trunk_$k
    set head [driver_of $head]/A
    set x [expr {$x - 80.0}]
    incr k
    incr trunk_repeaters
  }
}
lappend strip_roots "$trunk_repeaters trunk repeaters"
foreach line $strip_roots {
  utl::info FLW 210 $line
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The builder makes no tree below a net that a buffer drives unless it is
# listed, and then only for the listed nets: the register and gate nets of
# each strip and every clock gate's output. It does not balance one listed
# tree against another, which the branch step below does.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
utl::info FLW 211 "[llength $tree_nets] clock nets get a tree"
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -clk_nets [join $tree_nets { }] \
  -sink_clustering_enable -distance_between_buffers 80 -repair_clock_nets

write_db $out_dir/5_1_cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Nets across the lanes
# ----------------------------------------------------------------------------
# This runs before the branches are balanced, since it moves tree buffers
# and registers. The bands and the moves are in top_bands.tcl.
source [file join [file dirname [info script]] top_bands.tcl]
band_setup $lanes

set crossing_tree [separate_bands $block 1]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches and leaf nets
# ----------------------------------------------------------------------------
# The builder balances none of the listed trees against another. For each
# clock and strip, the earlier of the register tree and the gate tree is
# delayed at its root, then the earlier strip; then each clock gate branch
# and each leaf net of the register trees is delayed towards the latest
# branch, at SS. Branches are only ever delayed: moving late ones to earlier
# taps made the moves chase each other (the spread grew from 270 to 460 ps).
set branch_tolerance 10.0
set stage_delay      18.0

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
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output $inst]
        lappend pending $output
      }
    }
  }
  return $nets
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

# Register latencies at SS of one clock, midway between early and late as
# sign-off takes them
proc register_latencies {clock} {
  estimate_parasitics -placement
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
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



proc branch_arrival {branch} {
  set members [lindex $branch 3]
  set arrival 0.0
  foreach pin $members {
    set arrival [expr {$arrival + [pin_arrival $pin]}]
  }
  return [expr {$arrival / [llength $members]}]
}


# Delay stages at the top of a branch until it is within half a stage
proc move_later {branch goal} {
  set head [lindex $branch 2]
  lassign [$head getAvgXY] found x y
  set stage $::stage_delay
  set stages 0
  set arrival [branch_arrival $branch]
  while {$stages < 8 && $goal - $arrival > $stage / 2} {
    set top [iterm_name [branch_head $head]]
    insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins $top] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clkbuf_branch -net_name clknet_branch
    set next [branch_arrival $branch]
    set stage [expr {max(5.0, $next - $arrival)}]
    set arrival $next
    incr stages
  }
  return $stages
}


set balance_report {}
foreach clock {clk_core clk_fabric} {
  set balance_root $port_net($clock)
  set latencies [register_latencies $clock]

  # Sinks far from their leaf buffer. As in the lane, a sink more than 40 um
  # from its buffer was put in a far cluster, and it moves to the nearest
  # leaf net of its own gate or of its strip's register tree. In the fourth
  # pass four header store registers hung 80 um from their leaf buffer and
  # read a clock slew of 85 ps at TT against 60.
  set roots {}
  foreach side {west east} {
    if {[info exists group_root($clock,$side,regs)]} {
      lappend roots [[[sta::sta_to_db_inst [get_cells $group_root($clock,$side,regs)]] findITerm Y] getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  set moved_sinks 0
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
      if {[$net getFirstOutput] eq "NULL" || [distance $iterm [$net getFirstOutput]] <= 40.0} continue
      set best $net
      set best_distance [distance $iterm [$net getFirstOutput]]
      foreach leaf [dict keys $leaves] {
        set leaf_distance [distance $iterm [$leaf getFirstOutput]]
        if {$leaf_distance < $best_distance} {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved_sinks
      }
    }
  }
  lappend balance_report [format "%-10s %d sinks moved to a nearer leaf" $clock $moved_sinks]
  estimate_parasitics -placement
  set latencies [register_latencies $clock]
  set mean_before [mean_of $latencies [dict keys $latencies]]
  set spread_before [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - [tcl::mathfunc::min {*}[dict values $latencies]]}]

  # Registers of a side's register tree and of its gates
  proc side_registers {clock side group} {
    if {![info exists ::group_root($clock,$side,$group)]} {
      return {}
    }
    set net [[[sta::sta_to_db_inst [get_cells $::group_root($clock,$side,$group)]] findITerm Y] getNet]
    set pins {}
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
          if {[dict exists $::latencies [iterm_name $load]]} {
            lappend pins [iterm_name $load]
          }
        }
      } elseif {[dict exists $::latencies [iterm_name $iterm]]} {
        lappend pins [iterm_name $iterm]
      }
    }
    return $pins
  }
  proc pins_mean {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  # The earlier of each side's two trees is delayed at its root, then the
  # earlier side
  estimate_parasitics -placement
  set side_means {}
  foreach side {west east} {
    set regs  [side_registers $clock $side regs]
    set gated [side_registers $clock $side gates]
    if {[llength $regs] && [llength $gated]} {
      set gap [expr {[pins_mean $gated] - [pins_mean $regs]}]
      set late [expr {$gap > 0 ? "regs" : "gates"}]
      set root [sta::sta_to_db_inst [get_cells $group_root($clock,$side,$late)]]
      set stages [add_delay [sta_name $root]/A [expr {abs($gap)}] \
        [lmap v [$root getLocation] {expr {$v / double($dbu)}}] clkbuf_${clock}_${side}_$late]
      lappend balance_report [format "%-10s %s: gated registers %+.1f ps from the others, %d stages ahead of the %s" \
        $clock $side $gap $stages $late]
    }
    set all [concat $regs $gated]
    if {[llength $all]} {
      dict set side_means $side [pins_mean $all]
    }
  }
  if {[dict size $side_means] == 2} {
    set gap [expr {[dict get $side_means west] - [dict get $side_means east]}]
    set early [expr {$gap > 0 ? "east" : "west"}]
    set root [sta::sta_to_db_inst [get_cells $side_root($clock,$early)]]
    set stages [add_delay [sta_name $root]/A [expr {abs($gap)}] \
      [lmap v [$root getLocation] {expr {$v / double($dbu)}}] clkbuf_${clock}_$early]
    lappend balance_report [format "%-10s west %+.1f ps from east, %d stages ahead of the %s root" \
      $clock $gap $stages $early]
  }

  # Branches: each clock gate and each leaf net of the register trees. They
  # are only ever delayed, towards the latest branch but no further than 40
  # ps past the mean, so that the moves cannot chase each other.
  set branches {}
  foreach entry [buffered_nets $balance_root] {
    lassign $entry net driver
    set registers {}
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated {}
        foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
          if {[dict exists $latencies [iterm_name $load]]} {
            lappend gated [iterm_name $load]
          }
        }
        if {[llength $gated]} {
          lappend branches [list gate [sta_name $inst] $iterm $gated]
        }
      } elseif {[dict exists $latencies [iterm_name $iterm]]} {
        lappend registers [iterm_name $iterm]
      }
    }
    if {[llength $registers]} {
      lappend branches [list leaf [$net getName] [$driver findITerm A] $registers]
    }
  }
  set branch_moves {}
  set delay_stages 0
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set arrivals [lmap branch $branches {branch_arrival $branch}]
    set mean [mean_of [register_latencies $clock] [dict keys $latencies]]
    set goal [expr {min([tcl::mathfunc::max {*}$arrivals], $mean + 40.0)}]
    utl::report [format "%s pass %d: %d branches, mean %.1f ps, goal %.1f ps" $clock $pass [llength $branches] $mean $goal]
    set moved 0
    foreach branch $branches arrival $arrivals {
      if {$goal - $arrival <= $branch_tolerance} continue
      set stages [move_later $branch $goal]
      if {$stages} {
        dict lappend branch_moves [lindex $branch 1] "+$stages"
        incr delay_stages $stages
        incr moved
      }
    }
    if {!$moved} break
  }
  set latencies [register_latencies $clock]
  set mean_after [mean_of $latencies [dict keys $latencies]]
  set spread_after [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - [tcl::mathfunc::min {*}[dict values $latencies]]}]
  lappend balance_report [format "%-10s registers %5d, %d branches, %d delay stages, mean %6.1f -> %6.1f ps, spread %6.1f -> %6.1f ps at SS" \
    $clock [dict size $latencies] [llength $branches] $delay_stages $mean_before $mean_after $spread_before $spread_after]
  foreach branch $branches {
    lassign $branch kind name head members
    if {$kind eq "gate"} {
      set actions [expr {[dict exists $branch_moves $name] ? [join [dict get $branch_moves $name] ", "] : "-"}]
      lappend balance_report [format "  gate %-56s regs %4d  offset %6.1f ps  %s" $name \
        [llength $members] [expr {[mean_of $latencies $members] - $mean_after}] $actions]
    }
  }
}
foreach line $balance_report {
  utl::report $line
}

# The lanes' hook below delays the register trees at one pin: the clk_core
# port net gets one buffer ahead of both strips
set core_loads [lmap iterm [input_loads $port_net(clk_core)] {iterm_name $iterm}]
if {[llength $core_loads] > 1} {
  set port_box [[$block findBTerm clk_core] getBBox]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $core_loads] \
    -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2 / double($dbu) + 4.0}] \
      [expr {([$port_box yMin] + [$port_box yMax]) / 2 / double($dbu)}]] \
    -buffer_name clkbuf_core_regs -net_name clknet_core_regs
}
write_db $out_dir/5_1_balanced.odb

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

# Repeaters on each lane's feed, one every 80 um of its run north to the
# root. Lane 3's clock pin stands 250 um south of it, and the unbuffered
# feeds of lanes 2 and 3 gave 487 ps of slew at their first delay stages on
# route R1's extraction.
set feed_repeaters {}
foreach inst $lanes {
  set name  [sta_name $inst]
  set lane  [string index $name end]
  set head  [driver_of $name/clk_core]/A
  set start [[sta::sta_to_db_inst [get_cells [driver_of $name/clk_core]]] getLocation]
  set x [expr {[lindex $start 0] / double($dbu)}]
  set y [expr {[lindex $start 1] / double($dbu) + 80.0}]
  set k 0
  while {$y < $port_y - 40.0} {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $head] -location [list $x $y] \
      -buffer_name clkbuf_lane${lane}_feed_$k -net_name clknet_lane${lane}_feed_$k
    set head [driver_of $head]/A
    set y [expr {$y + 80.0}]
    incr k
  }
  lappend feed_repeaters $k
}
utl::info FLW 212 "feed repeaters on the lanes' clocks: [join $feed_repeaters {, }]"
estimate_parasitics -placement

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

# A FIFO group's buffers stand on the top grid's VDD strap nearest east of
# the column's keep-out, the second strap for the fabric clock. Put beside
# the pins, at the start of a row whose rails reach the first strap 4 um
# away, the pair of buffers of each group took the top's worst static drop
# in the fourth pass (2.45% at u_fabric_fifo/clkbuf_macro_6).
proc fifo_strap_x {x y rank} {
  set block [ord::get_db_block]
  set limit [expr {$x + round(2.0 * [$block getDbUnitsPerMicron])}]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] > $y || [$box yMax] < $y} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre > $limit} {
        lappend straps $centre
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  if {[llength $straps] <= $rank} {
    error "top_cts: no M5 strap east of the FIFO column at y [expr {$y / double([$block getDbUnitsPerMicron])}]"
  }
  return [lindex $straps $rank]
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
  set first_inst [lindex $entries 0 0]
  if {[[$first_inst getMaster] getName] eq "fakeregfile_64x64" && ![string match *steer* [$first_inst getName]]} {
    set x [fifo_strap_x $x $y [expr {$clock eq "clk_core" ? 0 : 1}]]
  }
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
# Nets across the lanes, after the hooks
# ----------------------------------------------------------------------------
# The lane and macro buffers stand in the strips, so this finds none unless
# a hook was placed in a band
set crossing_hooks [separate_bands $block 1]
utl::info FLW 205 "$crossing_tree nets across the lanes after the trees, $crossing_hooks after the lane and macro hooks"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival, measured with the
# tree's wires in the timer (see top_constraints in flow/top_common.tcl)
estimate_parasitics -placement
set ::clock_tree_built 1
source constraints/sgw.sdc
source constraints/sgw_scan.sdc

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

# Hold at FF, with both free so that shift paths are repaired too. The
# buffers come from the SLVT flavour alone, as in the routing stages
# (repair_hold_slvt in flow/top_common.tcl): its FF delay is the largest
# share of its SS delay. RVT hold buffers (115 ps at SS each, two on one
# path) stood on the ext_bytes paths that missed setup by 51.5 ps after the
# sixth pass's first global routing. The leakage of an SLVT HB4xp67 is 3.6
# nW at TT.
set cells_before [llength [$block getInsts]]
set hold_others [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L */BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
set_dont_use $hold_others
repair_timing -hold -hold_margin 5
unset_dont_use $hold_others
set_dont_use $kit_dont_use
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
foreach line $split_gates {
  puts $report [format "clock gate split           %s" $line]
}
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
