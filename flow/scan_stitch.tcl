# Stitches the scan flops into chains by location, one set of chains per clock domain, between the scan_in
# and scan_out ports that the RTL leaves free (scan_in without loads, scan_out tied low).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend flops_by_clock $clock $inst
  }
}

# FREE CHAIN PORTS
# A scan output that the RTL ties low reaches its port through the port buffer of synthesis, if any.
proc tied_output {out_port} {
  set net [$out_port getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      return [list $buffers $net]
    }
    if {![string match BUF* $master_name]} {
      return ""
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set free_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set in_net [$bterm getNet]
  if {$in_net ne "NULL" && [$in_net getITermCount] > 0} {
    continue
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    error "scan_in\[$index\] has no scan_out\[$index\]"
  }
  if {[tied_output $out_port] ne ""} {
    lappend free_chains $index
  }
}
set free_chains [lsort -integer $free_chains]

# CHAIN COUNTS
# Each domain gets the chains it needs to stay under the length limit, and the spare ones go where chains
# are longest.
set domains [lsort -command {apply {{a b} {
  upvar flops_by_clock flops
  expr {[llength [dict get $flops $b]] - [llength [dict get $flops $a]]}
}}} [dict keys $flops_by_clock]]
# A domain named in scan_reserved_ports gets exactly those ports, so that the constraints can time them on
# the domain's clock; the other domains share the rest.
set reserved_ports $scan_reserved_ports($level)
set chain_count [dict create]
set chain_ports [dict create]
set needed 0
foreach domain $domains {
  set count [expr {max(1, int(ceil([llength [dict get $flops_by_clock $domain]] / double($scan_max_chain_length))))}]
  if {[dict exists $reserved_ports $domain]} {
    set reserved [dict get $reserved_ports $domain]
    if {$count > [llength $reserved]} {
      error "scan: $domain needs $count chains and has [llength $reserved] reserved ports"
    }
    foreach index $reserved {
      set at [lsearch -exact -integer $free_chains $index]
      if {$at < 0} {
        error "scan: reserved port scan_in\[$index\] of $domain is not free"
      }
      set free_chains [lreplace $free_chains $at $at]
    }
    dict set chain_count $domain [llength $reserved]
    dict set chain_ports $domain $reserved
  } else {
    dict set chain_count $domain $count
    incr needed $count
  }
}
dict for {domain reserved} $reserved_ports {
  if {![dict exists $flops_by_clock $domain]} {
    error "scan: ports reserved for $domain, which clocks no scan flop"
  }
}
if {$needed > [llength $free_chains]} {
  error "scan: $needed chains needed, [llength $free_chains] free scan ports"
}
set shared_domains {}
foreach domain $domains {
  if {![dict exists $chain_ports $domain]} {
    lappend shared_domains $domain
  }
}
for {set spare [expr {[llength $free_chains] - $needed}]} {$spare > 0} {incr spare -1} {
  set longest [lindex $shared_domains 0]
  foreach domain $shared_domains {
    set length [expr {double([llength [dict get $flops_by_clock $domain]]) / [dict get $chain_count $domain]}]
    set longest_length [expr {double([llength [dict get $flops_by_clock $longest]]) / [dict get $chain_count $longest]}]
    if {$length > $longest_length} {
      set longest $domain
    }
  }
  dict incr chain_count $longest
}

# ORDER
# Flops run in a serpentine over bands a few rows tall, and each chain takes the next stretch of it.
set band [expr {round(5.4 * $dbu)}]
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# STITCH
proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

set chains_file [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $chains_file "# scan chains of $level, written by the layout flow: chain INDEX CLOCK_PORT LENGTH, then its flops from scan_in to scan_out"
puts $chains_file "# every flop passes its scan input to QN inverted; the scan_out buffer keeps the polarity"
set next 0
foreach domain $domains {
  set ordered [serpentine [dict get $flops_by_clock $domain] $band]
  set count [dict get $chain_count $domain]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    if {[dict exists $chain_ports $domain]} {
      set index [lindex [dict get $chain_ports $domain] $chain]
    } else {
      set index [lindex $free_chains $next]
      incr next
    }
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    lassign [tied_output $out_port] buffers tie_net
    if {[llength $buffers] > 0} {
      set buffer [lindex $buffers 0]
      [$buffer findITerm A] disconnect
      foreach unused [lrange $buffers 1 end] {
        set unused_net [[$unused findITerm Y] getNet]
        odb::dbInst_destroy $unused
        if {[$unused_net getITermCount] == 0 && [$unused_net getBTermCount] == 0} {
          odb::dbNet_destroy $unused_net
        }
      }
    } else {
      $out_port disconnect
      set out_net [odb::dbNet_create $block "scan_out_$index"]
      $out_port connect $out_net
      set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$index"]
      [$buffer findITerm Y] connect $out_net
    }
    [$buffer findITerm A] connect $previous
    if {[$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }

    puts $chains_file "chain $index $domain [llength $members]"
    foreach inst $members {
      puts $chains_file "  [$inst getName]"
    }
    puts "scan: chain $index on $domain, [llength $members] flops"
  }
}
close $chains_file
