# RENAME-FACING PINS
# Groups run west to east in the middle of the south edge. Within a group the bits go slot-major: every bus
# of slot 0, by name and bit, then slot 1, and so on, where a bus holds one equal share for each slot.
set rename_pin_groups {
  {disp_   4}
  {credit_ 1}
  {retire_ 4}
  {ldret_  2}
}

proc bus_bits {block prefix} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "${prefix}*" $name]} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend bits [list $bus $bit $name]
    } else {
      lappend bits [list $name 0 $name]
    }
  }
  return $bits
}

proc slot_major_order {block prefix slots} {
  set widths [dict create]
  set bits [bus_bits $block $prefix]
  foreach bit $bits {
    lassign $bit bus index
    dict set widths $bus [expr {max([expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}], $index + 1)}]
  }
  set keyed {}
  foreach bit $bits {
    lassign $bit bus index name
    set width [dict get $widths $bus]
    if {$width % $slots != 0} {
      error "$bus is $width bits wide, not a share for each of $slots slots"
    }
    set share [expr {$width / $slots}]
    lappend keyed [list [expr {$index / $share}] $bus [expr {$index % $share}] $name]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set rename_pins {}
foreach group $rename_pin_groups {
  lassign $group prefix slots
  lappend rename_pins {*}[slot_major_order $block $prefix $slots]
}
