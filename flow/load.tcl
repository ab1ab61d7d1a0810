source $::env(FLOW_DIR)/settings.tcl
# A back-end stage names its corners in $corners before it sources this file.
if {[info exists corners]} {
  source $::env(FLOW_DIR)/settings_backend.tcl
}
set_thread_count $thread_count

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# TIMING LIBRARIES
# Stages up to placement read the SS views alone, without naming a corner.
set lib_dir $platform_dir/lib/NLDM
proc read_libraries {stem {corner ""}} {
  global lib_dir cell_vts level
  set corner_option {}
  if {$corner ne ""} {
    set corner_option [list -corner $corner]
  }
  foreach vt $cell_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}VT_${stem}_nldm_${date}.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${stem}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    # The top names the partition's slow view and reads the one of each corner beside it.
    if {$corner ne "" && $level eq "instruction_window"} {
      set lib [string map [list _slow.lib _$corner.lib] $lib]
    }
    read_liberty {*}$corner_option $lib
  }
}

if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    read_libraries [dict get $corner_stems $corner] $corner
  }
} else {
  read_libraries SS
}

# DESIGN
if {$::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}
# The scan enable stays free in layout, so that hold repair also sees the shift paths. Test mode only
# bypasses the reset synchronizers and stays low, or its paths to the outputs would count as late.
set ::scan_free 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports test_mode]
source $platform_dir/setRC.tcl

# RESTRICTED CELLS
# The customer's cell set is read before every step that adds or resizes cells.
set removed_cells {}
set removed_file [open $::env(CELLSET_REMOVED)]
foreach line [split [read $removed_file] "\n"] {
  set name [lindex [split [string trim $line] " \t"] 0]
  if {$name ne "" && [string index $name 0] ne "#"} {
    lappend removed_cells $name
  }
}
close $removed_file
if {[llength $removed_cells] == 0} {
  error "no cells in $::env(CELLSET_REMOVED)"
}
set_dont_use $removed_cells
if {!$place_slvt($level)} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
