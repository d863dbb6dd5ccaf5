# Die, macros, keep-outs and pins

source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $tile_macro $bank_macro] {
  set lef [lindex [glob -nocomplain $platform_dir/lef/$macro.lef $sram_dir/lef/$macro.lef] 0]
  read_lef $lef
}
load_views
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macros by master
set tile_insts {}
set bank_insts {}
set cell_area 0.0
# Flops that go into chains count at their scan size, since the swap comes before placement.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_master_for $inst]
  if {$scan_master ne ""} {
    set master [[ord::get_db] findMaster $scan_master]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  switch -- [$master getName] \
    $tile_macro { lappend tile_insts $inst } \
    $bank_macro { lappend bank_insts $inst }
}
if {[llength $tile_insts] != 12 || [llength $bank_insts] != 12} {
  error "expected 12 tile and 12 bank macros, found [llength $tile_insts] and [llength $bank_insts]"
}

# Core from the netlist area
set tile_master [[lindex $tile_insts 0] getMaster]
set bank_master [[lindex $bank_insts 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
set column_h [expr {12 * $tile_h + 6 * $tile_channel + 5 * $back_gap}]

set core_area [expr {$cell_area / $core_utilization}]
set core_h [expr {sqrt($core_area / $core_aspect)}]
# A small netlist still needs the whole tile column.
set core_h [expr {max($core_h, $column_h + 2 * $row_height)}]
set core_w [expr {$core_aspect * $core_h}]
set rows [expr {int(ceil($core_h / $row_height))}]
set sites [expr {int(ceil($core_w / $site_width))}]
set core_h [expr {$rows * $row_height}]
set core_w [expr {$sites * $site_width}]
puts [format "floorplan: the netlist alone gives a core of %.2f x %.2f um" $core_w $core_h]
if {[info exists frozen_core]} {
  lassign $frozen_core core_w core_h
  set filled [expr {$cell_area / ($core_w * $core_h)}]
  puts [format "floorplan: frozen core %.2f x %.2f um, filled to %.2f%%" $core_w $core_h [expr {100 * $filled}]]
  # An upper bound only: the clock gates of 1.2 took enable multiplexers out of the netlist, and the core
  # stays that of 1.1 so that the block is a drop-in replacement, so a lower fill is expected and stands.
  if {$filled - $core_utilization > $frozen_tolerance} {
    error [format "the netlist fills the frozen core to %.2f%%, more than a point over %.0f%%" \
      [expr {100 * $filled}] [expr {100 * $core_utilization}]]
  }
}
set die_w [expr {$core_w + 2 * $core_margin_x}]
set die_h [expr {$core_h + 2 * $core_margin_y}]
puts [format "floorplan: cells and macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_w $core_h $die_w $die_h]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]
# Routing tracks on the cells' grid
# The kit's own track script puts the vertical layers at 0.42 um and the horizontal ones at 0.48 um, the
# other way round from the layer pitches of the technology LEF, so vertical tracks miss the 0.48 um sites and
# their pins. Metal1 to Metal5 take the sites' 0.48 um in x and the rows' 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Macros by instance name: tile macros by buffer and index, banks by index
set tile_by_name [dict create]
foreach inst $tile_insts {
  if {![regexp {^(u_[a-z_]+)\W+u_sram_(\d+)} [$inst getName] -> buffer index]} {
    error "tile macro [$inst getName] has no buffer and index in its name"
  }
  dict set tile_by_name $buffer $index $inst
}
set bank_by_index [dict create]
foreach inst $bank_insts {
  if {![regexp {bank\D{0,2}(\d+)} [$inst getName] -> index]} {
    error "bank macro [$inst getName] has no index in its name"
  }
  dict set bank_by_index $index $inst
}

# Tile column, north to south
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_margin_x + $core_w}]
set core_ury [expr {$core_margin_y + $core_h}]
set tile_x [expr {$core_llx + [snap $input_strip $site_width]}]
set y [expr {$core_lly + ($core_h + $column_h) / 2.0}]
set tile_channels {}
foreach buffer $tile_order {
  foreach {upper lower} {0 1 2 3} {
    set y [expr {$y - $tile_h}]
    place_macro_at [dict get $tile_by_name $buffer $upper] $tile_x [snap $y 0.01] R0
    lappend tile_channels [list $tile_x [expr {$y - $tile_channel}] [expr {$tile_x + $tile_w}] $y]
    set y [expr {$y - $tile_channel - $tile_h}]
    place_macro_at [dict get $tile_by_name $buffer $lower] $tile_x [snap $y 0.01] MX
    set y [expr {$y - $back_gap}]
  }
}

# Bank block in the north-east corner, one channel a row class
set east_x [expr {floor(($core_urx - $bank_w - $core_llx) / $site_width) * $site_width + $core_llx}]
set west_x [snap [expr {$east_x - $bank_column_gap - $bank_w}] $site_width]
set y $core_ury
set bank_channels {}
for {set row_class 0} {$row_class < 3} {incr row_class} {
  set first [expr {4 * $row_class}]
  set y [expr {$y - $bank_h}]
  place_macro_at [dict get $bank_by_index [expr {$first + 1}]] $west_x [snap $y 0.01] R0
  place_macro_at [dict get $bank_by_index [expr {$first + 3}]] $east_x [snap $y 0.01] R0
  lappend bank_channels [list $west_x [expr {$y - $bank_channel}] [expr {$east_x + $bank_w}] $y]
  set y [expr {$y - $bank_channel - $bank_h}]
  place_macro_at [dict get $bank_by_index $first] $west_x [snap $y 0.01] MX
  place_macro_at [dict get $bank_by_index [expr {$first + 2}]] $east_x [snap $y 0.01] MX
  set y [expr {$y - $back_gap}]
}
set bank_block_bottom [expr {$y + $back_gap}]

# Rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc add_blockage {x1 y1 x2 y2 {soft 0}} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# Soft blockage along each pin edge
# The strip keeps global placement out but lets the fixed capture registers and the pins' drivers in. A
# blockage with a density limit was tried first, and the legalizer took it as closed, moving cells by up
# to 1,000 um.
foreach channel [concat $tile_channels $bank_channels] {
  lassign $channel x1 y1 x2 y2
  add_blockage $x1 [expr {$y2 - $pin_edge_depth}] $x2 $y2 1
  add_blockage $x1 $y1 $x2 [expr {$y1 + $pin_edge_depth}] 1
}

# Channel middles closed
# Only the capture registers and the pins' drivers stand in a channel, and the rest of its room is left to
# the wires into the macro pins, which crowded global routing when the bank lanes were placed there.
foreach channel [concat $tile_channels $bank_channels] {
  lassign $channel x1 y1 x2 y2
  add_blockage $x1 [expr {$y1 + $pin_edge_depth}] $x2 [expr {$y2 - $pin_edge_depth}]
}

# Channel mouths clear for the clock trunks
foreach channel [concat $tile_channels $bank_channels] {
  lassign $channel x1 y1 x2 y2
  add_blockage [expr {$x1 - $mouth_width}] $y1 $x1 $y2
  add_blockage $x2 $y1 [expr {$x2 + $mouth_width}] $y2
}

# Gap between the bank columns
add_blockage [expr {$west_x + $bank_w}] $bank_block_bottom $east_x $core_ury

# Pins
# Release 1.0 placed the pins by edge (the AXI4-Stream input on the west, its output on the east below the
# bank block, the rest on the south with the clocks and resets at its middle) and left their order to the
# pin placer. From release 1.2 every signal pin stands where release 1.1 has it, so that the block is a
# drop-in replacement: flow/frozen_pins.tcl is generated from 1.1's routed DEF by scripts/frozen_pins.py.
# Left to the pin placer on the gated netlist, 252 of the 286 signal pins moved.
proc frozen_pin {name layer x y width height} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
}
source [file join [file dirname [info script]] frozen_pins.tcl]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "signal pin [$bterm getName] has no place in flow/frozen_pins.tcl"
  }
}

save_checkpoint 1_floorplan
write_def $results_dir/1_floorplan.def
