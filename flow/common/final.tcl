# ============================================================================
# final.tcl : row fill and routed timing of the last stage
# ============================================================================

# Every row is filled, so that the wells and implants run through
proc finish_layout {fill_cells} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

proc count_markers {file} {
  set count 0
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $report
  return $count
}

# Extracted timing at each corner, with the router's marker count and cell figures
proc report_routed {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  # Port budgets follow the mean clock arrival on the extracted wires
  read_sdc $::env(SDC_FILE)
  detailed_route -check_only -output_drc $build/reports/$name.drc.rpt
  report_corners $name
  report_clock_tree $name
  set summary [open $build/reports/$name.corners.rpt a]
  puts $summary [format "%-17s %d" "router markers" [count_markers $build/reports/$name.drc.rpt]]
  puts $summary [format "%-17s %d" "wiring faults" [check_wiring]]
  close $summary
  puts [exec cat $build/reports/$name.corners.rpt]
}
