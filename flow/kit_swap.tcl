# ============================================================================
# kit_swap.tcl : replacement of the late kit release's banned cells
# ============================================================================
#
# Needs kit.tcl and kit_update.tcl sourced and a design read.

# ----------------------------------------------------------------------------
# Cell names
# ----------------------------------------------------------------------------
# Base name, drive and threshold flavour: NAND2xp33 is 0.33, AO21x1p5 1.5,
# BUFx12f 12
proc kit_cell_parts {name} {
  if {![regexp {^(\w+?)x(p?)([0-9]+)(?:p([0-9]+))?f?_ASAP7_75t_(R|L|SL)$} $name -> base point whole part vt]} {
    return {}
  }
  if {$point eq "p"} {
    set drive [expr {double("0.$whole")}]
  } elseif {$part ne ""} {
    set drive [expr {double("$whole.$part")}]
  } else {
    set drive [expr {double($whole)}]
  }
  return [list $base $drive $vt]
}

proc kit_allowed {name} {
  global kit_dont_use kit_update_banned
  return [expr {$name ni $kit_dont_use && $name ni $kit_update_banned
                && [[ord::get_db] findMaster $name] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Same function
# ----------------------------------------------------------------------------
# Kit cells of one base name differ in drive alone, so a cell of the same
# base, flavour and signal pins has the same function
proc kit_signal_pins {master} {
  return [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? "[$mterm getName]:[$mterm getIoType]" : [continue]}
  }]]
}

# The cell of the same footprint if the kit allows one, else the nearest
# larger drive, else the largest allowed drive
proc kit_equivalent {name} {
  lassign [kit_cell_parts $name] base drive vt
  set master [[ord::get_db] findMaster $name]
  set pins   [kit_signal_pins $master]
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other_master [$lib getMasters] {
      set other [$other_master getName]
      lassign [kit_cell_parts $other] other_base other_drive other_vt
      if {$other_base ne $base || $other_vt ne $vt || $other eq $name || ![kit_allowed $other]} continue
      if {[kit_signal_pins $other_master] ne $pins} continue
      set same_width [expr {[$other_master getWidth] == [$master getWidth]}]
      set smaller    [expr {$other_drive < $drive}]
      lappend candidates [list $other [expr {!$same_width}] $smaller [expr {$smaller ? -$other_drive : $other_drive}]]
    }
  }
  if {![llength $candidates]} {
    return {}
  }
  set candidates [lsort -real -index 3 $candidates]
  set candidates [lsort -integer -index 2 $candidates]
  set candidates [lsort -integer -index 1 $candidates]
  return [lindex $candidates 0 0]
}

# The smallest allowed drive of a base function in one flavour
proc kit_gate {base vt} {
  set best {}
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      lassign [kit_cell_parts $name] other_base drive other_vt
      if {$other_base ne $base || $other_vt ne $vt || ![kit_allowed $name]} continue
      if {$best eq "" || $drive < $best_drive} {
        set best $name
        set best_drive $drive
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Decompositions
# ----------------------------------------------------------------------------
# Each gate is a base name and its inputs, as pairs of its pin and the
# banned cell's pin or an earlier gate's output (n1, n2). The last gate
# drives the banned cell's output Y.
set kit_decompositions {
  AO333   {{AND3 {A C1 B C2 C C3}}
           {AO331 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C n1}}}
  AOI333  {{AND3 {A C1 B C2 C C3}}
           {AO331 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C n1}}
           {INV {A n2}}}
  OA333   {{OR3 {A C1 B C2 C C3}}
           {OA331 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 n1}}}
  OAI333  {{OR3 {A C1 B C2 C C3}}
           {OA331 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 n1}}
           {INV {A n2}}}
  A2O1A1I {{AO21 {A1 A1 A2 A2 B B}}
           {NAND2 {A n1 B C}}}
  O2A1O1I {{OA21 {A1 A1 A2 A2 B B}}
           {NOR2 {A n1 B C}}}
  AOI311  {{AND3 {A A1 B A2 C A3}}
           {NOR3 {A n1 B B C C}}}
  AOI321  {{AO32 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}}
           {NOR2 {A n1 B C}}}
  OAI311  {{OR3 {A A1 B A2 C A3}}
           {NAND3 {A n1 B B C C}}}
  OAI321  {{OR3 {A A1 B A2 C A3}}
           {OA21 {A1 B1 A2 B2 B n1}}
           {NAND2 {A n2 B C}}}
  OAI322  {{OR3 {A A1 B A2 C A3}}
           {OA221 {A1 B1 A2 B2 B1 C1 B2 C2 C n1}}
           {INV {A n2}}}
}

