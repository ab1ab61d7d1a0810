# Swaps each plain rising-edge flop for its scan twin and ties the scan enable to the scan_en port.
# Synchronizer flops stay plain, so that no chain passes through them.
set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# The netlist is flat, so the wrappers are found as instance names in the RTL.
set sync_instances {}
set filelist [open $::env(RTL_FILELIST)]
foreach line [split [read $filelist] "\n"] {
  set path [string trim $line]
  if {$path eq "" || [string match {[-+/#]*} $path]} {
    continue
  }
  set source [open $path]
  foreach text [split [read $source] "\n"] {
    if {[regexp {^\s*(\w+)\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\(} $text -> module_name instance_name]} {
      foreach pattern $scan_exclude_modules {
        if {[string match $pattern $module_name]} {
          lappend sync_instances $instance_name
        }
      }
    }
  }
  close $source
}
close $filelist

proc in_instances {name instances} {
  foreach part [split $name "./"] {
    if {[lsearch -exact $instances [regsub {\[\d+\]$} $part ""]] >= 0} {
      return 1
    }
  }
  return 0
}

# SWAP
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "no scan_en port"
}
set scan_en [$scan_en_port getNet]
set swapped 0
set inverted 0
set kept {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
      lappend plain [$inst getName]
    }
    continue
  }
  if {[in_instances [$inst getName] $sync_instances]} {
    lappend kept [$inst getName]
    continue
  }
  if {$vt eq "SL"} {
    set vt L
  }
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set clk [[$inst findITerm CLK] getNet]
  set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set q [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D] connect $d
  [$scan findITerm CLK] connect $clk
  [$scan findITerm SE] connect $scan_en
  if {$output_pin eq "QN"} {
    if {$q ne "NULL"} {
      [$scan findITerm QN] connect $q
    }
  } else {
    # The x4 flop has Q only and its scan twin QN only, so an inverter restores the polarity.
    set qn [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $qn
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "${name}_q_inv"]
    [$inverter findITerm A] connect $qn
    if {$q ne "NULL"} {
      [$inverter findITerm Y] connect $q
    }
    incr inverted
  }
  incr swapped
}
puts "scan: $swapped flops swapped ($inverted with an inverter), [llength $kept] synchronizer flops kept plain, [llength $plain] other flops without a scan twin"
foreach name $plain {
  puts "scan: no scan twin for $name"
}
