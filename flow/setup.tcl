# ============================================================================
# setup.tcl : kit, corners and flow mode for OpenROAD stages
# ============================================================================
#
# Sourced first by every OpenROAD stage script of both levels, before the
# design is read. Environment: KIT_TCL (written by flow/kit.py), THREADS,
# CORNERS (default SS).

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# The SIMPLE Liberty has timing groups on output pins
suppress_message STA 1212

# Cell Liberty goes first, so that its ps and fF are the timer's units
set flow_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# The constraints read the mode like sign-off does. Scan enable and test mode
# stay free in the flow, so that shift paths get hold repair as well.
set ::SIGNOFF_MODE     func
set ::env(SIGNOFF_MODE) func
set ::flow_scan_free   1
