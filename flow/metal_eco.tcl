# Metal-only change on the base's routed database: spare cells wired in, changed nets routed again
# Cells, their places and the fill stay as they are. Only nets whose pins changed lose their wires, and the
# router draws them again around the rest.

source [file join [file dirname [info script]] route_settings.tcl]
set stage [file rootname [file tail $::env(METAL_OUT)]]
load_route_stage $::env(METAL_BASE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $route_threads
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Cells and their places before the change
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Edit commands of the change's script
set touched [dict create]

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_cell {name master} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "spare $name is not a $master"
  }
}

proc eco_connect {name pin net_name} {
  global block touched
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name for $name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  # Spares and their tie nets are held with dont_touch, which the edit lifts for the moment
  set held [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $held 1]
  }
  $net setDoNotTouch [lindex $held 2]
  dict set touched $net_name 1
}

proc eco_move {name pin old_name new_name} {
  global block
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "$name/$pin is on [[$iterm getNet] getName], not on $old_name"
  }
  eco_connect $name $pin $new_name
}

global_route -start_incremental
source $::env(METAL_EDIT)

# The clock buffers' new nets are clock nets
foreach net [$block getNets] {
  if {[string match rev3_*_clock [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Nothing may have moved or changed master
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] ||
      $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "cell $name changed"
  }
}

# Wires of every touched net are drawn again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets whose pins changed: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $route_reports/${stage}_congestion.rpt
set clearances [stack_clearances]
detailed_route \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $droute_end_iteration \
  -droute_time_limit $eco_route_time_limit \
  -output_drc $route_reports/${stage}_route_drc.rpt \
  -verbose 1
foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}
puts "antenna violations: [check_antennas -report_file $route_reports/${stage}_antennas.txt]"

global_connect
check_placement -verbose
write_db $::env(METAL_OUT)
write_def [file rootname $::env(METAL_OUT)].def
write_verilog -remove_cells $fill_cells [file rootname $::env(METAL_OUT)].v

# Router rules on the final wires
detailed_route -check_only -output_drc $route_reports/${stage}_drc.rpt -verbose 1

# Timing after the change, every mode
read_routed_parasitics [file rootname $::env(METAL_OUT)].spef
report_corners $stage 1
report_clock_tree $stage
