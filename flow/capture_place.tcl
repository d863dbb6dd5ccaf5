# Capture registers beside their macro pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Rows by their lower edge
set row_at [dict create]
foreach row [$block getRows] {
  dict lappend row_at [lindex [$row getOrigin] 1] $row
}

proc row_span {rows x} {
  foreach row $rows {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return {}
}

# The read path leaves under 0.3 ns for wire, so every capture register starts on its pin's
# column in the first rows of the channel and stays fixed there.
set captures {}
set row_h [expr {round($row_height * $dbu)}]
set open_depth [expr {round($pin_edge_depth * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set core_lly [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {![string match $capture_pattern [$inst getName]]} {
    continue
  }
  set driver {}
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set macro [$driver getInst]
  set pin [$driver getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set mbox [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set first [expr {($core_lly + (([$mbox yMin] - $halo - $core_lly) / $row_h - 1) * $row_h)}]
    set step -$row_h
  } else {
    set first [expr {$core_lly + (([$mbox yMax] + $halo - $core_lly + $row_h - 1) / $row_h) * $row_h}]
    set step $row_h
  }
  set edge_y [expr {$step > 0 ? [$mbox yMax] : [$mbox yMin]}]
  lappend captures [list $pin_x $first $step $inst [$macro getName] $edge_y]
}

# Greedy packing, nearest row first
set row_end [dict create]
set placed 0
foreach capture [lsort -integer -index 0 $captures] {
  lassign $capture pin_x first step inst macro_name edge_y
  set width [[$inst getMaster] getWidth]
  set site [expr {round($site_width * $dbu)}]
  for {set k 0} {$k < 4} {incr k} {
    set y [expr {$first + $k * $step}]
    if {[expr {$step > 0 ? $y + $row_h - $edge_y : $edge_y - $y}] > $open_depth} {
      break
    }
    set key "$macro_name $y"
    set x [expr {(($pin_x - $width / 2) / $site) * $site}]
    if {[dict exists $row_end $key]} {
      set x [expr {max($x, [dict get $row_end $key])}]
    }
    set row [expr {[dict exists $row_at $y] ? [row_span [dict get $row_at $y] $x] : {}}]
    if {$row eq ""} {
      continue
    }
    set row_box [$row getBBox]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
    set limit [expr {min([$row_box xMax], [[[$block findInst $macro_name] getBBox] xMax])}]
    if {$x + $width <= $limit && $x - $pin_x < 4 * $width} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set row_end $key [expr {$x + $width}]
      incr placed
      break
    }
  }
}
puts "capture registers: $placed of [llength $captures] placed at their pins"
