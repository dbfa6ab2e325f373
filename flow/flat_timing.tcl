# ============================================================================
# flat_timing.tcl : top and lanes timed flat, every mode and corner
# ============================================================================

# A setting comes from a Tcl variable of its name, else from the environment
proc setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set top_netlist   [setting TOP_NETLIST       build/signoff/sgw/layout/final.v]
set lane_netlist  [setting LANE_NETLIST      build/signoff/sgw_lane/layout/final.v]
set top_spef_dir  [setting TOP_SPEF_DIR      build/signoff/sgw/parasitics]
set lane_spef_dir [setting LANE_SPEF_DIR     build/signoff/sgw_lane/parasitics]
set out_dir       [setting OUT_DIR           build/flat_timing/run]
set kit_tcl       [setting KIT_TCL           build/kit/kit.tcl]
set no_spef       [setting FLAT_NO_SPEF      0]
set ideal_clocks  [setting FLAT_IDEAL_CLOCKS 0]
set modes         [setting FLAT_MODES        {func shift}]
set corners       [setting FLAT_CORNERS      {SS TT FF}]
set jobs          [setting FLAT_JOBS         2]
set timer         [setting FLAT_STA          sta]
set lanes         {u_lane0 u_lane1 u_lane2 u_lane3}
set sdc_files     {constraints/sgw.sdc constraints/sgw_scan.sdc}

# A net without wire (a driver abutting its only load) can be missing from
# the SPEF. More than ten loaded nets without parasitics point to a SPEF that
# does not match its netlist.
set unannotated_limit 10

# ----------------------------------------------------------------------------
# Sessions, one for each mode and corner
# ----------------------------------------------------------------------------
if {![info exists ::env(FLAT_SESSION)]} {
  set started [clock seconds]
  file mkdir $out_dir

  # Inputs
  set inputs [list $kit_tcl $top_netlist $lane_netlist {*}$sdc_files]
  if {[file readable $kit_tcl]} {
    source $kit_tcl
    foreach corner $corners {
      lappend inputs {*}$kit_libs($corner)
    }
    lappend inputs {*}$kit_macro_libs
  }
  if {!$no_spef} {
    foreach corner $corners {
      lappend inputs $top_spef_dir/$corner.spef $lane_spef_dir/$corner.spef
    }
  }
  set missing 0
  foreach path $inputs {
    if {![file readable $path]} {
      puts "FAIL missing file $path"
      incr missing
    }
  }
  if {$missing} {
    puts "FAIL flat timing: $missing input files missing"
    exit 1
  }

  # Run two sessions at a time, each on one thread
  proc session_start {} {
    set session [lindex $::queue 0]
    set ::queue [lrange $::queue 1 end]
    set log [open $::out_dir/[join $session _].log w]
    set ::env(FLAT_SESSION) $session
    set pipe [open |[list $::timer -no_init -no_splash -threads 1 -exit $::script 2>@1] r]
    unset ::env(FLAT_SESSION)
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list session_read $pipe $log $session]
    incr ::running
  }

  proc session_read {pipe log session} {
    while {[gets $pipe line] >= 0} {
      puts $log $line
      if {[string match "FLAT_RESULT *" $line]} {
        dict set ::results $session [lrange $line 1 end]
      }
    }
    if {![eof $pipe]} {
      return
    }
    fconfigure $pipe -blocking 1
    if {[catch {close $pipe}]} {
      dict set ::crashed $session 1
    }
    close $log
    incr ::running -1
    if {[llength $::queue]} {
      session_start
    } elseif {!$::running} {
      set ::finished 1
    }
  }

  set script  [file normalize [info script]]
  set queue   {}
  set results {}
  set crashed {}
  set running 0
  foreach mode $modes {
    foreach corner $corners {
      lappend queue [list $mode $corner]
    }
  }
  while {$running < $jobs && [llength $queue]} {
    session_start
  }
  vwait finished

  # Summary, slack in ps
  set format "%-6s %-6s %9s %11s %9s %11s %9s %9s %9s %9s %11s %8s  %s"
  puts [format $format mode corner setup_wns setup_tns hold_wns hold_tns \
    cross_max cross_min inner_max inner_min unannotated unlinked result]
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set session [list $mode $corner]
      if {![dict exists $results $session]} {
        puts [format "%-6s %-6s %s" $mode $corner "FAIL (no result, see $out_dir/${mode}_$corner.log)"]
        incr failed
        continue
      }
      set result [dict get $results $session]
      set reasons {}
      foreach key {setup_wns hold_wns} {
        if {[dict get $result $key] < 0} {
          lappend reasons "negative [lindex [split $key _] 0] slack"
        }
      }
      if {[dict get $result unlinked] > 0} {
        lappend reasons "unlinked instances"
      }
      if {[dict get $result lanes_linked] != [llength $lanes]} {
        lappend reasons "lanes not linked as modules"
      }
      if {!$no_spef && [dict get $result unannotated] > $unannotated_limit} {
        lappend reasons "unannotated nets above $unannotated_limit"
      }
      if {[dict exists $crashed $session]} {
        lappend reasons "session ended with an error"
      }
      set verdict [expr {[llength $reasons] ? "FAIL ([join $reasons {, }])" : "PASS"}]
      incr failed [expr {[llength $reasons] > 0}]
      set values {}
      foreach key {setup_wns setup_tns hold_wns hold_tns cross_max cross_min inner_max inner_min} {
        set value [dict get $result $key]
        lappend values [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
      }
      puts [format $format $mode $corner {*}$values [dict get $result unannotated] \
        [dict get $result unlinked] $verdict]
    }
  }

  set caveats {}
  if {$ideal_clocks} {
    lappend caveats "ideal clocks"
  }
  if {$no_spef} {
    lappend caveats "no SPEF, nets not annotated and not judged"
  }
  set caveats [expr {[llength $caveats] ? " ([join $caveats {, }])" : ""}]
  set seconds [expr {[clock seconds] - $started}]
  set sessions [expr {[llength $modes] * [llength $corners]}]
  if {$failed} {
    puts "FAIL flat timing: $failed of $sessions sessions failed$caveats, $seconds s"
    exit 1
  }
  puts "PASS flat timing: $sessions sessions$caveats, $seconds s"
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# One corner a session. The SS and FF releases of the SIMPLE library differ
# in their arcs, and a session with both maps FF cells onto SS arcs.
lassign $::env(FLAT_SESSION) mode corner
set started [clock seconds]
set report_dir $out_dir/$mode/$corner
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/*.rpt]

# The SIMPLE Liberty has timing groups on output pins
suppress_msg 1212
source $kit_tcl
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}

# The lane links as a module, never as its Liberty view
read_verilog $lane_netlist
read_verilog $top_netlist
link_design sgw

set unlinked 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] eq "NULL"} {
    if {[incr unlinked] <= 10} {
      puts "unlinked instance [get_full_name $instance] ([[$instance cell] name])"
    }
  }
}
$leaves finish

set lanes_linked 0
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {[llength $instance] && [get_property $instance is_hierarchical]} {
    incr lanes_linked
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The timer joins a lane's part of a boundary net to the top's part when the
# lane SPEF follows the top's. Reading the top's again drops the lane parts.
if {!$no_spef} {
  read_spef $top_spef_dir/$corner.spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef_dir/$corner.spef
  }
}

# With a built tree the SDC picks its port reference register among the lane
# registers too, which the top's own sign-off does not see. Port paths can
# differ from sign-off's by that shift, lane paths do not depend on it.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built [expr {!$ideal_clocks}]
foreach sdc $sdc_files {
  read_sdc $sdc
}

# The lanes' parity macros have a typical view only. The top SDC derates
# only its own macros, so the lane SDC's derate is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Worst path of each path group into a report, returning the least slack
proc worst_path {report args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set channel [open $report a]
  puts $channel $text
  close $channel
  set slacks [regexp -all -inline {(-?[0-9.]+) +slack \(} $text]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
worst_path $report_dir/worst.rpt -path_delay min_max

# Lane boundary, data pins only
set lane_inputs  {}
set lane_outputs {}
foreach pin [get_pins [lmap lane $lanes {string cat $lane /*}]] {
  if {[string match */clk_core [get_full_name $pin]]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend lane_inputs $pin
  } else {
    lappend lane_outputs $pin
  }
}
set into_max [worst_path $report_dir/cross.rpt -path_delay max -through $lane_inputs]
set into_min [worst_path $report_dir/cross.rpt -path_delay min -through $lane_inputs]
set from_max [worst_path $report_dir/cross.rpt -path_delay max -through $lane_outputs]
set from_min [worst_path $report_dir/cross.rpt -path_delay min -through $lane_outputs]

