# Spare cells for metal-only changes
# Every spare is named spare_<cluster>_<kind>_<index>, and its tie nets spare_<cluster>_tie_<level>_<index>,
# so that a later stage finds them with get_cells spare_*. Inputs are tied, outputs left open. Flip-flops get
# no dont_touch, since the tree builder stops on a held flop (ODB-0370); their clock pins are tied low, so
# they stay outside the clock tree, and their scan pins too, so they stay off the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

proc box_um {box dbu} {
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc inside {x y box {grow 0.0}} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 - $grow && $x <= $x1 + $grow && $y >= $y0 - $grow && $y <= $y1 + $grow}
}

# Areas kept clear: macros with their channels, closed channels, fences
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [box_um [$inst getBBox] $dbu]
  }
}
set blocked_boxes {}
foreach blockage [$block getBlockages] {
  lappend blocked_boxes [box_um [$blockage getBBox] $dbu]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked_boxes [box_um $box $dbu]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [box_um [$row getBBox] $dbu]
}

# Register file and sequencer, found by their registers
set control_points {}
foreach module $spare_control_modules {
  foreach inst [$block getInsts] {
    if {[string match "${module}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend control_points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
if {[llength $control_points] == 0} {
  error "spares: no register of $spare_control_modules"
}
set xs [lsort -real [lmap point $control_points {lindex $point 0}]]
set ys [lsort -real [lmap point $control_points {lindex $point 1}]]
set count [llength $xs]
set control_box [list [lindex $xs [expr {$count / 20}]] [lindex $ys [expr {$count / 20}]] \
  [lindex $xs [expr {$count * 19 / 20}]] [lindex $ys [expr {$count * 19 / 20}]]]
puts "spares: control area [format {%.0f %.0f %.0f %.0f} {*}$control_box] from $count registers"

# Cluster sites
# A grid point that falls on a macro's channel or a fence moves to the nearest clear place within half
# a pitch, so that the logic beside the macro columns and the lane bands keeps a cluster near it.
proc site_clear {x y} {
  global macro_boxes blocked_boxes row_boxes spare_macro_clearance spare_row_width
  foreach box $macro_boxes {
    if {[inside $x $y $box $spare_macro_clearance]} {
      return 0
    }
  }
  foreach box $blocked_boxes {
    if {[inside $x $y $box [expr {$spare_row_width / 2}]]} {
      return 0
    }
  }
  foreach box $row_boxes {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

set offsets {}
set reach [expr {int($spare_pitch / 2 / 10)}]
for {set i -$reach} {$i <= $reach} {incr i} {
  for {set j -$reach} {$j <= $reach} {incr j} {
    if {$i * $i + $j * $j <= $reach * $reach} {
      lappend offsets [list [expr {$i * 10.0}] [expr {$j * 10.0}] [expr {$i * $i + $j * $j}]]
    }
  }
}
set offsets [lsort -integer -index 2 $offsets]

set sites {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    foreach offset $offsets {
      set sx [expr {$x + [lindex $offset 0]}]
      set sy [expr {$y + [lindex $offset 1]}]
      if {[site_clear $sx $sy]} {
        lappend sites [list $sx $sy [inside $sx $sy $control_box [expr {$spare_pitch / 2}]]]
        break
      }
    }
  }
}

# Cells of one cluster, left to right in rows from its site
proc spare_place {inst x y} {
  global spare_row_width site_width row_height core_margin_x core_margin_y
  upvar 1 cursor_x cursor_x cursor_y cursor_y
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$cursor_x + $width > $x + $spare_row_width / 2} {
    set cursor_x [expr {$x - $spare_row_width / 2}]
    set cursor_y [expr {$cursor_y + $row_height}]
  }
  set px [expr {$core_margin_x + round(($cursor_x - $core_margin_x) / $site_width) * $site_width}]
  set py [expr {$core_margin_y + round(($cursor_y - $core_margin_y) / $row_height) * $row_height}]
  $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
  $inst setPlacementStatus PLACED
  set cursor_x [expr {$cursor_x + $width}]
}

set totals [dict create]
set index 0
foreach site $sites {
  lassign $site x y control
  set cluster [format c%02d $index]
  set scale [expr {$control ? $spare_control_scale : 1}]
  set cursor_x [expr {$x - $spare_row_width / 2}]
  set cursor_y [expr {$y - 2 * $row_height}]
  set low {}
  set high {}
  set mix {}
  foreach {kind cell count} $spare_mix {
    lappend mix $kind $cell [expr {$count * $scale}]
  }
  if {$control} {
    lappend mix {*}$spare_control_extra
  }
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
      spare_place $inst $x $y
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
      dict incr totals $kind
    }
  }

  # Tie cells of at most spare_tie_fanout loads each, beside their loads
  foreach {level pins cell pin} [list lo $low sg13g2_tielo L_LO hi $high sg13g2_tiehi L_HI] {
    set master [$db findMaster $cell]
    set part 0
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block $master spare_${cluster}_tie${level}_$part]
      spare_place $tie $x $y
      set net [odb::dbNet_create $block spare_${cluster}_tie_${level}_$part]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      dict incr totals tie$level
      incr part
    }
  }
  incr index
}

# Hold everything but the flip-flops
# The reset buffers are held once the reset trees have taken them in.
set held 0
set reset_kinds [lmap {synchronizer kind} $spare_reset_kinds {set kind}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![[$inst getMaster] isSequential] &&
      [lindex [split $name _] 2] ni $reset_kinds} {
    set_dont_touch [sta::find_instance $name]
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

set controls [llength [lsearch -all -index 2 $sites 1]]
puts "spares: [llength $sites] clusters, $controls over the register file and sequencer, $held cells held"
dict for {kind count} $totals {
  puts [format "spares: %-6s %5d" $kind $count]
}
