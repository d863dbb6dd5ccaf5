# Bank lanes fenced at the west mouths of their channels

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# West edge and height of each row class
set class_bounds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_macro} {
    continue
  }
  if {![regexp {bank\D{0,2}(\d+)} [$inst getName] -> index]} {
    error "bank macro [$inst getName] has no index in its name"
  }
  set row_class [expr {$index / 4}]
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box yMax]]
  if {[dict exists $class_bounds $row_class]} {
    lassign [dict get $class_bounds $row_class] x y1 y2
    set bounds [list [expr {min($x, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($y2, [$box yMax])}]]
  }
  dict set class_bounds $row_class $bounds
}

# Lane cells by bank index
# Synthesis keeps the names of the lane registers only, and their logic follows them in placement.
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {[regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict lappend members [expr {$index / 4}] $inst
  }
}

# One fence a row class, outside the mouth strip
set offset [expr {round(($mouth_width + $macro_halo) * $dbu)}]
set width [expr {round($lane_band_width * $dbu)}]
dict for {row_class bounds} $class_bounds {
  lassign $bounds x y1 y2
  set name lane_band_$row_class
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {$x - $offset - $width}] $y1 [expr {$x - $offset}] $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $row_class] {
    $region addInst $inst
    $group addInst $inst
  }
  puts "$name: [llength [dict get $members $row_class]] cells"
}
