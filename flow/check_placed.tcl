source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set problems {}

# INJECTED FAULT
# The script's own test corrupts a copy of the layout or its constraints here.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  source $::env(CHECK_FAULT)
}

# CONSTRAINTS
# A constraint that matches nothing is reported while the SDC is read, and an
# unconstrained endpoint by check_setup. The make rule fails on either message.
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks
puts "check_placed: timing setup checked"

# MACROS
# A macro must sit on the site and row grid of the core, so that rows and
# tracks beside it stay legal.
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0 && $level eq "scheduler_queue"} {
  lappend problems "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  if {($x - $row_x) % $site_width != 0 || ($y - $row_y) % $row_height != 0} {
    lappend problems "macro $name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros $name and [$other getName] overlap"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# SUPPLIES
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    lappend problems "supply net [$net getName] has no grid"
  }
}
puts "check_placed: $supply_pins supply pins checked"

# VERDICT
foreach problem [lrange $problems 0 49] {
  puts "check_placed: FAIL $problem"
}
if {[llength $problems] > 0} {
  error "check_placed: [llength $problems] problems"
}
puts "check_placed: done"
