# Clock tree, routing and finishing settings for woolly_srs, by stage

source [file join [file dirname [info script]] settings.tcl]

# Inputs and checkpoints
set route_dir $::env(ROUTE_DIR)
set place_odb $route_dir/4_place.odb
set route_results $route_dir
set route_reports $route_dir/reports
file mkdir $route_results $route_reports

set constraints_dir [file dirname $sdc_file]

# Corners
# Setup and hold are repaired at both corners, so every stage after placement loads the two.
set corners {slow fast}
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${tile_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${bank_macro}_fast_1p32V_m55C.lib]
set rc_rules $platform_dir/IHP_rcx_patterns.rules

# Clock tree
set clock_ports {clk axil_aclk jtag_tck}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_max_sink_slew 0.3
set cts_max_skew 0.3
# No distance between buffers is given. At 160 and 200 um the builder kept it with chains of buffers, and
# the tree of clk was 30 to 43 levels deep with 5 ns of latency.
set cts_root_buffer sg13g2_buf_16
# With every buffer of the kit to choose from, the builder put buf_1 and buf_2 inside the trunk, where one
# drove 0.12 pF with 0.73 ns of slew and took 0.59 ns, and macro clock pins spread from 1.61 to 2.32 ns
# (clk skew 0.84 ns over all sinks, run route_18). Small buffers stay for the leaves' repair only.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_rule clock_trunk
set trunk_width *2
set trunk_spacing *2
# A trunk may narrow this close to a pin of its own, as the trunk width check allows
set trunk_taper_reach 20.0
set trunk_rounds 4
set latency_limit 3.0
set skew_limit 0.6
set macro_lead_limit 0.1
set macro_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set capture_root_cell sg13g2_buf_8
set capture_leaf_cell sg13g2_buf_4
# The capture gate is built as a leaf sink at the common insertion, and then hangs four levels above that
# place. The gate, the root and the leaves take about three buffer delays, but with the gate three levels up
# the routed capture registers came 0.05 to 0.38 ns after the median register (fifth gated run: clk
# insertion 3.08 ns, skew 0.63 ns), and a level is about 0.2 ns.
set capture_gate_levels 4

# Repair after the tree
# Hold into the SRAMs needed 0.1 ns of margin at the fast corner, because their hold windows are wide.
set cts_setup_margin 0.05
set cts_hold_margin 0.1
set hold_buffer_percent 30
# The test modes' hold paths to the BIST ports and scan_out lost up to 0.19 ns from the tree to the global
# routes, where only the functional mode is repaired again, and sign-off read them 0.13 ns short (route_10,
# signoff_pass2), so they get more in hand in mbist. Shift keeps the functional margin: padding every scan
# path to 0.25 or 0.4 ns added 175,000 to 300,000 um2 of hold buffers (route_15, route_12).
set test_hold_margin 0.25

# Global route
# Metal2 carries most pin access, so it is cut hardest, and the upper layers keep most of their tracks.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 60
set groute_setup_margin 0.0

# Detailed route
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set route_threads 8
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set droute_end_iteration 64
# A crowded route stops after this many seconds with its violations left, so each run ends with a report.
set droute_time_limit 1800
set antenna_route_time_limit 900

# Fill
# Plain fill only, because the decap cells break M1.b next to routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The platform's setRC.tcl writes its estimate of 2 ohms a via into the cut layers of the database, and
# extraction takes via resistance from there. Sign-off extracts with the technology LEF's values and scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. Extracted like that, the mbist address
# broadcast lost 0.66 ns and read as sign-off did (-0.48 ns, signoff_pass3), so the flow does the same.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 fast 0.88}

# The stages time on sign-off's own extraction (flow/rcx_extract.tcl), which gives its SPEF to the byte. The
# router's extraction reads more capacitance from the same rules (on 1.2's final database 4.8% on the median
# signal net, 17% on clock trunks), and the BIST pins of the macros read up to 0.106 ns off sign-off on it.
set flow_dir [file dirname [file normalize [info script]]]
set extract_lefs [list $tech_lef $cell_lef $platform_dir/lef/$tile_macro.lef $sram_dir/lef/$bank_macro.lef]

# ECO
# Release 1.0 closed with its setup margin at 0 and its slow-corner slack at 0.001 ns on the router's own
# timing. The second gated run came out at -0.001 ns in mbist (a recovery path from the core reset), so the
# rounds now keep 0.02 ns, which the route gate then sees above 0.
set eco_setup_margin 0.02
set eco_hold_margin 0.05
set eco_route_time_limit 900

