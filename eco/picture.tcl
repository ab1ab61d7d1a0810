set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# CHANGED AREA
# The ECO's cells, its faster driver and the new fillers are highlighted over the routed layout around them.
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [string match ECO_FILLER_* $name] || $name in $::env(ECO_CELLS)} {
    gui::highlight_inst $name 0
    lappend boxes [$inst getBBox]
  }
}
if {![llength $boxes]} {
  error "picture: no ECO cell in $::env(DEF)"
}
set units [$block getDefUnits]
set margin [expr {6 * $units}]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $units}
}]
save_image -area $area -resolution 0.01 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE)
