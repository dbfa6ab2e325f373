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
# via's own M4 plate stands alone in the top's layout. Both the kit's wide
# via rule and pdngen's plain V4 arrays size that plate to the crossing,
# 0.096 um high, an even multiple of the minimum width, which M4.W.3 forbids
# (16,990 and 9,382 markers at the top in the third and fourth passes).
define_pdn_grid -name parity_macros -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid parity_macros -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864

pdngen

# ----------------------------------------------------------------------------
# Parity macro via plates
# ----------------------------------------------------------------------------
# Each V4 array on a bar gets a copy of its via whose M4 plate is 0.120 um
# high (five minimum widths, a width of the M4 width table). The plate keeps
# the bar's lower edge, so its edges stay on the 24 nm grid, and it encloses
# the cuts by 36 nm below and 60 nm above.
set block [ord::get_db_block]
set m4    [[ord::get_db_tech] findLayer M4]
set plate [expr {round(0.120 * [$block getDbUnitsPerMicron])}]
set even  [expr {2 * [$m4 getWidth]}]
set copies {}
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set arrays {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $m4 && [$via_box getDY] != $plate && [$via_box getDY] % $even == 0} {
          lappend arrays $box
          break
        }
      }
    }
    foreach box $arrays {
      set via [$box getBlockVia]
      if {![dict exists $copies [$via getName]]} {
        set copy [odb::dbVia_create $block [$via getName]_plate]
        foreach via_box [$via getBoxes] {
          set y_max [$via_box yMax]
          if {[$via_box getTechLayer] eq $m4} {
            set y_max [expr {[$via_box yMin] + $plate}]
          }
          odb::dbBox_create $copy [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] $y_max
        }
        dict set copies [$via getName] $copy
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $copies [$via getName]] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}
utl::report "parity macro plates: [dict size $copies] via definitions, $replaced arrays replaced"
if {$replaced == 0} {
  utl::error FLW 130 "no V4 array with a 0.096 um plate found over the parity macros"
}

write_db $out_dir/3_pdn.odb
