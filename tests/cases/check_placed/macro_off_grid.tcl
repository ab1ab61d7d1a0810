# Deliberate test fault: a macro moved one database unit off the site grid.
# Expected: off the site and row grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 1}] $y
    break
  }
}
