# Deliberate test fault: one cell's ground pin is disconnected.
# Expected: is unconnected
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}
