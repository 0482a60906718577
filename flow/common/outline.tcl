# ============================================================================
# outline.tcl : outline sizing from synthesized area
# ============================================================================

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  return NULL
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return $site }
  }
  error "site $name not found"
}

# Scan twin of a plain flop master, or an empty string
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_ASAP7_75t_${flavour}"
  }
  return ""
}

# Standard-cell, scan and macro areas of the linked netlist, in um2
proc netlist_areas {} {
  set cells 0.0
  set scan_extra 0.0
  set macros 0.0
  set flops 0
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    set cells [expr {$cells + [master_area $master]}]
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} {
      incr flops
      set scan_master [find_master $twin]
      set scan_extra [expr {$scan_extra + [master_area $scan_master] - [master_area $master]}]
    }
  }
  return [dict create cells $cells scan_extra $scan_extra macros $macros flops $flops]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
