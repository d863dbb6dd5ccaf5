# Scan flops in place of plain ones

source [file join [file dirname [info script]] load.tcl]
load_checkpoint 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Swap by rebuilding each flop under its own name
# The scan flops have two more pins, so the master cannot simply be exchanged.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $scan_cells [[$inst getMaster] getName]]} {
    continue
  }
  set scan_master [scan_master_for $inst]
  if {$scan_master eq ""} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left as they are"

save_checkpoint 2_scan
