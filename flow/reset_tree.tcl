# Reset buffer trees
# Each reset synchronizer drives every register of its clock from one net, 16,030 reset pins for the core.
# Left to the repair after placement, the core reset became a chain of about 50 buffers across the die,
# 5.4 ns of a 6.25 ns recovery budget at the slow corner (run route_02 and the tree of place_25). Here each
# such net gets a tree before the repair: its loads are split in halves across the longer side of their
# box until a group has at most reset_tree_fanout of them, each group gets a buffer at its centre, and the
# buffers of one level are grouped the same way for the next, up to the synchronizer. The repair after it
# Its nets are then held with set_dont_touch. A first tree left free was buffered again by the repair, with
# chains of small slew buffers on every level, and the reset still took 5.3 ns (place_26).

source [file join [file dirname [info script]] split.tcl]

proc reset_tree_build {net_name fanout cells {spare_buffers {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "reset tree: no net $net_name"
  }
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend nodes [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
  }
  set sinks [llength $nodes]
  set nodes [lmap node $nodes {
    list [get_pins "[get_full_name [sta::find_instance [[lindex $node 0] getName]]]/[lindex $node 1]"] \
      [lindex $node 2] [lindex $node 3]
  }]
  set level 0
  set buffers 0
  while {[llength $nodes] > 1} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set next {}
    foreach group [split_by_place $nodes $fanout] {
      set pins [lmap node $group {lindex $node 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name reset_tree_${level}_ -net_name reset_tree_net_${level}_]
      if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
      }
      lappend next [list [get_pins "$name/A"] $x $y]
      set_dont_touch [get_nets -of_objects [get_pins "$name/X"]]
      incr buffers
    }
    set nodes $next
    incr level

    # Spare reset buffers join as siblings of the leaf buffers, so that a spare flop that a metal-only
    # change hangs on one sees the reset as late as the registers do.
    if {$level == 1} {
      foreach spare $spare_buffers {
        set iterm [$spare findITerm A]
        set tie [$iterm getNet]
        unset_dont_touch [get_nets [$tie getName]]
        $iterm disconnect
        $iterm connect [$block findNet $net_name]
        set_dont_touch [get_nets [$tie getName]]
        set box [$spare getBBox]
        lappend nodes [list [get_pins "[get_full_name [sta::find_instance [$spare getName]]]/A"] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    if {[llength $nodes] <= $fanout} {
      break
    }
  }
  set_dont_touch [get_nets $net_name]
  puts [format "reset tree on %s: %d loads, %d buffers in %d levels, %d loads left on the root" \
    $net_name $sinks $buffers $level [llength $nodes]]
}

set block [ord::get_db_block]
foreach synchronizer $reset_tree_synchronizers {
  set inst [$block findInst $synchronizer.u_scan_bypass]
  if {$inst eq "NULL"} {
    error "reset tree: no instance $synchronizer.u_scan_bypass"
  }
  set net [[$inst findITerm X] getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $reset_tree_min_loads} {
    # A strong root beside the synchronizer's bypass mux, which alone gave the root net 1.9 ns of slew
    set root [insert_buffer -buffer_cell [lindex $reset_tree_cells end] -net [get_nets [$net getName]] \
      -buffer_name ${synchronizer}_reset_root -net_name ${synchronizer}_reset]
    if {[catch {$root getName} root_name]} {
      set root_name [get_full_name $root]
    }
    set spares {}
    if {[dict exists $spare_reset_kinds $synchronizer]} {
      foreach inst [$block getInsts] {
        if {[string match "spare_*_[dict get $spare_reset_kinds $synchronizer]_*" [$inst getName]]} {
          lappend spares $inst
        }
      }
    }
    reset_tree_build [get_full_name [get_nets -of_objects [get_pins $root_name/X]]] $reset_tree_fanout \
      $reset_tree_cells $spares
    foreach spare $spares {
      set_dont_touch [sta::find_instance [$spare getName]]
    }
    puts "reset tree of $synchronizer: [llength $spares] spare reset buffers beside the leaves"
    set_dont_touch [get_nets -of_objects [get_pins $root_name/A]]
  }
}