# An inverting AOI or OAI gate whose base has a non-inverting twin in the
# kit (AOI33 and AO33) is the twin and an inverter
proc kit_recipe {base vt} {
  global kit_decompositions
  if {[dict exists $kit_decompositions $base]} {
    return [dict get $kit_decompositions $base]
  }
  if {[regexp {^(AO|OA)I([0-9]+)$} $base -> kind inputs] && [kit_gate $kind$inputs $vt] ne ""} {
    set master [[ord::get_db] findMaster [kit_gate $kind$inputs $vt]]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend pins [$mterm getName] [$mterm getName]
      }
    }
    return [list [list $kind$inputs $pins] {INV {A n1}}]
  }
  return {}
}

# The banned instance is removed, and the last gate takes its name. New
# gates start on its origin and are legalized later.
proc kit_decompose {inst recipe} {
  set block  [ord::get_db_block]
  set name   [$inst getName]
  set vt     [lindex [kit_cell_parts [[$inst getMaster] getName]] 2]
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set pin_nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set pin_nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $pin_nets Y]} {
    error "kit_swap: $name has no net on Y"
  }

  set masters {}
  foreach gate $recipe {
    set cell [kit_gate [lindex $gate 0] $vt]
    if {$cell eq ""} {
      error "kit_swap: no allowed [lindex $gate 0] in flavour $vt for $name"
    }
    lappend masters [[ord::get_db] findMaster $cell]
  }
  odb::dbInst_destroy $inst

  set created {}
  set count [llength $recipe]
  for {set k 1} {$k <= $count} {incr k} {
    lassign [lindex $recipe [expr {$k - 1}]] base inputs
    set gate_name [expr {$k == $count ? $name : "${name}_kit$k"}]
    set gate [odb::dbInst_create $block [lindex $masters [expr {$k - 1}]] $gate_name]
    $gate setOrient $orient
    $gate setLocation {*}$origin
    $gate setPlacementStatus PLACED
    foreach {pin source} $inputs {
      if {[regexp {^n[0-9]+$} $source]} {
        set net [$block findNet "${name}_kit_$source"]
      } elseif {[dict exists $pin_nets $source]} {
        set net [dict get $pin_nets $source]
      } else {
        error "kit_swap: $name has no net on $source"
      }
      [$gate findITerm $pin] connect $net
    }
    set output [expr {$k == $count ? [dict get $pin_nets Y] : [odb::dbNet_create $block "${name}_kit_n$k"]}]
    [$gate findITerm Y] connect $output
    lappend created $gate_name
  }
  return $created
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
# Returns a dict of the banned instances, each with its new masters
proc kit_replace_banned {} {
  global kit_update_banned
  set block [ord::get_db_block]
  set replaced [dict create]
  set banned_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_update_banned} {
      lappend banned_insts $inst
    }
  }
  foreach inst $banned_insts {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set other  [kit_equivalent $master]
    if {$other ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $other]
      dict set replaced $name [list $master $other]
      utl::report "kit: $name $master -> $other"
      continue
    }
    lassign [kit_cell_parts $master] base drive vt
    set recipe [kit_recipe $base $vt]
    if {![llength $recipe]} {
      error "kit_swap: no allowed replacement for $name ($master)"
    }
    set gates [kit_decompose $inst $recipe]
    set cells [lmap gate $gates {[[$block findInst $gate] getMaster] getName}]
    dict set replaced $name [list $master {*}$cells]
    utl::report "kit: $name $master -> [join $cells { + }]"
  }
  return $replaced
}
