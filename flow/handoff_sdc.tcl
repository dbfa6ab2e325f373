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
# Parasitics
# ----------------------------------------------------------------------------
# Each port budget counts from the register nearest the mean clock arrival,
# which only the extracted wires of the tree place right
source $kit_rc_tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(OUT_SDC)].spef
file mkdir [file dirname $spef]
write_spef $spef
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
file delete $spef

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# Scan enable and test mode are held at the mode's value. The reference
# register of the port budgets is the one nearest the mean at every corner.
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
