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

# Test enable of the clock gates that synthesis added
# Synthesis ties their test enable off. In shift every gate must pass the clock, so each one's test enable
# joins scan_en, as those of the RTL's gates do. A tie cell left without a load goes with its net.
set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  error "no scan_en net"
}
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $scan_en_net} {
    continue
  }
  # The RTL's gates reach scan_en through synthesis's buffers; only a tied-off test enable is joined.
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set tied 0
    }
  }
  if {!$tied} {
    continue
  }
  $sce disconnect
  $sce connect $scan_en_net
  incr joined
  if {$net ne "NULL"} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $net
    }
  }
}
puts "scan swap: $joined clock gates' test enable joined to scan_en"

save_checkpoint 2_scan
