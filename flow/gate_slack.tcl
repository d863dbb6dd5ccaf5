# Enable slack of every clock gate, in every mode and corner, in a session of its own
# A gate's clock pin is reached one gate and its subtree before its registers, while the register that
# launches its enable is clocked at full insertion, so the enable loses the gate-to-leaf delay. On the placed
# design (GATE_TREE=0) the clocks are ideal: each gate's slack is read with ideal clocks and the delay that
# the tree will put between the gate and its leaves is taken off (below). On the tree
# (GATE_TREE=1) the clocks are propagated and the slack is read as it stands, with wires estimated from
# placement, or extracted on a routed database (GATE_SPEF).
# Writes one line for each gate, mode and corner, then the worst of each mode and corner.

source [file join [file dirname [info script]] route_settings.tcl]
set tree [expr {$::env(GATE_TREE) ? 1 : 0}]
set out_file $::env(GATE_OUT)
load_route_stage $::env(GATE_ODB) $tree
# On a routed database GATE_SPEF names its nominal SPEF, and the copy of each corner beside it is read.
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
  if {!$tree} {
    error "GATE_SPEF needs GATE_TREE=1"
  }
  foreach corner $corners {
    set corner_spef [file rootname $::env(GATE_SPEF)]_$corner.spef
    if {![file exists $corner_spef]} {
      error "no SPEF of the $corner corner: $corner_spef"
    }
    read_spef -corner $corner $corner_spef
  }
  set parasitics "extracted wires"
} else {
  estimate_parasitics -placement
  set parasitics "wires estimated from placement"
}

# Gate-to-leaf delay at each corner: the gate's own delay and one buffer level for each factor of the leaf
# cluster size in its register count. Fitted to the second gated run (runs/power_recovery.rst), where the
# enables lost on average 0.67, 0.73, 1.16 and 2.13 ns at the slow corner from placement to the tree with
# one to four levels, and 0.29, 0.31, 0.48 and 0.92 ns at the fast one.
set gate_own_delay {slow 0.30 fast 0.12}
set gate_level_delay {slow 0.30 fast 0.12}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no clock gate in [$block getName]"
}

# Registers behind each gate, through buffers and inverters of its subtree
proc sinks_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set out [[lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
      incr count [sinks_behind $out]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
      incr count
    }
  }
  return $count
}

set report [open $out_file w]
puts $report [format "# enable slack of %d clock gates, %s, %s" [llength $gates] \
  [expr {$tree ? "read on the built tree" : "ideal clocks less the expected gate-to-leaf delay"}] $parasitics]
puts $report [format "%-60s %6s %6s %-6s %8s %8s" gate sinks levels mode corner slack]
set worst [dict create]
foreach mode {func mbist shift} {
  read_sdc $constraints_dir/$mode.sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  foreach inst $gates {
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks [expr {$gclk eq "NULL" ? 0 : [sinks_behind $gclk]}]
    set levels [expr {$sinks <= 1 ? 0 : int(ceil(log($sinks) / log($cts_cluster_size)))}]
    set pin [get_pins "[get_full_name [sta::find_instance [$inst getName]]]/GATE"]
    foreach corner $corners {
      set paths [find_timing_paths -to $pin -path_delay max -corner $corner]
      if {[llength $paths] == 0} {
        set text untimed
      } else {
        set slack [get_property [lindex $paths 0] slack]
        if {!$tree} {
          set slack [expr {$slack - [dict get $gate_own_delay $corner] - $levels * [dict get $gate_level_delay $corner]}]
        }
        set text [format %.3f $slack]
        set key "$mode $corner"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [$inst getName]]
        }
      }
      puts $report [format "%-60s %6d %6d %-6s %8s %8s" [$inst getName] $sinks $levels $mode $corner $text]
    }
  }
}
puts $report "\nworst enable slack"
dict for {key value} $worst {
  lassign $value slack name
  puts $report [format "%-14s %8.3f  %s" $key $slack $name]
  puts [format "gate slack %s: %.3f at %s" $key $slack $name]
}
close $report

# On the final database every enable must be met (GATE_REQUIRE_MET=1)
if {[info exists ::env(GATE_REQUIRE_MET)] && $::env(GATE_REQUIRE_MET)} {
  if {[dict size $worst] == 0} {
    error "gate slack: no enable was timed"
  }
  dict for {key value} $worst {
    if {[lindex $value 0] < 0} {
      puts "GATE SLACK FAIL: $key [format %.3f [lindex $value 0]] at [lindex $value 1]"
      exit 1
    }
  }
  puts "GATE SLACK PASS: every timed enable met in every mode and corner"
}
