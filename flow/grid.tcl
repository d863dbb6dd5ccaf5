# Supply rails, straps, spines and tap pins

source [file join [file dirname [info script]] load.tcl]
load_checkpoint 2_scan

proc on_grid {value} {
  return [expr {round($value * 100) / 100.0}]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Supply connections, macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid rails
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

# Metal5 straps over the rows
# Stripe offsets are centre lines. Each strap is centred on a rail of its own net, VDD on row 1 and VSS on
# row 4 of every ten. Both nets then have a strap in the strips above and below the tile column and in each
# tile channel, where the rails alone had carried one net across the column (signoff_pass3).
set strap_m5_offset [on_grid [expr {1 * $row_height}]]
set strap_m5_spacing [on_grid [expr {3 * $row_height - $strap_m5_width}]]
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing $strap_m5_spacing -offset $strap_m5_offset

# Regular TopMetal1 pairs, four a tap pitch, midway between the spines
set tap_pitch [on_grid [expr {$die_w / 5.0}]]
set first_tap [on_grid [expr {[lindex $tap_fractions 0] * $die_w}]]
set strap_tm1_pitch [on_grid [expr {$tap_pitch / 4.0}]]
set strap_pair [expr {2 * $strap_tm1_width + $strap_tm1_spacing}]
set core_urx [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# Tile column with its halo
set column_west 1e9
set column_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_macro} {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin] / double($dbu) - $macro_halo)}]
    set column_east [expr {max($column_east, [[$inst getBBox] xMax] / double($dbu) + $macro_halo)}]
  }
}

# Pairs
# The Metal5 straps east of the tile column start at its halo, 0.44 um short of the VDD strap of the pair
# there, and without a via to that strap the column fed the east only through its channel rails
# (signoff_pass3). That pair moves 4 um east. A pair beside a spine can't move, since it would come too
# close to the spine.
for {set m -4} {$m <= 20} {incr m} {
  set west_edge [expr {$first_tap + ($m + 0.5) * $strap_tm1_pitch - $strap_pair / 2.0}]
  if {$west_edge < $core_llx || $west_edge + $strap_pair > $core_urx} {
    continue
  }
  if {$west_edge < $column_east && $west_edge + $strap_tm1_width > $column_east - $macro_halo} {
    set west_edge [expr {$west_edge + 4.0}]
  }
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing \
    -pitch $tap_pitch -offset [on_grid [expr {$west_edge + $strap_tm1_width / 2.0 - $core_llx}]] -number_of_straps 1
}

# Spine pairs
# VDD lies west and VSS east of each tap position, so each tap pin sits half a pair off its nominal x.
# Each spine is two halves with a slit between them, since TopMetal1 wider than 30 um needs slits (the
# first sign-off found Slt.c.TM1 on all ten whole 60 um spines).
set half_width [expr {($spine_width - $spine_slit) / 2.0}]
foreach {net_name side} {VDD -1 VSS 1} {
  foreach half {0 1} {
    set centre [expr {$first_tap + $side * ($spine_spacing / 2.0 + $half_width / 2.0 + $half * ($half_width + $spine_slit))}]
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $half_width -nets $net_name \
      -pitch $tap_pitch -offset [on_grid [expr {$centre - $core_llx}]] -number_of_straps 5 -extend_to_boundary
  }
}

# One more pair over the input strip, whose rows no regular pair reaches
set input_pair_offset [on_grid [expr {$input_strip / 2.0 - $strap_pair / 2.0 + $strap_tm1_width / 2.0}]]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing \
  -pitch $tap_pitch -offset $input_pair_offset -number_of_straps 1

# Core grid vias
# Rail stacks stay at most four columns wide. Full-length arrays under the Metal5 straps and full-width
# stacks under the spines walled off Metal2 to Metal4 and overflowed global routing.
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Macro grid
# The pitch puts straps of both nets in the VDD! and the VDDARRAY! bands whichever way a macro is flipped.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} \
  -halo $macro_halo -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Rail stacks the grid generator leaves out