# Views of both corners and a saved database
proc load_route_stage {odb {tree_built 1}} {
  global corners slow_libs fast_libs sdc_file platform_dir
  define_corners {*}$corners
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  # The SDC may be sourced once more after this, so later stages read it with the tree already built.
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_thread_count $::thread_count
}

# Parasitics of the routed wires at each corner, or of the global routes where extraction was refused
# The router's extraction refuses a layout with shorts. Otherwise sign-off's extractor writes the nominal SPEF
# as named, and a copy for each corner is written beside it, with its capacitance unit scaled.
proc read_routed_parasitics {spef} {
  global rc_rules cut_resistances corner_capacitance platform_dir flow_dir extract_lefs
  set tech [ord::get_db_tech]
  foreach {layer ohms} $cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  set refused [catch {extract_parasitics -ext_model_file $rc_rules} message]
  source $platform_dir/setRC.tcl
  if {$refused} {
    puts "extraction refused, timing from the global routes: $message"
    estimate_parasitics -global_routing
    return
  }
  if {![info exists ::env(EXTRACT_RUN)]} {
    error "EXTRACT_RUN names no extractor (flow/route.mk sets it)"
  }
  set root [file rootname $spef]
  set ::env(EXTRACT_LEFS) $extract_lefs
  set ::env(EXTRACT_DEF) ${root}_extract.def
  set ::env(EXTRACT_CUTS) $cut_resistances
  set ::env(EXTRACT_RULES) $rc_rules
  set ::env(EXTRACT_SPEF) $spef
  file delete -force $spef
  write_def ${root}_extract.def
  set start [clock milliseconds]
  set failed [catch {exec {*}$::env(EXTRACT_RUN) $flow_dir/rcx_extract.tcl >& ${root}_extract.log} message]
  file delete ${root}_extract.def
  if {$failed || ![file exists $spef]} {
    error "sign-off's extraction failed ($message), see ${root}_extract.log"
  }
  puts [format "sign-off's extraction: %s in %.0f s" $spef [expr {([clock milliseconds] - $start) / 1000.0}]]
  foreach {corner factor} $corner_capacitance {
    set corner_spef [file rootname $spef]_$corner.spef
    set source [open $spef]
    set copy [open $corner_spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $copy "*C_UNIT [expr {$value * $factor}] $unit"
        break
      }
      puts $copy $line
    }
    fcopy $source $copy
    close $source
    close $copy
    read_spef -corner $corner $corner_spef
  }
}

# Via4 kept clear beside the supply stacks while the router works
# Each stack from a TopMetal1 strap down to a rail lands on a Metal5 pad under the strap. Where a trunk turned
# from Metal4 onto Metal5 on the first tracks beside such a pad, its wide end came within the trunk rule's
# spacing of the pad, so the router pulled the wire back and drew the end at default width (26 trunk nets on
# route_16). Via4 cuts are kept out of a strip beside each pad, as wide as the rule's spacing and half its
# width. Pads on Metal5 straps get no strip, because there the strips met the straps' own cuts and moved the
# tapers elsewhere. Returns the obstructions, which are taken out after routing.
proc stack_clearances {} {
  global trunk_rule
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal5 [$tech findLayer Metal5]
  set via4 [$tech findLayer Via4]
  set top_via [$tech findLayer TopVia1]
  set reach {}
  foreach rule [$block getNonDefaultRules] {
    if {[$rule getName] eq $trunk_rule} {
      set layer_rule [$rule getLayerRule $metal5]
      set reach [expr {[$layer_rule getSpacing] + [$layer_rule getWidth] / 2}]
    }
  }
  if {$reach eq ""} {
    error "no rule $trunk_rule on Metal5"
  }
  set supply_boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        lappend supply_boxes {*}[$swire getWires]
      }
    }
  }

  # Metal5 straps in bands of 10 um, to find the pads that lie on a strap
  set straps [dict create]
  set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach box $supply_boxes {
    if {![$box isVia] && [$box getTechLayer] eq $metal5} {
      for {set band [expr {[$box yMin] / $band_height}]} {$band <= [$box yMax] / $band_height} {incr band} {
        dict lappend straps $band $box
      }
    }
  }

  set clearances {}
  foreach box $supply_boxes {
    if {![$box isVia]} {
      continue
    }
    set pad {}
    set stacked 0
    foreach shape [$box getViaBoxes] {
      if {[$shape getTechLayer] eq $top_via} {
        set stacked 1
      } elseif {[$shape getTechLayer] eq $metal5} {
        set pad $shape
      }
    }
    if {!$stacked || $pad eq ""} {
      continue
    }
    set on_strap 0
    set band [expr {([$pad yMin] + [$pad yMax]) / 2 / $band_height}]
    if {[dict exists $straps $band]} {
      foreach strap [dict get $straps $band] {
        if {[$strap xMin] <= [$pad xMax] && [$strap xMax] >= [$pad xMin] &&
            [$strap yMin] <= [$pad yMax] && [$strap yMax] >= [$pad yMin]} {
          set on_strap 1
          break
        }
      }
    }
    if {$on_strap} {
      continue
    }
    set y_low [expr {[$pad yMin] - $reach}]
    set y_high [expr {[$pad yMax] + $reach}]
    lappend clearances \
      [odb::dbObstruction_create $block $via4 [expr {[$pad xMin] - $reach}] $y_low [$pad xMin] $y_high] \
      [odb::dbObstruction_create $block $via4 [$pad xMax] $y_low [expr {[$pad xMax] + $reach}] $y_high]
  }
  puts "Via4 clearances beside supply stacks: [llength $clearances]"
  return $clearances
}

