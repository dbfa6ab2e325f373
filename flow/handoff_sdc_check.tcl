# ============================================================================
# handoff_sdc_check.tcl : hand-off SDC read in a plain timer
# ============================================================================

# A plain OpenSTA session: cell and macro Liberty of one corner, the hand-off
# netlist, its parasitics where there are any, and the SDC with nothing else
# defined. Environment: KIT_TCL, LEVEL, MODE, HANDOFF_DIR; SDC and NETLIST
# replace the hand-off's own files.
source $::env(KIT_TCL)
set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  SS
set folder  $::env(HANDOFF_DIR)
set sdc     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$folder/$level/${level}_$mode.sdc"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$folder/$level/$level.v"}]
set spef    $folder/$level/${level}_$corner.spef

proc fail {message} {
  puts "handoff_sdc $::level $::mode: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
if {$level eq "sgw"} {
  read_liberty $folder/sgw_lane/sgw_lane_$corner.lib
}
foreach file [list $netlist $sdc] {
  if {![file exists $file]} {
    fail "missing file $file"
  }
}
read_verilog $netlist
link_design $level
if {[file exists $spef]} {
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
set clocks [llength [all_clocks]]
set expected [dict get {sgw 2 sgw_lane 1} $level]
if {$clocks != $expected} {
  fail "$clocks clocks defined, $expected expected"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "handoff_sdc %s %s: PASS read by a plain timer, %d clocks, setup %.1f ps, hold %.1f ps at %s%s" \
  $level $mode $clocks $setup $hold $corner [expr {[file exists $spef] ? " with parasitics" : " without parasitics"}]]