# Two kinds of rail get no stack of their own at the TopMetal1 crossings. A Metal5 strap lies along the whole
# length of the rail under it, and the generator joins the two by one via array at the end of their overlap;
# one such rail dropped 74.6 mV at the first sign-off against 10 mV on the rails beside it (signoff_pass1).
# And the first rail beyond a macro's halo straddles the macro grid's edge; above banks 0 and 2 that row
# dropped 30.6 mV at the second sign-off (signoff_pass2). Each such rail now gets a copy of every stack
# column that the next rail of its net has and it lacks, without the TopVia1 under a strap, and none where
# the copy comes within 1 um of another Metal5 shape or TopVia1 array.
set copied 0
set clearance [expr {round(1.0 * $dbu)}]
set rail_pitch [expr {round(2 * $row_height * $dbu)}]
set rail_height [expr {round($rail_width * $dbu)}]
# Metal5 shapes and TopVia1 arrays of both nets, and TopMetal1 shapes by net
set metal5_keep {}
set topvia_keep {}
set topmetal [dict create]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$box getDY] >= 2 * $dbu && [[$via getTopLayer] getName] eq "TopMetal1"} {
          lappend topvia_keep $area
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box getDY] != round($strap_m5_width * $dbu)} {
        lappend metal5_keep $area
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend topmetal $net_name $area
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set rails {}
  set columns [dict create]
  set strap_rows {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        if {[$box getDY] < 2 * $dbu} {
          set row [expr {round(($centre - $rail_height / 2) / 10.0)}]
          dict lappend columns $row [list [expr {([$box xMin] + [$box xMax]) / 2}] $centre $box]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal1" && [$box getDY] == $rail_height} {
        lappend rails $box
      } elseif {$layer eq "Metal5" && [$box getDY] == round($strap_m5_width * $dbu)} {
        lappend strap_rows [list $centre [$box xMin] [$box xMax]]
      }
    }
  }
  foreach rail $rails {
    set centre [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set strap_spans {}
    foreach row $strap_rows {
      lassign $row strap_centre strap_x1 strap_x2
      if {abs($strap_centre - $centre) <= $dbu / 2} {
        lappend strap_spans [list $strap_x1 $strap_x2]
      }
    }
    set own [expr {[dict exists $columns [expr {round(($centre - $rail_height / 2) / 10.0)}]] ?
      [dict get $columns [expr {round(($centre - $rail_height / 2) / 10.0)}]] : {}}]
    foreach step [list -$rail_pitch $rail_pitch] {
      set key [expr {round(($centre + $step - $rail_height / 2) / 10.0)}]
      if {![dict exists $columns $key]} {
        continue
      }
      # The neighbour's vias by column
      set stacks [dict create]
      foreach item [dict get $columns $key] {
        dict lappend stacks [lindex $item 0] [lindex $item 2]
      }
      dict for {x boxes} $stacks {
        if {$x < [$rail xMin] || $x > [$rail xMax]} {
          continue
        }
        # A strap may cover only part of the rail. The VDD rail at the top of a tile channel got stacks
        # without TopVia1 across the channel, where no strap lies over it (signoff_pass3).
        set under_strap 0
        foreach span $strap_spans {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set under_strap 1
          }
        }
        set blocked 0
        foreach item $own {
          set box [lindex $item 2]
          if {[$box xMax] + $clearance > [lindex [lsort -integer [lmap b $boxes {$b xMin}]] 0] &&
              [$box xMin] - $clearance < [lindex [lsort -integer -decreasing [lmap b $boxes {$b xMax}]] 0]} {
            set blocked 1
          }
        }
        set copies {}
        foreach box $boxes {
          set via [$box getBlockVia]
          if {$under_strap && [[$via getTopLayer] getName] eq "TopMetal1"} {
            continue
          }
          set y1 [expr {[$box yMin] - $step - $clearance}]
          set y2 [expr {[$box yMax] - $step + $clearance}]
          set top [[$via getTopLayer] getName]
          if {$top eq "TopMetal1"} {
            # A stack to TopMetal1 only where a TopMetal1 shape of the net covers it
            set covered 0
            foreach area [dict get $topmetal $net_name] {
              lassign $area ax1 ay1 ax2 ay2
              if {$ax1 <= [$box xMin] && $ax2 >= [$box xMax] && $ay1 <= [$box yMin] - $step && $ay2 >= [$box yMax] - $step} {
                set covered 1
              }
            }
            if {!$covered} {
              set blocked 1
            }
          }
          if {$top in {Metal5 TopMetal1}} {
            foreach area [expr {$top eq "Metal5" ? $metal5_keep : [concat $metal5_keep $topvia_keep]}] {
              lassign $area ax1 ay1 ax2 ay2
              if {$ax2 > [$box xMin] - $clearance && $ax1 < [$box xMax] + $clearance && $ay2 > $y1 && $ay1 < $y2} {
                set blocked 1
              }
            }
          }
          lappend copies [list $via [expr {([$box yMin] + [$box yMax]) / 2 - $step}]]
        }
        if {$blocked || ![llength $copies]} {
          continue
        }
        foreach copy $copies {
          lappend own [list $x [lindex $copy 1] [odb::dbSBox_create $swire [lindex $copy 0] $x [lindex $copy 1] STRIPE]]
        }
        incr copied
      }
    }
  }
}
puts "rail stack columns copied: $copied"

