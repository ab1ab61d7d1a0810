# Deliberate test fault: one macro moved onto another.
# Expected: overlap
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend moved $inst
  }
}
lassign [[lindex $moved 0] getOrigin] x y
[lindex $moved 1] setPlacementStatus PLACED
[lindex $moved 1] setOrigin $x $y
