# ============================================================================
# slew_steps.tcl : buffer ladder and load splits of the lane's slew rounds
# ============================================================================

# Buffers are sized up two steps of this ladder
set buffer_sizes {BUFx2_ASAP7_75t BUFx3_ASAP7_75t BUFx4f_ASAP7_75t BUFx6f_ASAP7_75t \
                  BUFx8_ASAP7_75t BUFx10_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t \
                  BUFx24_ASAP7_75t}

# Sizes off the ladder take the place of the size below them. Build G's
# BUFx5 from placement, 338.2 ps at two loads 30 um away, kept its size.
proc ladder_index {size} {
  set size [string map {BUFx4_ BUFx4f_ BUFx5_ BUFx4f_ BUFx12_ BUFx12f_} $size]
  return [lsearch -exact $::buffer_sizes $size]
}

# The farther half of a net's loads goes behind a new buffer at their centre,
# fed from the same net
set split_count 0
proc split_net {driver net {master_name BUFx12f_ASAP7_75t_SL}} {
  set block  [ord::get_db_block]
  set source [sta::sta_to_db_inst $driver]
  lassign [$source getLocation] x0 y0
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst [get_property $pin lib_pin_name] $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 3]
    incr sum_y [lindex $load 4]
  }
  set master [[ord::get_db] findMaster $master_name]
  set feed [[$source findITerm Y] getNet]
  # Names go on from those that an earlier round left
  set number [incr ::split_count]
  while {[$block findInst slew_split_$number] ne "NULL" || [$block findNet slew_split_net_$number] ne "NULL"} {
    set number [incr ::split_count]
  }
  set buffer [odb::dbInst_create $block $master slew_split_$number]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block slew_split_net_$number]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  foreach load $far {
    set iterm [[lindex $load 1] findITerm [lindex $load 2]]
    $iterm disconnect
    $iterm connect $branch
  }
  utl::report "slew: [llength $far] of [llength $loads] loads of [$feed getName] moved behind [$buffer getName]"
}

# Sign-off holds clock pins to 60 ps at TT. A leaf net whose far sinks pass
# 55 ps there (build G: 61.1 ps at bank 5's initialize registers, 18 to 23
# um from a BUFx12f whose own output slew was 21.4 ps) hands its farther
# half to a copy of the leaf buffer at their centre. The copy is fed from
# the leaf net, so those sinks lose the wire's delay and gain the buffer's.
# The session loads TT for this (slew_max is the largest over its corners).
# Returns the leaf buffers split.
proc split_clock_leaves {resized_name} {
  upvar $resized_name resized
  if {"TT" ni $::flow_corners} {
    error "slew_steps: the clock slew step needs TT among the corners, not $::flow_corners"
  }
  set clock_limit 55.0
  set clock_split {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $clock_limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set name [get_full_name $driver]
    if {[dict exists $resized $name]} continue
    set master [get_property $driver ref_name]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master]} {
      utl::warn FLW 404 "clock slew at [get_full_name $pin]: driver $name ($master) is no buffer"
      continue
    }
    utl::report [format "clock slew at %s: %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    split_net $driver $net $master
    dict set resized $name split
    lappend clock_split $name
  }
  return $clock_split
}
