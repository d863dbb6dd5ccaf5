# Clock trunks routed at double width and double spacing

# A root net with more loads than this has no tree behind it yet. It is the kit's fanout limit.
set root_load_limit 8
# The router narrows a trunk to the default width where it enters a cell pin, so that it fits the pin's
# access. Such a taper is accepted when it lies within this distance of a pin or port of its own net, and
# counted.
set taper_limit_um 20.0

# Design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set report [open $::env(REPORT_FILE) w]
proc say {text} {
  puts $::report $text
  puts $text
}
proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Trunk nets
# Every net with a non-default rule is a trunk, and so is the root net of every clock. Below the root, every
# clock net that reaches no sink directly is a trunk as well, so a trunk that lost its rule is still judged.
proc tree_trunks {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]
          && !([string match sg13g2_*gcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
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
      lappend found $net
    }
  }
  return $found
}

# Whether a shape lies within a distance of one of the pin boxes
proc near_pin {boxes shape limit} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set gap_x [expr {max(0, max($x1 - [$shape xMax], [$shape xMin] - $x2))}]
    set gap_y [expr {max(0, max($y1 - [$shape yMax], [$shape yMin] - $y2))}]
    if {$gap_x + $gap_y <= $limit} {
      return 1
    }
  }
  return 0
}

set trunks [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set trunks [$net getName] $net
  }
}
set failures {}
set roots {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      say "clock [get_name $clock]: port [get_full_name $port] has no net"
      lappend failures [get_name $clock]
      continue
    }
    set loads [llength [$net getITerms]]
    if {$loads > $root_load_limit} {
      say "clock [get_name $clock]: no clock tree ($loads loads on the root net [$net getName])"
      lappend failures [get_name $clock]
    }
    dict set trunks [$net getName] $net
    lappend roots [$net getName]
    foreach trunk [tree_trunks $net] {
      dict set trunks [$trunk getName] $trunk
    }
  }
}
say "design: $::env(DEF_FILE)"
say "trunk nets: [dict size $trunks], of them [llength $roots] clock root nets"
say ""

# Rule and wires of each trunk
# A segment's width is its extent across its own direction. Vias and zero-length patches are left out,
# since only the wires carry the rule's width.
set shape [odb::dbShape]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $trunks {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    say "$name: FAIL, no non-default rule"
    lappend failures $name
    continue
  }

  set rule_ok 1
  set layers_used [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    say "$name: FAIL, not routed (rule [$rule getName])"
    lappend failures $name
    continue
  }
  set narrow {}
  set tapers 0
  set taper_length 0
  set segments 0
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set taper_limit [expr {round($taper_limit_um * [$block getDbUnitsPerMicron])}]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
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
      set layer [$shape getTechLayer]
      set box_width [expr {[$shape xMax] - [$shape xMin]}]
      set box_height [expr {[$shape yMax] - [$shape yMin]}]
      set width [expr {$dx != 0 ? $box_height : $box_width}]
      set required [expr {2 * [$layer getWidth]}]
      dict set layers_used [$layer getName] 1
      incr segments
      if {$width < $required} {
        set length [expr {abs($dx) + abs($dy)}]
        set near [expr {$length <= $taper_limit ? [near_pin $pin_boxes $shape $taper_limit] : 0}]
        if {$near} {
          incr tapers
          incr taper_length $length
          continue
        }
        lappend narrow [list [$layer getName] [microns $width] [microns $required] \
                          [microns [$shape xMin]] [microns [$shape yMin]]]
      }
    }
  }

  # Rule on every layer the net uses
  foreach layer_name [dict keys $layers_used] {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      say "$name: FAIL, rule [$rule getName] has no entry for $layer_name"
      set rule_ok 0
      continue
    }
    if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      say "$name: FAIL, rule [$rule getName] on $layer_name has width [microns [$layer_rule getWidth]]\
           and spacing [microns [$layer_rule getSpacing]], below twice [microns [$layer getWidth]]\
           and [microns [$layer getSpacing]]"
      set rule_ok 0
    }
  }

  if {$segments == 0} {
    say "$name: FAIL, no wire segments"
    lappend failures $name
  } elseif {[llength $narrow] > 0} {
    lassign [lindex $narrow 0] layer_name width required x y
    say "$name: FAIL, [llength $narrow] of $segments segments below double width,\
         first on $layer_name at ($x, $y): $width um, needs $required um"
    lappend failures $name
  } elseif {!$rule_ok} {
    lappend failures $name
  } else {
    say "$name: pass, rule [$rule getName], $segments segments on [join [lsort [dict keys $layers_used]] {, }],\
         $tapers pin tapers [microns $taper_length] um"
  }
}

say ""
if {[llength $failures] > 0} {
  say "TRUNK CHECK FAIL: [llength $failures] nets or clocks"
  close $report
  exit 1
}
say "TRUNK CHECK PASS: [dict size $trunks] trunk nets"
close $report
exit 0