# Setup and hold at each corner, with the worst paths
# The summary file holds a line a corner of the functional mode and, with test_modes set, a line a mode
# and corner of the test modes, whose SDCs are read in turn before the functional one comes back.
proc report_corners {stage {test_modes 0}} {
  global route_reports constraints_dir sdc_file
  set summary [open $route_reports/${stage}_slack.txt w]
  set modes [expr {$test_modes ? {func mbist shift} : {func}}]
  foreach mode $modes {
    if {$mode ne "func"} {
      read_sdc $constraints_dir/$mode.sdc
      set_propagated_clock [all_clocks]
    }
    set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
      set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
      puts [format "%s %s%s: wns %.3f tns %.2f hold %.3f" $stage $prefix $corner [expr {min(0.0, $setup)}] $tns $hold]
      puts $summary [format "%s%s setup %.3f hold %.3f" $prefix $corner $setup $hold]
      report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $route_reports/${stage}_${prefix}setup_$corner.txt
      report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $route_reports/${stage}_${prefix}hold_$corner.txt
    }
  }
  close $summary
  if {$test_modes} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  }
}

# Clock nets that reach no sink directly, from the clock ports down
# Buffers, inverters and clock gates are passed through; every other load is a sink.
proc clock_trunk_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set trunks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set passes [regexp {^sg13g2_(buf|inv)_} $master]
      if {[string match sg13g2_*gcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set passes 1
      }
      if {!$passes} {
        incr sinks
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$sinks == 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Latest rising-edge arrival of a clock at a pin, or nothing
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    return $late
  }
  return {}
}

# A placed clock buffer of its own net, fed from a given net
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

# Clock buffers left with nothing to drive, removed level by level; returns how many went
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# Mean clock arrival at a macro's capture registers, at one corner
proc capture_arrival {wrapper corner} {
  set capture {}
  foreach pin [get_pins -quiet "$wrapper.g_capture*.u_capture/CLK"] {
    set time [clock_arrival $pin clk $corner]
    if {$time ne ""} {
      lappend capture $time
    }
  }
  if {![llength $capture]} {
    error "no clock arrival at the capture registers of $wrapper"
  }
  return [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
}

# Mean clock arrival at a macro's capture registers less the arrival at its clock pin, at one corner
proc macro_lead {wrapper corner} {
  set macro [clock_arrival [get_pins "$wrapper.u_macro/A_CLK"] clk $corner]
  if {$macro eq ""} {
    error "no clock arrival at $wrapper"
  }
  return [expr {[capture_arrival $wrapper $corner] - $macro}]
}

# Insertion delay and skew over all sinks, macro clock pins included, and the lead of each macro
# over its capture registers; returns the number of limits missed.
proc report_clock_tree {stage} {
  global clock_ports route_reports latency_limit skew_limit macro_lead_limit
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match *gcp* [get_property [$pin instance] ref_name]]} {
      lappend sinks [get_full_name $pin]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach pin_name {A_CLK B_CLK} {
      set pin [get_pins -quiet "[get_full_name [sta::find_instance [$inst getName]]]/$pin_name"]
      if {[llength $pin] && [lsearch -exact $sinks [get_full_name $pin]] < 0} {
        lappend sinks [get_full_name $pin]
      }
    }
  }
  set missed 0
  set report [open $route_reports/${stage}_clock_tree.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock $clock_ports {
      set times {}
      set captures [dict create]
      set macros [dict create]
      foreach name $sinks {
        set time [clock_arrival [get_pins $name] $clock $corner]
        if {$time eq ""} {
          continue
        }
        lappend times $time
        if {[regexp {^(.*)\.g_capture\[\d+\]\.u_capture/CLK$} $name -> wrapper]} {
          dict lappend captures $wrapper $time
        } elseif {[regexp {^(.*)\.u_macro/A_CLK$} $name -> wrapper]} {
          dict set macros $wrapper $time
        }
      }
      if {![llength $times]} {
        continue
      }
      set latest [tcl::mathfunc::max {*}$times]
      set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
      set line [format "%s %s %s: sinks %d latency %.3f skew %.3f" $stage $corner $clock [llength $times] $latest $skew]
      if {$latest > $latency_limit || $skew > $skew_limit} {
        append line " MISSED"
        incr missed
      }
      puts $line
      puts $report $line
      dict for {wrapper time} $macros {
        if {![dict exists $captures $wrapper]} {
          continue
        }
        set capture [dict get $captures $wrapper]
        set lead [expr {[tcl::mathop::+ {*}$capture] / [llength $capture] - $time}]
        set line [format "  %s macro %.3f captures %.3f..%.3f lead %.3f" $wrapper $time \
          [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] $lead]
        if {$lead > $macro_lead_limit} {
          append line " MISSED"
          incr missed
        }
        puts $report $line
      }
    }
  }
  close $report
  return $missed
}

