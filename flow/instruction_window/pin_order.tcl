# RENAME-FACING PINS
# Groups run west to east in the middle of the south edge. Within a group the bits go slot-major: every bus
# of slot 0 in the order given, each from its lowest bit, then slot 1, and so on, where a bus holds one
# equal share for each slot.
set rename_pin_groups {
  {disp_ 4 {disp_valid disp_queue disp_src_tag disp_src_valid disp_dst_tag disp_dst_valid disp_prev_tag
            disp_latency disp_payload}}
  {credit_ 1 {credit_queue credit_rob credit_reset}}
  {retire_ 4 {retire_valid retire_tag}}
  {ldret_ 2 {ldret_valid ldret_tag}}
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

proc slot_major_order {block prefix slots buses} {
  set widths [dict create]
  set bits [bus_bits $block $prefix]
  foreach bit $bits {
    lassign $bit bus index
    dict set widths $bus [expr {max([expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}], $index + 1)}]
  }
  if {[lsort [dict keys $widths]] ne [lsort $buses]} {
    error "$prefix ports are [lsort [dict keys $widths]], the planned order names [lsort $buses]"
  }
  set keyed {}
  foreach bit $bits {
    lassign $bit bus index name
    set width [dict get $widths $bus]
    if {$width % $slots != 0} {
      error "$bus is $width bits wide, not a share for each of $slots slots"
    }
    set share [expr {$width / $slots}]
    lappend keyed [list [expr {$index / $share}] [lsearch -exact $buses $bus] [expr {$index % $share}] $name]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set rename_pins {}
foreach group $rename_pin_groups {
  lassign $group prefix slots buses
  lappend rename_pins {*}[slot_major_order $block $prefix $slots $buses]
}

# NORTH CENTRE PINS
# One group west to east, each bus from its lowest bit.
set north_centre_groups {
  {scan_in 48 59} {scan_out 48 59} {scan_en} {test_mode} {rst_n} {clk} {apb_clk} {apb_rst_n}
  {scan_in 60 60} {scan_out 60 60} {apb_psel} {apb_penable} {apb_pwrite} {apb_paddr 0 11}
  {apb_pwdata 0 31} {apb_pstrb 0 3} {apb_pprot 0 2} {apb_prdata 0 31} {apb_pready} {apb_pslverr}
}

set north_centre_pins {}
foreach group $north_centre_groups {
  lassign $group bus first last
  if {$first eq ""} {
    lappend north_centre_pins $bus
    continue
  }
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend north_centre_pins "$bus\[$bit\]"
  }
}
