# Abstract and netlists of the routed block

set views_dir $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Netlists
# Fill cells carry supply pins alone and stay out of both.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "left out of the netlists: $physical"
write_verilog -remove_cells $physical $views_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/$top.pg.v

# Abstract
# Each layer in use is closed over the die, which hides the inside from the chip's router. The closed
# areas are then opened again over every pin and a spacing around it, so the chip can reach each pin
# from outside the edge without running into the block's own obstruction.
set raw $views_dir/run/$top.closed.lef
write_abstract_lef -bloat_occupied_layers $raw

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set openings [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set halo [$layer getSpacing]
      dict lappend openings [$layer getName] [list \
        [expr {max([$box xMin] - $halo, [lindex $die_box 0])}] [expr {max([$box yMin] - $halo, [lindex $die_box 1])}] \
        [expr {min([$box xMax] + $halo, [lindex $die_box 2])}] [expr {min([$box yMax] + $halo, [lindex $die_box 3])}]]
    }
  }
}

# Rectangles that cover a box less a set of holes, in vertical slabs between the holes' edges
proc box_less_holes {box holes} {
  lassign $box x1 y1 x2 y2
  set edges [list $x1 $x2]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set previous {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges $i+1]
    set cuts {}
    foreach hole $holes {
      if {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right} {
        lappend cuts [list [lindex $hole 1] [lindex $hole 3]]
      }
    }
    set spans {}
    set y $y1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut bottom ceiling
      if {$bottom > $y} {
        lappend spans [list $y $bottom]
      }
      set y [expr {max($y, $ceiling)}]
    }
    if {$y < $y2} {
      lappend spans [list $y $y2]
    }
    # A slab with the same spans as the one before widens that one.
    if {$spans eq $previous && [llength $rects]} {
      set count [llength $spans]
      for {set j [expr {[llength $rects] - $count}]} {$j < [llength $rects]} {incr j} {
        lset rects $j 2 $right
      }
    } else {
      foreach span $spans {
        lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
      }
    }
    set previous $spans
  }
  return $rects
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set source [open $raw]
set text [read $source]
close $source
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "no obstructions in $raw"
}
set obstruction [string range $text {*}$span]
set layers [regexp -all -inline {LAYER (\S+) ;} $obstruction]
if {![llength $layers]} {
  error "no obstruction layers in $raw"
}
set lines [list "" "  OBS"]
foreach {match layer} $layers {
  set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  set rects [box_less_holes $die_box $holes]
  lappend lines "    LAYER $layer ;"
  foreach rect $rects {
    lappend lines "      RECT [join [lmap value $rect { microns $value }]] ;"
  }
  puts "obstruction $layer: [llength $rects] rectangles, [llength $holes] pin openings"
}
lappend lines "  END" ""
set abstract [open $views_dir/$top.lef w]
puts -nonewline $abstract [string replace $text {*}$span [join $lines \n]]
close $abstract