# Wires of trunk nets below the rule's width away from their pins, one item a wire as
# {net xMin yMin xMax yMax layer}, every such wire of a net. A narrow end within trunk_taper_reach of a pin
# of the net is allowed.
proc narrow_trunks {} {
  global trunk_taper_reach
  set block [ord::get_db_block]
  set reach [expr {round($trunk_taper_reach * [$block getDbUnitsPerMicron])}]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      set start [$path cget -point]
      while {[$iterator getNextShape $path_shape]} {
        set end [$path_shape cget -point]
        set shape [$path_shape cget -shape]
        set dx [expr {[$end getX] - [$start getX]}]
        set dy [expr {[$end getY] - [$start getY]}]
        set start $end
        if {[$shape isVia] || ($dx == 0 && $dy == 0)} {
          continue
        }
        set width [expr {$dx != 0 ? [$shape yMax] - [$shape yMin] : [$shape xMax] - [$shape xMin]}]
        if {$width >= 2 * [[$shape getTechLayer] getWidth]} {
          continue
        }
        set taper 0
        if {abs($dx) + abs($dy) <= $reach} {
          foreach pin $pins {
            lassign $pin x1 y1 x2 y2
            set gap_x [expr {max(0, max($x1 - [$shape xMax], [$shape xMin] - $x2))}]
            set gap_y [expr {max(0, max($y1 - [$shape yMax], [$shape yMin] - $y2))}]
            if {$gap_x + $gap_y <= $reach} {
              set taper 1
              break
            }
          }
        }
        if {!$taper} {
          lappend found [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
        }
      }
    }
  }
  return $found
}

