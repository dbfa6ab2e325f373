# ============================================================================
# top_kit_rc.tcl : frozen routed top extracted with the release's rules
# ============================================================================
#
# A session of its own, as in the lane's kit ECO: the ECO stage reads this
# extraction and writes its database without extracting again.

source [file join [file dirname [info script]] setup.tcl]
source $::env(KIT_UPDATE_TCL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update_rules
write_spef $out_dir/7_kit_start.spef
