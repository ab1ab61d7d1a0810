# Adds taps where the stock step left part of a row farther than the tap distance from any tap that shares
# its wells. Rows under 14 um beside macros get none from it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_cell getWidth]
set reach [expr {round($tap_distance * $dbu)}]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set origin [$inst getLocation]
    set center [expr {[lindex $origin 0] + [[$inst getMaster] getWidth] / 2}]
    dict lappend taps_by_row [lindex $origin 1] $center
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
}

proc uncovered_start {x_min x_max centers reach} {
  set x $x_min
  foreach center [lsort -integer $centers] {
    if {$x >= $x_max} {
      return ""
    }
    if {$center - $reach > $x} {
      return $x
    }
    set x [expr {max($x, $center + $reach)}]
  }
  if {$x < $x_max} {
    return $x
  }
  return ""
}

set added 0
foreach entry $rows {
  lassign $entry y_min y_max x_min x_max row
  set site_width [[$row getSite] getWidth]
  foreach neighbour_y [list $y_max [expr {$y_min - ($y_max - $y_min)}]] {
    while 1 {
      set centers {}
      foreach y [list $y_min $neighbour_y] {
        if {[dict exists $taps_by_row $y]} {
          lappend centers {*}[dict get $taps_by_row $y]
        }
      }
      set start [uncovered_start $x_min $x_max $centers $reach]
      if {$start eq ""} {
        break
      }
      set left [expr {$start + $reach - $tap_width / 2}]
      set left [expr {$x_min + (($left - $x_min) / $site_width) * $site_width}]
      set left [expr {max($x_min, min($left, $x_max - $tap_width))}]
      set inst [odb::dbInst_create $block $tap_cell "TAP_short_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y_min
      $inst setPlacementStatus FIRM
      dict lappend taps_by_row $y_min [expr {$left + $tap_width / 2}]
      incr added
    }
  }
}
puts "taps: $added added in short rows"
