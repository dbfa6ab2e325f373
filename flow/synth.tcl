# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================
#
# Environment: DESIGN (sgw_lane or sgw), RTL_DIR, OUT_DIR (build/<level>),
# KIT_TCL, BLACKBOXES (RTL modules kept as black boxes), CLOCK_PS.
# Writes OUT_DIR/1_synth.v and the reports OUT_DIR/1_synth_*.

yosys -import

set design  $::env(DESIGN)
set rtl_dir $::env(RTL_DIR)
set out_dir $::env(OUT_DIR)
source $::env(KIT_TCL)

# LVT gives the flops and the tie cells, RVT is the second choice
set synth_libs {}
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend synth_libs $kit_dir/lib/SS/${group}_${vt}.lib
  }
}

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib $kit_macro_libs {
  lappend stat_args -liberty $lib
}
set dont_use_args {}
foreach cell $kit_dont_use {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib {*}$synth_libs {*}$kit_macro_libs

set slang_args [list --keep-hierarchy --ignore-assertions --top $design \
  -y $rtl_dir --libext .sv $rtl_dir/sgw_pkg.sv $rtl_dir/$design.sv]
foreach module [split [string trim $::env(BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args

# yosys-slang leaves init attributes on registers, which the flops can't hold
setattr -unset init
hierarchy -check -top $design

# The top's RTL copies some registers on purpose (lane resets, ingress fields),
# and opt_merge folds equal registers into one, which undoes the copies and
# leaves the RTL check without partners for them. Split to bits and kept,
# every register stays as written, and no state machine is recoded.
set synth_args {}
if {[info exists ::env(KEEP_REGISTERS)] && $::env(KEEP_REGISTERS)} {
  yosys proc
  splitcells
  setattr -set keep 1 t:\$*dff*
  lappend synth_args -nofsm
}

# A black box instance keeps the parameter values that slang elaborated, which
# the OpenROAD netlist reader refuses. The top overrides none, so they go.
foreach module [split [string trim $::env(BLACKBOXES)]] {
  foreach cell [split [string trim [tee -q -s result.string select -list t:$module]]] {
    set dump [tee -q -s result.string dump $cell]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $dump] {
      setparam -unset $parameter $cell
    }
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Every RTL module keeps its hierarchy, so cells are counted and named by unit
foreach module [tee -q -s result.string select -list-mod =A:src] {
  if {$module ne $design} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Kogge-Stone carry chains and no adder map, because FAx1 and HAxp5 are slow at SS
synth -top $design -run :fine {*}$synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc {*}$synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops take the name of the register they drive
renames -wire -suffix _reg t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# DFFHQNx1 has the scan twin SDFHx1, which the flow swaps in after the floorplan
dfflibmap -liberty $kit_dir/lib/SS/SEQ_L.lib {*}$dont_use_args
opt
setundef -zero

# Delay mapping with buffering and sizing, against a load of four buffer inputs
set constraint_file $out_dir/1_synth_abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

abc -D $::env(CLOCK_PS) -constr $constraint_file {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# OpenROAD reads no assign between ports of a hierarchical netlist
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/1_synth_check.txt check -mapped -assert
tee -o $out_dir/1_synth_stat.txt stat -top $design {*}$stat_args
tee -q -o $out_dir/1_synth_stat.json stat -json -top $design
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
