# ============================================================================
# lane_pdn.tcl : lane power grid, M1 to M6
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps run east to west over the whole lane and are its supply pins.
# The top reaches them with via stacks from its own straps.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins

# M5 pairs every 2.7 um. Most of the static drop is along the M1 and M2 rails
# between M5 straps, so half the stock pitch keeps the lane within its share.
add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# Parity macros
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars across the macro, taken up by the M5 straps.
# The bars are 0.096 um high and the macro is a black box in the GDS, so a
# via's own M4 plate stands alone in the top's layout. The kit's rule for
# vias under 0.216 um M5 straps sizes that plate to the crossing, 0.096 um
# high, an even multiple of the minimum width that M4.W.3 forbids (16,990
# markers at the top in the third pass). The rule is left out here, but
# pdngen sizes the plain V4 arrays that it uses instead to the crossing too,
# and the top's DRC of the fourth pass still found 9,382 such markers.
define_pdn_grid -name parity_macros -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid parity_macros -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864

pdngen

write_db $out_dir/3_pdn.odb
