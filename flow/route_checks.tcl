# {edges tracks} of a congestion report: the gcell edges over their adjusted capacity, and by how much.
proc congestion_summary {text} {
  set edges 0
  set tracks 0
  foreach line [split $text "\n"] {
    if {[regexp {^violation type} $line]} {
      incr edges
    } elseif {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr tracks [expr {$usage - $capacity}]
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|comment)\M} $line]} {
      error "congestion report: unread line '$line'"
    }
  }
  return [list $edges $tracks]
}

# Violations in a router check report, which is empty when there are none.
proc router_violations {text} {
  set violations 0
  foreach line [split $text "\n"] {
    if {[regexp {^violation type} $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|comment)\M} $line]} {
      error "router report: unread line '$line'"
    }
  }
  return $violations
}

# Row heights whose cells do not cover the rows exactly, from {y width} dicts of rows and of cells.
proc rows_with_gaps {row_widths cell_widths} {
  set gaps 0
  dict for {y width} $row_widths {
    if {![dict exists $cell_widths $y] || [dict get $cell_widths $y] != $width} {
      incr gaps
    }
  }
  foreach y [dict keys $cell_widths] {
    if {![dict exists $row_widths $y]} {
      incr gaps
    }
  }
  return $gaps
}

# Row heights of a placed block whose cells, macros aside, do not cover its rows exactly.
proc block_rows_with_gaps {block} {
  set filled [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict incr filled $y [$master getWidth]
  }
  set row_widths [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_widths [$box yMin] [$box dx]
  }
  return [rows_with_gaps $row_widths $filled]
}
