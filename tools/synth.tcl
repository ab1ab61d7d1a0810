# SETTINGS
# Words are name=value; each names a variable below.
set flavours {RVT LVT}
set threads 4
set effort medium
set blackboxes {}
set macro_libs {}
set macro_lefs {}
set sdc_dirs {}
set leak_price {}
foreach word $argv {
    set split [string first = $word]
    if {$split < 1} {
        error "synth.tcl: expected name=value, got '$word'"
    }
    set [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}
foreach name {top file_list sdc dont_use kit out} {
    if {![info exists $name] || [set $name] eq ""} {
        error "synth.tcl: $name= is required"
    }
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Standard cells come first, since the first library sets the units, and macros last.
set cell_libs {}
set cell_lefs {}
foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one SS Liberty of $group $flavour, found [llength $found]"
        }
        lappend cell_libs [lindex $found 0]
    }
    set tag [string map {VT {}} $flavour]
    lappend cell_lefs {*}[glob $kit/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
read_liberty {*}$cell_libs
if {[llength $macro_libs]} {
    read_liberty {*}$macro_libs
}
read_lef [glob $kit/lef/asap7_tech_*.lef] {*}$cell_lefs {*}$macro_lefs
flow_source $kit/setRC.tcl

# APPROVED CELLS
set patterns {}
set handle [open $dont_use]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend patterns $line
    }
}
close $handle
if {![llength $patterns]} {
    error "synth.tcl: $dont_use holds no pattern"
}
set_dont_use -quiet $patterns
set tie_tag [string map {VT {}} [lindex $flavours 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tie_tag H] -low [list TIELOx1_ASAP7_75t_$tie_tag L]
if {$leak_price ne ""} {
    set_layout_estimate -figures [list leak_price $leak_price]
}

# SOURCES
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $handle
set read_options [list -top $top]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# REGISTERS
# Registers keep their names, polarity and equal twins, so that the sign-off RTL check and the
# equivalence checker can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set sdc_options {}
foreach folder $sdc_dirs {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $sdc

# Clock gates that the source places stay, also those whose enable is constant. The query warns
# (SDC-002) that registers have no cell yet, and still finds the gates.
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort $effort -stages $out/stages

# RESULTS
write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_cell_usage > $out/cell_usage.txt
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
