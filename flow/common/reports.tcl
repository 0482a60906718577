# ============================================================================
# reports.tcl : timing and area reports of a stage
# ============================================================================

proc report_stage {name {goal_ps {}}} {
  global build
  set file $build/reports/$name
  report_worst_slack -max -digits 1 > $file.wns.rpt
  report_tns -digits 1 > $file.tns.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $file.paths.rpt
  report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 > $file.ends.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.rpt
  report_design_area > $file.area.rpt

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set summary [open $file.summary.rpt w]
  puts $summary [format "%-10s %10.1f ps" "WNS" $wns]
  puts $summary [format "%-10s %10.1f ps" "TNS" $tns]
  puts $summary [format "%-10s %10d" "cells" [llength [get_cells -hierarchical *]]]
  if {$goal_ps ne ""} {
    puts $summary [format "%-10s %10.1f ps, %s" "goal" $goal_ps [expr {$wns >= $goal_ps ? "met" : "missed"}]]
  }
  close $summary
  puts [exec cat $file.summary.rpt]
}

# ============================================================================
# Corners and clock tree
# ============================================================================

# Cells without fill and taps
proc logic_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {FILLER*} [[$inst getMaster] getName]] &&
        ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Setup at SS, hold at FF and SS, each in its own scene
proc report_corners {name} {
  global build
  set file $build/reports/$name
  set summary [open $file.corners.rpt w]
  foreach {corner kind} {SS max FF min SS min} {
    set wns [worst_slack -$kind -corner $corner]
    set tns [total_negative_slack -$kind -corner $corner]
    set label [expr {$kind eq "max" ? "setup" : "hold"}]
    puts $summary [format "%-6s %-3s  WNS %9.1f ps  TNS %10.1f ps" $label $corner $wns $tns]
  }
  puts $summary [format "%-17s %d" "cells" [logic_cell_count]]
  close $summary
  foreach {corner kind} {SS max FF min SS min} {
    report_checks -path_delay $kind -corner $corner -group_path_count 10 -digits 1 \
      -fields {slew cap fanout} > $file.$kind.$corner.paths.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.rpt
  report_design_area > $file.area.rpt
  puts [exec cat $file.corners.rpt]
}

proc report_clock_tree {name} {
  global build
  set file $build/reports/$name
  foreach corner {SS FF} {
    report_clock_latency -corner $corner -digits 1 > $file.latency.$corner.rpt
    report_clock_skew -corner $corner -digits 1 >> $file.latency.$corner.rpt
  }
  puts [exec cat $file.latency.SS.rpt]
}

# Clock arrival at each hardened block's registers, to compare with the top's own
proc report_tile_pins {name} {
  global build
  set file [open $build/reports/$name.block_clock.rpt w]
  puts $file "Rising clock arrival at each block's clock pin, latest over the corners, late derate included."
  puts $file "The block's registers follow by the insertion delay of its timing view."
  foreach inst [[design_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins -quiet "[$inst getName]/core_clk"]
    if {$pin eq ""} { continue }
    puts $file [format "  %-24s core_clk %8.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
  close $file
  puts [exec cat $build/reports/$name.block_clock.rpt]
}

# ============================================================================
# Port paths
# ============================================================================

# Worst path of one kind among those that the options select, as
# {slack startpoint endpoint}, or empty where none is timed
proc worst_path {kind corner args} {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set worst {}
  foreach path [find_timing_paths -path_delay $kind {*}$corner_option -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Port paths by group, setup at SS and hold at FF. Ports join their group by
# name pattern and direction, and block pins by the block's master, so that
# new pins are reported without a change here. An empty corner times the
# only corner of the session.
proc report_port_paths {name port_groups block_master {setup_corner SS} {hold_corner FF}} {
  global build
  set selections {}
  foreach {group patterns} $port_groups {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]}  { lappend selections "$group in"  [llength $inputs]  [list -from $inputs] }
    if {[llength $outputs]} { lappend selections "$group out" [llength $outputs] [list -to $outputs] }
  }

  # Clock pins of the blocks start paths and are not port paths of their own
  set blocks [get_cells -quiet -filter "ref_name == $block_master" *]
  set block_inputs {}
  foreach pin [get_pins -quiet -of_objects $blocks -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} { lappend block_inputs $pin }
  }
  set block_outputs [get_pins -quiet -of_objects $blocks -filter "direction == output"]
  if {[llength $block_inputs]}  { lappend selections "$block_master in"  [llength $block_inputs]  [list -to $block_inputs] }
  if {[llength $block_outputs]} { lappend selections "$block_master out" [llength $block_outputs] [list -through $block_outputs] }

  set file [open $build/reports/$name.port_paths.rpt w]
  puts $file [format "%-18s %5s  %-9s %9s  %s" group pins check "slack ps" "worst path"]
  foreach {group count options} $selections {
    foreach {kind corner check} [list max $setup_corner setup min $hold_corner hold] {
      set label [expr {$corner eq "" ? $check : "$check $corner"}]
      set worst [worst_path $kind $corner {*}$options]
      if {$worst eq ""} {
        puts $file [format "%-18s %5d  %-9s %9s" $group $count $label "untimed"]
        continue
      }
      lassign $worst slack start end
      puts $file [format "%-18s %5d  %-9s %9.1f  %s -> %s" $group $count $label $slack $start $end]
    }
  }
  close $file
  puts [exec cat $build/reports/$name.port_paths.rpt]
}