# TopVia1 clashes beside the banks
# The spine at W/2 overlaps the west column of banks by 16 um. The macro grid's Metal5 strap takes a via
# array the whole width of the spine, and the rails in the halo rows west of the macro have their own via
# stacks up to the same spine, so the two TopVia1 arrays overlapped (88 cut short and cut spacing
# violations on route_05). The rail stacks that come within 1 um of a macro strap's array are taken out
# whole, because each rail is also fed at every other TopMetal1 strap. Taking out the TopVia1 alone left
# the stack's Metal5 pad 0.1 um from the strap (a Metal5 spacing violation on route_16).
set clearance [expr {round(1.0 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  set arrays {}
  set stacks {}
  set lower [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getTopLayer] getName] ne "TopMetal1" && [$box getDY] < 2 * $dbu} {
        dict lappend lower [expr {round(([$box yMin] + [$box yMax]) / 200.0)}] $box
        continue
      }
      if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box getDY] < 2 * $dbu} {
        lappend stacks $box
      } elseif {[$box getDY] >= round(($macro_m5_width - 0.01) * $dbu)} {
        lappend arrays $box
      }
    }
  }
  foreach stack $stacks {
    foreach array $arrays {
      if {[$stack xMax] > [$array xMin] && [$stack xMin] < [$array xMax] &&
          [$stack yMax] + $clearance > [$array yMin] && [$stack yMin] < [$array yMax] + $clearance} {
        set row [expr {round(([$stack yMin] + [$stack yMax]) / 200.0)}]
        foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          if {![dict exists $lower $key]} {
            continue
          }
          set kept {}
          foreach box [dict get $lower $key] {
            if {[$box xMin] >= [$stack xMin] && [$box xMax] <= [$stack xMax]} {
              odb::dbSBox_destroy $box
            } else {
              lappend kept $box
            }
          }
          dict set lower $key $kept
        }
        odb::dbSBox_destroy $stack
        incr removed
        break
      }
    }
  }
}
puts "rail stacks removed beside macro strap arrays: $removed"

