# ============================================================================
# eco.tcl : incremental repair rounds on a routed database
# ============================================================================

# Masters of the cells as they stand, by instance name
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[design_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that kept their master stay where they are during legalization, so
# that only new and resized cells move and the routing around them holds
proc legalize_changed {before} {
  set held {}
  set changed 0
  foreach inst [[design_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# The sign-off extracts with OpenROAD from a DEF of the layout, and reads the
# channel inputs' hold about 8 ps worse at FF than the router's extraction.
# With eco_extraction set to signoff the round writes its layout as a DEF and
# extracts it there, with the script that extracts the final layouts. The
# platform's rules hold one model, so one file serves every corner.
proc signoff_parasitics {corners tag} {
  global build
  set def_file $build/$tag.def
  set spef_file $build/$tag.spef
  write_def $def_file
  set ::env(DEF_FILE)    $def_file
  set ::env(SPEF_FILE)   $spef_file
  set ::env(SPEF_CORNER) [lindex $corners 0]
  set start [clock seconds]
  exec $::env(OPENROAD) -no_splash -no_init -exit $::env(PARASITICS_SCRIPT) >& $build/$tag.extraction.log
  puts "sign-off extraction of $tag: [expr {[clock seconds] - $start}] s"
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# The constraints are read again after extraction, because the port budgets
# count from the mean clock arrival on the extracted wires
proc eco_parasitics {corners tag} {
  global platform
  if {[info exists ::eco_extraction] && $::eco_extraction eq "signoff"} {
    signoff_parasitics $corners $tag
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
  read_sdc $::env(SDC_FILE)
}

# A routed database can stop the detailed router on a pin without access
# (DRT-1231) on nets that the round did not touch. The wires of every signal
# net are then taken off, the guides kept, and the route is run once more.
proc route_changes {drc_file iterations} {
  if {![catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations} message]} {
    return
  }
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  puts "detailed route stopped on a pin without access; rerouting every signal net"
  foreach net [[design_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_file -droute_end_iter $iterations
}

# Hold repair on global routes pads the port paths against a tree that
# extraction shows shorter, and every pad costs setup at SS. A hold buffer on
# a port path whose setup slack is under the goal is taken out where its hold
# slack, less the most that one buffer holds at FF, still meets the margin.
# Hold repair afterwards puts back whatever falls short.
proc remove_spare_hold_buffers {ports hold_margin buffer_hold setup_goal} {
  set candidates {}
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  foreach cell [get_fanout -from $inputs -flat -only_cells] {
    if {[string match hold* [get_full_name $cell]]} { lappend candidates [get_full_name $cell] }
  }
  set removed 0
  foreach name [lsort -dictionary -unique $candidates] {
    set output [get_pins -quiet $name/Y]
    if {[llength $output] != 1} { continue }
    set hold  [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {$hold - $buffer_hold >= $hold_margin && $setup < $setup_goal} {
      remove_buffers [get_cells $name]
      incr removed
    }
  }
  puts "hold buffers taken out of port paths: $removed of [llength $candidates]"
  return $removed
}

# One round: repair on extracted parasitics, legalize, route the touched nets
proc eco_round {round corners setup_margin hold_margin slew_margin iterations} {
  global build
  eco_parasitics $corners eco_${round}_before
  report_corners eco_${round}_before
  report_eco_ports eco_${round}_before
  set before [cell_masters]

  global_route -start_incremental
  if {[info exists ::eco_port_paths]} {
    remove_spare_hold_buffers $::eco_port_paths $hold_margin $::eco_hold_buffer_ps $::eco_port_setup_ps
  }
  repair_design_ports_free scan_en -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set moved [legalize_changed $before]
  global_route -end_incremental
  puts "eco round $round: $moved cells new or resized"

  route_changes $build/reports/eco_${round}.drc.rpt $iterations
  eco_parasitics $corners eco_${round}_after
  report_corners eco_${round}_after
  report_eco_ports eco_${round}_after
}

# Port paths where the level's settings name the groups
proc report_eco_ports {name} {
  if {[info exists ::port_path_groups]} {
    report_port_paths $name $::port_path_groups $::tile_master
  }
}
