# Scan chains by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_masters {}
foreach {plain scan} $scan_cells {
  lappend scan_masters $scan
}

# Scan flops by clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[lsearch $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  dict lappend domain_flops [lindex [clock_source $inst] 0] $inst
}
set total 0
foreach domain $scan_clocks {
  incr total [llength [dict get $domain_flops $domain]]
}
if {$total != [llength [concat {*}[dict values $domain_flops]]]} {
  error "scan flops found outside the domains $scan_clocks"
}

# Chains a domain, in proportion to its flops, at least one each
set chain_counts [dict create]
set left $scan_chain_count
foreach domain [lrange $scan_clocks 1 end] {
  set count [expr {max(1, round($scan_chain_count * [llength [dict get $domain_flops $domain]] / double($total)))}]
  dict set chain_counts $domain $count
  incr left -$count
}
dict set chain_counts [lindex $scan_clocks 0] $left

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Order by location
# Each domain is cut into vertical strips of equal flop count, one a chain, and each strip is walked
# in bands of band_height, east and west in turn.
set band_height [expr {round(40.0 * $dbu)}]
set chains {}
foreach domain $scan_clocks {
  set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $domain_flops $domain]]
  set count [dict get $chain_counts $domain]
  set size [llength $flops]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $flops [expr {$c * $size / $count}] [expr {($c + 1) * $size / $count - 1}]]
    set bands [dict create]
    foreach inst $strip {
      dict lappend bands [expr {[flop_y $inst] / $band_height}] $inst
    }
    set chain {}
    set east 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $bands $band]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend chain {*}$row
      set east [expr {!$east}]
    }
    # A synchronizer's first stage never ends a chain, so it moves one place up.
    set moves 0
    while {[string match $scan_sync_first_stage [[lindex $chain end] getName]] && $moves < [llength $chain]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
      incr moves
    }
    lappend chains [list $domain $chain]
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_gate {name a_net b_net out_net location} {
  set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_gate_cell] $name]
  [$gate findITerm A] connect $a_net
  [$gate findITerm B] connect $b_net
  [$gate findITerm X] connect $out_net
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  return $gate
}

# Stitch
set scan_mode_net [port_net scan_mode]
set scan_en_net [port_net scan_en]
set report [open $reports_dir/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set first [lindex $chain 0]
  set last [lindex $chain end]

  # Gated scan input
  set in_net [odb::dbNet_create $block "scan_in_gated_$index"]
  add_gate "scan_in_gate_$index" [port_net "scan_in\[$index\]"] $scan_mode_net $in_net [$first getLocation]
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en_net
    set previous [output_net $inst Q]
  }

  # Gated scan output, replacing the constant that the netlist ties to the port
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
  $out_bterm connect $out_net
  add_gate "scan_out_gate_$index" $previous $scan_mode_net $out_net [$last getLocation]

  puts $report "chain $index domain $domain length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
puts "scan stitch: [llength $chains] chains, $total flops"