# Bridges over the tile column's edges
# The core straps stop at the tile column's halo and the macro grid's straps stop inside the macros, so no
# TopMetal1 strap lies on both, and every current between the column and its sides ran in the channel rails
# (signoff_pass3). Each macro strap at the east edge is drawn on to the first TopMetal1 strap of its net
# beyond the halo, and each core strap at the west edge on to the TopMetal1 strap of its net at the start of
# the macro grid, with a TopVia1 array there. A bridge that would come within 1 um of other Metal5 or
# TopVia1 is left out, because the first bridges made TopVia1 cut shorts and Metal5 spacing faults
# beside the arrays already on those straps.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set west_limit [expr {round($column_west * $dbu)}]
set east_limit [expr {round($column_east * $dbu)}]
set reach [expr {round(16.0 * $dbu)}]
set clearance [expr {round(1.0 * $dbu)}]
set metal5_shapes [dict create]
set topvias {}
set straps [dict create]
set tm1_straps [dict create]
foreach net_name {VDD VSS} {
  dict set metal5_shapes $net_name {}
  dict set straps $net_name {}
  dict set tm1_straps $net_name {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && "Metal5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          dict lappend metal5_shapes $net_name $area
        }
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal1"} {
          lappend topvias [list $net_name {*}$area]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal5"} {
        dict lappend metal5_shapes $net_name $area
        dict lappend straps $net_name $box
      } elseif {$layer eq "TopMetal1" && [$box getDX] == round($strap_tm1_width * $dbu)} {
        dict lappend tm1_straps $net_name $area
      }
    }
  }
}
# Generated via of a cut layer and size
proc bridge_via {block cut_name width height} {
  foreach via [$block getVias] {
    if {[string match "${cut_name}_${width}_${height}_*" [$via getName]]} {
      return $via
    }
  }
  return NULL
}
set bridged 0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  # First TopMetal1 strap of the net beyond the east halo, and the one at the start of the macro grid
  set east_tm1 {}
  set west_tm1 {}
  foreach area [dict get $tm1_straps $net_name] {
    lassign $area x1 y1 x2 y2
    if {$x1 >= $east_limit && ($east_tm1 eq "" || $x1 < [lindex $east_tm1 0])} {
      set east_tm1 $area
    }
    if {$x1 >= $west_limit && $x2 <= $west_limit + $reach && ($west_tm1 eq "" || $x1 > [lindex $west_tm1 0])} {
      set west_tm1 $area
    }
  }
  foreach box [dict get $straps $net_name] {
    set target {}
    if {[$box xMax] > $east_limit - $macro_halo * $dbu - $reach && [$box xMax] < $east_limit && $east_tm1 ne ""} {
      set x1 [$box xMax]
      set target $east_tm1
    } elseif {[$box xMax] >= $west_limit - $reach && [$box xMax] <= $west_limit && $west_tm1 ne ""} {
      set x1 [$box xMax]
      set target $west_tm1
    }
    if {$target eq ""} {
      continue
    }
    lassign $target tx1 ty1 tx2 ty2
    set y1 [$box yMin]
    set y2 [$box yMax]
    set source [list [$box xMin] $y1 [$box xMax] $y2]

    # Metal5 of the net may touch the bridge only where the bridge covers it across its whole height
    set blocked 0
    foreach net_check {VDD VSS} {
      foreach area [dict get $metal5_shapes $net_check] {
        lassign $area ax1 ay1 ax2 ay2
        if {$area eq $source || $ax2 <= $x1 - $clearance || $ax1 >= $tx2 + $clearance ||
            $ay2 <= $y1 - $clearance || $ay1 >= $y2 + $clearance} {
          continue
        }
        if {$net_check ne $net_name || $ay1 < $y1 || $ay2 > $y2 || $ax2 < $x1 || $ax1 > $tx2} {
          set blocked 1
        }
      }
    }
    if {$blocked} {
      continue
    }

    # A TopVia1 array of its own, unless another one lies on the bridge
    set joined 0
    set via_room 1
    foreach item $topvias {
      lassign $item via_net ax1 ay1 ax2 ay2
      if {$ax2 <= $tx1 - $clearance || $ax1 >= $tx2 + $clearance || $ay2 <= $y1 - $clearance || $ay1 >= $y2 + $clearance} {
        continue
      }
      set via_room 0
      if {$via_net eq $net_name && $ay1 >= $y1 && $ay2 <= $y2} {
        set joined 1
      }
    }
    set via [bridge_via $block via5_6 [expr {$tx2 - $tx1}] [expr {$y2 - $y1}]]
    if {!$joined && (!$via_room || $via eq "NULL")} {
      continue
    }
    odb::dbSBox_create $swire $metal5 $x1 $y1 $tx2 $y2 STRIPE
    dict lappend metal5_shapes $net_name [list $x1 $y1 $tx2 $y2]
    if {!$joined} {
      odb::dbSBox_create $swire $via [expr {($tx1 + $tx2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    }
    incr bridged
  }
}
puts "tile column bridges: $bridged"

# No rail stacks under the fed end of a spine
# Each spine is fed from one end, so the fed end of one spine faces the unfed ends of its neighbours of the
# same net, and current crosses between them in the rows near that die edge. The rails took a third of it
# through their stacks under the fed end, and every Metal1 rail item over the EM limit on the release run of
# 8614d3e lay within 230 um of a fed end. Under the fed end, within the reach below, rails now have no stack
# of their own to the spine, so that current crosses on the Metal5 straps, whose arrays on the spine stay.
# A trial on that run's database took the items over the limit from 66 to 9 (runs/supply_em.rst).
set foot_reach [expr {round($foot_stack_reach * $dbu)}]
set die_top [[$block getDieArea] yMax]
set feet {}
foreach fraction $tap_fractions {
  set x [expr {$first_tap + ($fraction - [lindex $tap_fractions 0]) * 5 * $tap_pitch}]
  set north_net [expr {[lsearch $vdd_north_taps $fraction] >= 0 ? "VDD" : "VSS"}]
  foreach net_name {VDD VSS} {
    set x1 [expr {$net_name eq "VDD" ? $x - $spine_spacing / 2.0 - $spine_width : $x + $spine_spacing / 2.0}]
    lappend feet [list $net_name [expr {round($x1 * $dbu)}] [expr {round(($x1 + $spine_width) * $dbu)}] \
      [expr {$net_name eq $north_net ? "north" : "south"}]]
  }
}
set foot_removed 0
foreach foot $feet {
  lassign $foot net_name x1 x2 edge
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [$box getDY] >= 2 * $dbu} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {$edge eq "south" ? $y : $die_top - $y}]
      if {$x >= $x1 && $x <= $x2 && $distance < $foot_reach} {
        odb::dbSBox_destroy $box
        incr foot_removed
      }
    }
  }
}
puts "rail vias removed under the fed ends: $foot_removed"

