# Libraries, views and the previous stage's database

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

proc load_views {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc load_checkpoint {name} {
  global results_dir sdc_file
  load_views
  read_db $results_dir/$name.odb
  read_sdc $sdc_file
  source $::platform_dir/setRC.tcl
}

proc save_checkpoint {name} {
  global results_dir
  write_db $results_dir/$name.odb
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
# Returns the port name and whether the clock arrives inverted, or nothing.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_inv_* $master_name]} {
      set inverted [expr {!$inverted}]
      set iterm [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set iterm [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_*gcp_* $master_name]} {
      set iterm [[$driver getInst] findITerm CLK]
    } else {
      return {}
    }
  }
  return {}
}

# Scan master for a flop that goes into a chain, or nothing
proc scan_master_for {inst} {
  array set scan_master $::scan_cells
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_master($master_name)]} {
    return {}
  }
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return {}
    }
  }
  set source [clock_source $inst]
  if {[lsearch $::scan_clocks [lindex $source 0]] < 0 || [lindex $source 1]} {
    return {}
  }
  return $scan_master($master_name)
}