# The nets of a list of narrow wires, each once
proc trunk_nets {found} {
  set nets {}
  foreach item $found {
    set net [lindex $item 0]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Trunks routed again until every one keeps its width
# The router draws a trunk at default width where the wide wire would come within the rule's spacing of
# another shape, mostly beside rail stacks under TopMetal1 straps (5 of 835 trunk nets on the release run of
# 8614d3e). Each round destroys the narrow trunks' wires and routes them again. From the second round their
# neighbours within 3 um are routed again too, with every narrow wire blocked on its layer and no Via4
# clearance beside it, and from the third the rail stack vias within 2 um of a narrow wire are taken out,
# since each rail is fed at every other TopMetal1 strap as well. On the release database that left 3, 2 and
# 0 trunks. Up to release 1.5 a round blocked only the first narrow wire of each net: the record run of
# 750c7d9 left one net with 8 narrow wires of a detour on Metal5 after three rounds (9, 4, 2, 1 nets), and
# each round had moved the detour rather than removed it.
proc mend_trunks {rounds} {
  global signal_bottom_layer signal_top_layer droute_end_iteration eco_route_time_limit
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set block_margin [expr {round(0.6 * $dbu)}]
  set found [narrow_trunks]
  puts "narrow trunks: [llength [trunk_nets $found]], with [llength $found] narrow wires"
  for {set round 1} {$round <= $rounds && [llength $found]} {incr round} {
    global_route -start_incremental
    set blocks {}
    set neighbours 0
    set trimmed 0
    foreach item $found {
      lassign $item net x1 y1 x2 y2 layer
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$round >= 2} {
        lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
          [expr {$x1 - $block_margin}] [expr {$y1 - $block_margin}] [expr {$x2 + $block_margin}] [expr {$y2 + $block_margin}]]
      }
    }
    # One pass over the cells and one over the rail vias, each against every narrow wire
    if {$round >= 2} {
      set reach [expr {3 * $dbu}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach item $found {
          lassign $item net x1 y1 x2 y2
          if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set other [$iterm getNet]
          if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$other getWire] ne "NULL"} {
            odb::dbWire_destroy [$other getWire]
            incr neighbours
          }
        }
      }
    }
    if {$round >= 3} {
      set reach [expr {2 * $dbu}]
      foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] || [$box getDY] >= 2 * $dbu} {
              continue
            }
            foreach item $found {
              lassign $item net x1 y1 x2 y2
              if {[$box xMax] > $x1 - $reach && [$box xMin] < $x2 + $reach && [$box yMax] > $y1 - $reach && [$box yMin] < $y2 + $reach} {
                odb::dbSBox_destroy $box
                incr trimmed
                break
              }
            }
          }
        }
      }
    }
    global_route -end_incremental -allow_congestion
    set clearances {}
    foreach obstruction [stack_clearances] {
      set box [$obstruction getBBox]
      set near 0
      foreach item [expr {$round < 2 ? {} : $found}] {
        lassign $item net x1 y1 x2 y2
        if {[$box xMax] > $x1 - 3 * $dbu && [$box xMin] < $x2 + 3 * $dbu && [$box yMax] > $y1 - 3 * $dbu && [$box yMin] < $y2 + 3 * $dbu} {
          set near 1
        }
      }
      if {$near} {
        odb::dbObstruction_destroy $obstruction
      } else {
        lappend clearances $obstruction
      }
    }
    detailed_route \
      -bottom_routing_layer $signal_bottom_layer \
      -top_routing_layer $signal_top_layer \
      -droute_end_iter $droute_end_iteration \
      -droute_time_limit $eco_route_time_limit \
      -verbose 0
    foreach obstruction [concat $clearances $blocks] {
      odb::dbObstruction_destroy $obstruction
    }
    set found [narrow_trunks]
    puts "trunk round $round: $neighbours neighbour wires and $trimmed rail stack vias taken out, narrow trunks left\
      [llength [trunk_nets $found]], with [llength $found] narrow wires"
  }
}

# Clock nets over the library's fanout limit, mended on the routed design
# A capture gate takes the net at its level above its place in the built tree, but the gates of four banks
# once shared one net (ten loads against eight, sign-off electrical on gated_6). Such a net's driver is
# cloned: a buffer of the same cell, fed from the same net and placed among them, takes the half of the loads
# that lies furthest along the loads' longer spread. Moving a
# load onto another net of the tree instead found none within 0.03 ns of arrival closer than 1,000 um, and
# the nearest nets in time were behind other clock gates. Returns the nets whose loads changed, for their
# wires to be routed again.
proc mend_clock_fanout {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] - 1 > $limit} {
      lappend over $net
    }
  }
  set touched {}
  set index 0
  foreach net $over {
    set buffer [[$net getFirstOutput] getInst]
    set feed [[$buffer findITerm A] getNet]
    if {[llength [$feed getITerms]] - 1 >= $limit} {
      error "the net [$feed getName] ahead of [$buffer getName] has no room for a clone of it"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    # The clone stands at the centre of its loads. Beside its driver, on release 1.5's third layout, its
    # seven bank capture gates lay up to 1,500 um away on 4,000 um of trunk wire, and a gate's output came
    # 1.22 ns after its input. The legalization that follows moves it to the nearest free site.
    set clone [odb::dbInst_create $block [$buffer getMaster] clock_fanout_clone_$index]
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]))}]
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block clock_fanout_net_$index]
    $clone_net setSigType CLOCK
    # A trunk net's clone is a trunk too, so it takes the same rule (make trunk-check).
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $clone_net setNonDefaultRule $rule
    }
    [$clone findITerm A] connect $feed
    [$clone findITerm X] connect $clone_net
    foreach load $moved {
      set iterm [lindex $load 0]
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $clone_net
    }
    puts [format "clock fanout: %s drove %d loads; clone %s among them takes %d" [$buffer getName] \
      [llength $loads] [$clone getName] [llength $moved]]
    lappend touched $net $feed $clone_net
    incr index
  }
  return $touched
}