# Tap pins on the spine ends
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
}
foreach fraction $tap_fractions {
  set x [expr {$first_tap + ($fraction - [lindex $tap_fractions 0]) * 5 * $tap_pitch}]
  set north_net [expr {[lsearch $vdd_north_taps $fraction] >= 0 ? "VDD" : "VSS"}]
  set south_net [expr {$north_net eq "VDD" ? "VSS" : "VDD"}]
  foreach {net_name edge} [list $north_net north $south_net south] {
    if {$net_name eq "VDD"} {
      set x1 [expr {$x - $spine_spacing / 2.0 - $spine_width}]
    } else {
      set x1 [expr {$x + $spine_spacing / 2.0}]
    }
    set x2 [expr {$x1 + $spine_width}]
    if {$edge eq "north"} {
      set y1 [expr {$die_h - $tap_pin_depth}]
      set y2 $die_h
    } else {
      set y1 0.0
      set y2 $tap_pin_depth
    }
    # One pin shape on each half of the slit spine, since a pin must lie on metal
    foreach {left right} [list $x1 [expr {$x1 + $half_width}] [expr {$x2 - $half_width}] $x2] {
      set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $bpin $tm1 [expr {round($left * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($y2 * $dbu)}]
      $bpin setPlacementStatus FIRM
    }
    puts [format "tap %s %s x %.2f..%.2f y %.2f..%.2f" $net_name $edge $x1 $x2 $y1 $y2]
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_grid
write_def $results_dir/3_grid.def
