# Netlist edits that tie a signal to the value it holds outside reset, in the fan-in of chosen pins only.
# Gates that take the signal lose that input, gates behind them that other logic shares are copied for the
# chosen pins, and what no longer drives anything is removed.

# CELL KINDS
proc eco_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]
}

proc eco_buffer_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  return ""
}

proc eco_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc eco_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "eco: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Function of a gate with a constant input: AND, OR, NAND and NOR lose an input at its non-controlling
# value. Anything else stops the edit.
proc eco_gate_kind {inst} {
  if {![regexp {^(AND|OR|NAND|NOR)([2-5])x} [[$inst getMaster] getName] -> kind inputs]} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) takes the tied signal and is not an AND, OR, NAND or NOR"
  }
  return [list $kind $inputs]
}

proc eco_drive {name} {
  if {![regexp {x(p?)([0-9]+)(?:p([0-9]+))?(f?)_} $name -> point whole fraction]} {
    return 1.0
  }
  if {$point eq "p"} {
    return [expr {double("0.$whole")}]
  }
  return [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
}

# Master of the gate with one input fewer, of the same flavour and the drive nearest the old one
proc eco_smaller_master {inst allowed} {
  lassign [eco_gate_kind $inst] kind inputs
  set old [[$inst getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $old -> flavour
  set best ""
  foreach master $allowed {
    if {![regexp "^${kind}[expr {$inputs - 1}]x.*_ASAP7_75t_${flavour}\$" $master]} {
      continue
    }
    set distance [expr {abs([eco_drive $master] - [eco_drive $old])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $master
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no allowed ${kind}[expr {$inputs - 1}] cell of flavour $flavour for [$inst getName]"
  }
  return $best
}

# TIED SIGNAL
# Nets that carry the signal through buffers and inverters, each with its value outside reset
proc eco_tied_nets {net value} {
  set tied [dict create]
  set queue [list [list $net $value]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current current_value
    if {[dict exists $tied [$current getName]]} {
      continue
    }
    dict set tied [$current getName] $current_value
    foreach iterm [eco_loads $current] {
      set inst [$iterm getInst]
      switch [eco_buffer_kind $inst] {
        buffer { lappend queue [list [[eco_output $inst] getNet] $current_value] }
        inverter { lappend queue [list [[eco_output $inst] getNet] [expr {1 - $current_value}]] }
      }
    }
  }
  return $tied
}

# CONE
# Gates between the tied nets and the chosen pins, in order from the tied nets on
proc eco_dependent_gates {targets tied} {
  global eco_depends
  array unset eco_depends
  set order {}
  foreach target $targets {
    eco_visit [$target getNet] $tied order
  }
  return $order
}

proc eco_visit {net tied order_name} {
  global eco_depends
  upvar $order_name order
  set name [$net getName]
  if {[info exists eco_depends($name)]} {
    return $eco_depends($name)
  }
  if {[dict exists $tied $name]} {
    set eco_depends($name) 1
    return 1
  }
  set eco_depends($name) 0
  set driver [eco_driver $net]
  if {$driver eq "" || [eco_boundary $driver]} {
    return 0
  }
  set depends 0
  foreach iterm [eco_inputs $driver] {
    if {[eco_visit [$iterm getNet] $tied order]} {
      set depends 1
    }
  }
  if {$depends} {
    set eco_depends($name) 1
    lappend order $driver
  }
  return $depends
}

# A gate serves only the chosen pins when every load of its output is one of them or such a gate.
proc eco_serves_targets {inst targets dependent} {
  global eco_serves
  set name [$inst getName]
  if {[info exists eco_serves($name)]} {
    return $eco_serves($name)
  }
  set eco_serves($name) 0
  set serves 1
  foreach load [eco_loads [[eco_output $inst] getNet]] {
    if {[lsearch -exact $targets $load] >= 0} {
      continue
    }
    set load_inst [$load getInst]
    if {[lsearch -exact $dependent $load_inst] < 0 || ![eco_serves_targets $load_inst $targets $dependent]} {
      set serves 0
      break
    }
  }
  set eco_serves($name) $serves
  return $serves
}

# EDITS
proc eco_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

proc eco_place_like {inst model} {
  lassign [$model getLocation] x y
  $inst setOrient [$model getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Builds the chosen pins' version of each dependent gate and returns the edit counts.
proc eco_tie_in_cone {block targets tied allowed prefix} {
  global eco_serves eco_log
  array unset eco_serves
  set eco_log {}
  set dependent [eco_dependent_gates $targets $tied]
  if {![llength $dependent]} {
    error "eco: no gate between the tied signal and the chosen pins"
  }
  set db [ord::get_db]
  set version [dict create]
  set added {}
  set removed {}
  set removed_names {}
  set sweep {}
  set loaded {}
  set count 0
  foreach inst $dependent {
    set name [$inst getName]
    set output [eco_output $inst]
    set output_net [$output getNet]
    set serves [eco_serves_targets $inst $targets $dependent]

    # Inputs of the new version
    set kept {}
    set dropped 0
    foreach iterm [eco_inputs $inst] {
      set net_name [[$iterm getNet] getName]
      if {[dict exists $tied $net_name]} {
        lassign [eco_gate_kind $inst] kind
        set value [dict get $tied $net_name]
        set passes [expr {$kind in {AND NAND} ? 1 : 0}]
        if {$value != $passes} {
          error "eco: $name takes the tied signal at its controlling value"
        }
        incr dropped
      } elseif {[dict exists $version $net_name]} {
        lappend kept [list [$iterm getMTerm] [dict get $version $net_name]]
      } else {
        lappend kept [list [$iterm getMTerm] [$iterm getNet]]
      }
    }
    if {$dropped > 1} {
      error "eco: $name takes the tied signal on $dropped inputs"
    }

    set changed [expr {$dropped > 0}]
    foreach iterm [eco_inputs $inst] {
      set net_name [[$iterm getNet] getName]
      if {[dict exists $version $net_name] && [dict get $version $net_name] ne [$iterm getNet]} {
        set changed 1
      }
    }
    if {!$changed} {
      continue
    }

    # Master of the new version; a two-input AND or OR that loses an input is a wire
    set wire 0
    set master [$inst getMaster]
    if {$dropped} {
      lassign [eco_gate_kind $inst] kind inputs
      regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
      if {$inputs == 2 && $kind in {AND OR}} {
        set wire 1
      } elseif {$inputs == 2} {
        set master [$db findMaster INVx1_ASAP7_75t_$flavour]
      } else {
        set master [$db findMaster [eco_smaller_master $inst $allowed]]
      }
      if {$master eq "NULL"} {
        error "eco: no master for the new version of $name"
      }
    }

    # A gate that serves only the chosen pins changes in place and keeps its output net. One that other
    # logic shares stays for that logic, and its new version takes over the chosen pins' loads.
    set moving {}
    foreach load [eco_loads $output_net] {
      set load_inst [$load getInst]
      if {$serves || [lsearch -exact $targets $load] >= 0 ||
          ([lsearch -exact $dependent $load_inst] >= 0 && [eco_serves_targets $load_inst $targets $dependent])} {
        lappend moving $load
      }
    }
    if {$wire} {
      set new_net [lindex $kept 0 1]
      lappend eco_log "$name ([[$inst getMaster] getName]) becomes a wire from [$new_net getName] for [llength $moving] loads"
      lappend loaded $new_net
    } elseif {$serves && !$dropped} {
      foreach iterm [eco_inputs $inst] {
        set net_name [[$iterm getNet] getName]
        if {[dict exists $version $net_name]} {
          set new_input [dict get $version $net_name]
          $iterm disconnect
          $iterm connect $new_input
        }
      }
      lappend eco_log "$name ([[$inst getMaster] getName]) takes the new versions of its inputs"
      continue
    } else {
      incr count
      set new_name "${prefix}${count}"
      set new_inst [odb::dbInst_create $block $master $new_name]
      set pins [lsort [lmap iterm [eco_inputs $new_inst] {[$iterm getMTerm] getName}]]
      set kept [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $kept]
      if {[llength $pins] != [llength $kept]} {
        error "eco: $new_name has [llength $pins] inputs for [llength $kept] signals"
      }
      foreach pin $pins signal $kept {
        [$new_inst findITerm $pin] connect [lindex $signal 1]
      }
      if {$serves} {
        $output disconnect
        set new_net $output_net
        set moving {}
      } else {
        set new_net [eco_new_net $block "${new_name}_out"]
      }
      [eco_output $new_inst] connect $new_net
      eco_place_like $new_inst $inst
      lappend added $new_inst
      lappend eco_log "$new_name ([$master getName]) stands for $name ([[$inst getMaster] getName])[expr {$serves ? {} : {, which other logic keeps}}]"
    }
    if {[llength [$output_net getBTerms]] && $serves} {
      error "eco: $name drives a port"
    }
    dict set version [$output_net getName] $new_net
    foreach load $moving {
      $load disconnect
      $load connect $new_net
    }
    lappend sweep $inst
  }

  # Gates and buffers left without loads
  foreach net_name [dict keys $tied] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      set driver [eco_driver $net]
      if {$driver ne ""} {
        lappend sweep $driver
      }
    }
  }
  while {[llength $sweep]} {
    set sweep [lassign $sweep inst]
    if {[lsearch -exact $removed $inst] >= 0 || [eco_boundary $inst]} {
      continue
    }
    set net [[eco_output $inst] getNet]
    if {$net ne "NULL" && ([llength [eco_loads $net]] || [llength [$net getBTerms]])} {
      continue
    }
    lappend eco_log "[$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
    lappend removed $inst
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set removed_names [lappend removed_names [$inst getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      } else {
        set driver [eco_driver $net]
        if {$driver ne ""} {
          lappend sweep $driver
        }
      }
    }
  }
  set removed $removed_names
  return [list $added $removed [lsort -unique $loaded]]
}

# ROOM FOR NEW CELLS
# A new cell that overlaps a logic cell takes the nearest run of fillers in its row that is wide enough.
# Only those fillers go, and the rest of the layout keeps its places.
proc eco_is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc eco_make_room {block cells} {
  set moved {}
  set rows [dict create]
  foreach cell $cells {
    dict set rows [lindex [$cell getLocation] 1] {}
  }
  foreach inst [$block getInsts] {
    set y [lindex [$inst getLocation] 1]
    if {[dict exists $rows $y] && [lsearch -exact $cells $inst] < 0} {
      dict lappend rows $y $inst
    }
  }
  set removed 0
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set width [[$cell getMaster] getWidth]
    set neighbours [lsort -integer -index 0 [lmap inst [dict get $rows $y] {
      list [lindex [$inst getLocation] 0] $inst}]]
    set overlap 0
    foreach item $neighbours {
      lassign $item left inst
      set right [expr {$left + [[$inst getMaster] getWidth]}]
      if {$left < $x + $width && $right > $x && ![eco_is_filler $inst]} {
        set overlap 1
      }
    }
    if {!$overlap} {
      continue
    }

    # Runs of abutting fillers, each with its start, end and cells
    set runs {}
    set run {}
    set run_end ""
    foreach item $neighbours {
      lassign $item left inst
      if {[eco_is_filler $inst] && ($run_end eq "" || $left == $run_end)} {
        lappend run $inst
        if {[llength $run] == 1} {
          set run_start $left
        }
        set run_end [expr {$left + [[$inst getMaster] getWidth]}]
      } else {
        if {[llength $run]} {
          lappend runs [list $run_start $run_end $run]
        }
        set run {}
        set run_end ""
        if {[eco_is_filler $inst]} {
          set run [list $inst]
          set run_start $left
          set run_end [expr {$left + [[$inst getMaster] getWidth]}]
        }
      }
    }
    if {[llength $run]} {
      lappend runs [list $run_start $run_end $run]
    }
    set best ""
    foreach candidate $runs {
      lassign $candidate start end
      if {$end - $start < $width} {
        continue
      }
      set distance [expr {$start > $x ? $start - $x : ($end - $width < $x ? $x - ($end - $width) : 0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no run of fillers wide enough for [$cell getName] in its row"
    }
    lassign $best start end fillers
    set place [expr {min(max($x, $start), $end - $width)}]
    set freed {}
    foreach filler $fillers {
      set left [lindex [$filler getLocation] 0]
      set right [expr {$left + [[$filler getMaster] getWidth]}]
      if {$left < $place + $width && $right > $place} {
        lappend freed $filler
      }
    }
    foreach filler $freed {
      set rows [dict set rows $y [lsearch -all -inline -not -exact [dict get $rows $y] $filler]]
      odb::dbInst_destroy $filler
      incr removed
    }
    $cell setLocation $place $y
    dict lappend rows $y $cell
    lappend moved "[$cell getName] to ([expr {$place / 1000.0}], [expr {$y / 1000.0}]), in place of [llength $freed] fillers"
  }
  return [list $removed $moved]
}