# Inside the lanes. Every lane port is registered at the top, so a path from
# lane cells to lane cells never leaves its lane.
set lane_cells [get_cells [lmap lane $lanes {string cat $lane /*}]]
set inner_max [worst_path $report_dir/inner.rpt -path_delay max -from $lane_cells -to $lane_cells]
set inner_min [worst_path $report_dir/inner.rpt -path_delay min -from $lane_cells -to $lane_cells]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver counts when its net has a load. The timer lists a driver whose net
# misses only some loads with those loads below it, indented one space more.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated} $text]} {
  error "flat_timing: unreadable annotation report"
}
set drivers {}
foreach line [split $text \n] {
  if {[regexp {^ (\S.*)$} $line -> name]} {
    dict set drivers $name 0
  } elseif {[regexp {^  \S} $line]} {
    dict set drivers $name 1
  }
}
set unannotated 0
set channel [open $report_dir/unannotated.rpt w]
# Top ports are not found as pins and count as loaded
dict for {name partial} $drivers {
  set pin [sta::find_pin $name]
  set loaded [expr {$partial || $pin eq "NULL"}]
  set net [expr {$loaded ? "NULL" : [$pin net]}]
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {!$loaded && [$pins has_next]} {
      set loaded [[$pins next] is_load]
    }
    $pins finish
  }
  if {$loaded} {
    incr unannotated
    puts $channel "[expr {$partial ? {partly} : {not}}] annotated  $name"
  }
}
close $channel

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
proc least {args} {
  set numbers [lsearch -all -inline -not $args none]
  return [expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "none"}]
}

puts "FLAT_RESULT [list \
  setup_wns    $setup_wns \
  setup_tns    $setup_tns \
  hold_wns     $hold_wns \
  hold_tns     $hold_tns \
  cross_max    [least $into_max $from_max] \
  cross_min    [least $into_min $from_min] \
  inner_max    $inner_max \
  inner_min    $inner_min \
  unannotated  $unannotated \
  unlinked     $unlinked \
  lanes_linked $lanes_linked \
  seconds      [expr {[clock seconds] - $started}]]"
