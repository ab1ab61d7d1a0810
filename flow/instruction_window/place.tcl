# D0 AND LOAD RETURN REGISTERS
# The D0 registers whose D1 logic sits in the band stand in the band, and take the crossing from the south
# edge in their input paths. The payload, latency and source valid registers stand in the strip next to
# their pins, and the load return registers in the band, where the spine's loop starts. Fences for them
# pushed the busy table and the D1 logic away and overflowed the band, so the placer picks each spot and a
# register that it left outside its area is moved straight into the area's nearest row before the repair.
set dbu [$block getDefUnits]
set band_south [expr {[[$block getDieArea] yMax] - round($top_band_height * $dbu)}]
set strip_north [expr {round($top_south_strip * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc held_area {name} {
  global d0_band_fields d0_strip_fields d0_free_fields
  if {[regexp {^u_dispatch\.g_slot\[\d+\]\.(\w+)_q(\[|\$)} $name -> field]} {
    if {$field in $d0_band_fields} {
      return band
    } elseif {$field in $d0_strip_fields} {
      return strip
    } elseif {$field ni $d0_free_fields} {
      error "D0 register $name of no planned field"
    }
  } elseif {[regexp {^u_spine\.(g_return\[\d+\]\.tag_q|return_valid)\[} $name]} {
    return band
  }
  return ""
}

proc hold_registers {block band_south strip_north row_height move} {
  set counts [dict create band 0 strip 0]
  set strays {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set area [held_area $name]
    if {$area eq ""} {
      continue
    }
    dict incr counts $area
    set box [$inst getBBox]
    if {$area eq "band" && [$box yMin] < $band_south} {
      set y [expr {(($band_south + $row_height - 1) / $row_height) * $row_height}]
    } elseif {$area eq "strip" && [$box yMax] > $strip_north} {
      set y [expr {($strip_north / $row_height - 1) * $row_height}]
    } else {
      continue
    }
    lappend strays $name
    if {$move} {
      $inst setLocation [$box xMin] $y
    }
  }
  puts "registers: [dict get $counts band] held to the band, [dict get $counts strip] to the strip,\
    [llength $strays] [expr {$move ? "moved" : "elsewhere"}]"
  return $strays
}

hold_registers $block $band_south $strip_north $row_height 1

# The legalizer can push a held register out of its area where a spare cluster fills the rows at a
# channel's mouth. Such a register goes back once and the placement is legalized again.
proc check_held_registers {} {
  global block band_south strip_north row_height
  if {[llength [hold_registers $block $band_south $strip_north $row_height 1]] > 0} {
    detailed_placement
    check_placement
  }
  set strays [hold_registers $block $band_south $strip_north $row_height 0]
  if {[llength $strays] > 0} {
    error "registers outside their planned area: [lrange $strays 0 9]"
  }
}
