set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# EDITED AREA
# The touched nets and the cells on them are highlighted over the routed layout around them. Tie nets
# reach across a whole spare cluster, so only their pins near the edit frame the picture.
set block [ord::get_db_block]
set handle [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set boxes {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $::env(DEF)"
  }
  gui::highlight_net $name 1
  if {[string match spare_* $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    gui::highlight_inst [$inst getName] 0
    lappend boxes [$inst getBBox]
  }
}
if {![llength $boxes]} {
  error "picture: no edited cell in $::env(DEF)"
}
set units [$block getDefUnits]
set margin [expr {2 * $units}]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $units}
}]
save_image -area $area -resolution 0.005 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE)
