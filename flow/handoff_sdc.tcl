# ============================================================================
# handoff_sdc.tcl : resolved hand-off SDC of one level and mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set level $::env(LEVEL)
set mode  $::env(MODE)

if {$level eq "sgw"} {
  foreach corner $flow_corners {
    read_liberty -corner $corner $::env(LANE_VIEWS)/sgw_lane_$corner.lib
  }
}
read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# Scan enable and test mode are held at the mode's value, and the port
# budgets are placed against the routed clock tree with every corner loaded,
# as in the sign-off sessions
set ::SIGNOFF_MODE      $mode
set ::env(SIGNOFF_MODE) $mode
set ::flow_scan_free    0
set ::clock_tree_built  1
source constraints/$level.sdc
source constraints/${level}_scan.sdc

# ----------------------------------------------------------------------------
# Written SDC
# ----------------------------------------------------------------------------
file mkdir [file dirname $::env(OUT_SDC)]
write_sdc -no_timestamp -digits 4 $::env(OUT_SDC)
utl::info FLW 140 "$level $mode constraints written to $::env(OUT_SDC) from $::env(IN_DB)"
