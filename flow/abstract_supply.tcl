source $::env(FLOW_DIR)/settings.tcl
set supply_layer M9
set lef_path $::env(BUILD_DIR)/$level.lef

# The abstract closes every layer in use over the whole outline. On the supply layer that would cover the
# straps that the chip's bumps land on, so its obstruction is cut back to the gaps between them.
set lef_file [open $lef_path]
set text [read $lef_file]
close $lef_file

if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
  error "no SIZE in $lef_path"
}

# SUPPLY STRAPS
set straps {}
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    error "no pin $net in $lef_path"
  }
  set layer ""
  foreach line [split $body \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$layer ne $supply_layer} {
        error "pin $net has a shape on $layer, where only $supply_layer is expected"
      }
      lappend straps [list $x1 $y1 $x2 $y2]
    }
  }
}
if {[llength $straps] == 0} {
  error "no $supply_layer supply straps in $lef_path"
}

# Every strap runs the same height, so the open layer is the columns between them and the bands above and
# below.
lassign [lindex $straps 0] -> strap_bottom -> strap_top
set obstructions {}
set x 0
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap x1 y1 x2 y2
  if {$y1 != $strap_bottom || $y2 != $strap_top} {
    error "strap $strap does not span $strap_bottom to $strap_top like the others"
  }
  if {$x1 > $x} {
    lappend obstructions [list $x $strap_bottom $x1 $strap_top]
  }
  set x [expr {max($x, $x2)}]
}
if {$x < $width} {
  lappend obstructions [list $x $strap_bottom $width $strap_top]
}
if {$strap_bottom > 0} {
  lappend obstructions [list 0 0 $width $strap_bottom]
}
if {$strap_top < $height} {
  lappend obstructions [list 0 $strap_top $width $height]
}

# ABSTRACT
set whole "    LAYER $supply_layer ;\n     RECT  0 0 $width $height ;\n"
if {[string first $whole $text] < 0} {
  error "no obstruction of the whole outline on $supply_layer in $lef_path"
}
set rows "    LAYER $supply_layer ;\n"
foreach box $obstructions {
  append rows "     RECT  [join $box { }] ;\n"
}
set lef_file [open $lef_path.new w]
puts -nonewline $lef_file [string map [list $whole $rows] $text]
close $lef_file
file rename -force $lef_path.new $lef_path
puts "abstract: $supply_layer obstruction cut to [llength $obstructions] boxes around [llength $straps] supply straps"
