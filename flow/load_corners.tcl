source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_backend.tcl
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
# The stage names its corners in $corners before it sources this file.
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set stem [dict get $corner_stems $corner]
  foreach vt $cell_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${stem}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${stem}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    # The top names the partition's slow view and reads the one of each corner beside it.
    if {$level eq "instruction_window"} {
      set lib [string map [list _slow.lib _$corner.lib] $lib]
    }
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(INPUT_DB)
# The scan enable stays free, so that hold repair also sees the shift paths. Test mode only bypasses the
# reset synchronizers and stays low.
set ::scan_free 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports test_mode]
source $platform_dir/setRC.tcl

# RESTRICTED CELLS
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
if {!$place_slvt} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
