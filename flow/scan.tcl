# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# After the floorplan: each DFFHQNx<n> becomes the SDFHx<n> of its Vt, with SE
# on the enable port and SI open until the chains are stitched
proc scan_swap {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_swap: port $enable_port has no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt in the kit"
    }

    # SDFH has two pins more than DFFHQN, so the flop is rebuilt under its own name
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[$inst isPlaced]} {
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setOrient [$inst getOrient]
      $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  utl::report "scan_swap: $swapped flops now SDFH, enable $enable_port"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock root of a flop
# ----------------------------------------------------------------------------
# Follows the clock net back through buffers, inverters and clock gates to a
# block port. Returns the port name, or an empty string.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver_inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# After global placement: the scan flops clocked from one port, in chains given
# as a list of {scan_in_port scan_out_port}, the first chain in the north band.
# Returns the longest chain.
proc scan_stitch {clock_port chains {first_stage_pattern "*stage1*_reg"}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Scan flops of the domain with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_clock_root $inst] ne $clock_port} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count == 0} {
    error "scan_stitch: no scan flop clocked from $clock_port"
  }

  # Bands of equal count from north to south, each run west to east
  set flops [lsort -real -decreasing -index 2 $flops]
  set all_names [lmap item $flops {[lindex $item 0] getName}]
  set per_chain [expr {int(ceil($count / double($chain_count)))}]
  set bands {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set band [lrange $flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    lappend bands [lmap item [lsort -real -index 1 $band] {[lindex $item 0] getName}]
  }

  # A synchronizer's first stage is followed directly by its second stage,
  # so no chain ends on it and its output reaches no other flop
  for {set k 0} {$k < $chain_count} {incr k} {
    foreach name [lindex $bands $k] {
      if {![string match $first_stage_pattern $name]} {
        continue
      }
      regsub {stage1([^/]*)$} $name {stage2\1} partner
      if {[lsearch -exact $all_names $partner] < 0} {
        error "scan_stitch: no second stage $partner for $name"
      }
      set bands [lmap band $bands {lsearch -all -inline -not -exact $band $partner}]
      set band [lindex $bands $k]
      set here [lsearch -exact $band $name]
      lset bands $k [linsert $band [expr {$here + 1}] $partner]
    }
  }
  set stitched [lmap band $bands {lmap name $band {$block findInst $name}}]

  # Chains north to south take the scan ports in the order given
  set k 0
  foreach order $stitched ports $chains {
    lassign $ports in_port out_port
    set previous_net [[$block findBTerm $in_port] getNet]
    if {$previous_net eq "NULL"} {
      error "scan_stitch: port $in_port has no net"
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $output connect $previous_net
      }
    }

    # The RTL ties scan outputs low. The tie and the buffer that synthesis put
    # after it go once they drive nothing, since a buffer left on the port's
    # old net reads as a second driver of the port in the written netlist.
    set out_term [$block findBTerm $out_port]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous_net
    while {$old_net ne "NULL" && [$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        break
      }
      set next_net "NULL"
      if {[string match BUF* $master]} {
        set next_net [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    set ::scan_chains($in_port) [list $out_port [llength $order]]
    incr k
  }
  utl::report "scan_stitch: $count flops of $clock_port in $chain_count chains of at most $per_chain"
  return $per_chain
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# One line for each chain stitched by this run
proc scan_report {file} {
  set handle [open $file w]
  puts $handle [format "%-14s %-14s %8s" "scan in" "scan out" "flops"]
  foreach in_port [lsort -dictionary [array names ::scan_chains]] {
    lassign $::scan_chains($in_port) out_port length
    puts $handle [format "%-14s %-14s %8d" $in_port $out_port $length]
  }
  close $handle
}
