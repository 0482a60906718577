# ============================================================================
# check_views.tcl : routed port timing for the timing-view check
# ============================================================================

set top     $::env(VIEWS_TOP)
set corner  $::env(VIEWS_CORNER)
set results [open $::env(VIEWS_OUT) w]

# Libraries of the corner
set cells $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO OA SIMPLE} {
    read_liberty $cells/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $cells/fakeram_256x64.lib
read_liberty $cells/fakeram_256x128.lib
foreach block_lib $::env(VIEWS_BLOCK_LIBS) { read_liberty $block_lib }

read_verilog $::env(VIEWS_NETLIST)
link_design $top
read_spef $::env(VIEWS_SPEF)

# Constraints without budgets
# The views were written without the port driving cells, so the routed design
# is timed the same way. The port budgets are dropped while the SDC is read,
# and each compared port gets a zero delay on its clock below.
set source_sdc [open $::env(VIEWS_SDC)]
set view_sdc [open $::env(VIEWS_OUT).sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "*set_driving_cell*" $line]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc

rename set_input_delay  budget_set_input_delay
rename set_output_delay budget_set_output_delay
proc set_input_delay  {args} {}
proc set_output_delay {args} {}
read_sdc $::env(VIEWS_OUT).sdc
rename set_input_delay  {}
rename set_output_delay {}
rename budget_set_input_delay  set_input_delay
rename budget_set_output_delay set_output_delay

# A top applies its own uncertainty to the view's arcs, so none is kept here
set_clock_uncertainty 0 [all_clocks]

# Port arrivals at the clock edge
# Each line of the arc list is: in|out PORT CLOCK
set arcs {}
set arc_file [open $::env(VIEWS_ARCS)]
foreach line [split [read $arc_file] "\n"] {
  if {[llength $line] == 3} { lappend arcs $line }
}
close $arc_file

set delayed {}
foreach arc $arcs {
  lassign $arc kind name clock
  set port [get_ports $name]
  set again [expr {[dict exists $delayed $name] ? "-add_delay" : ""}]
  if {$kind eq "in"} {
    set_input_delay 0 -clock $clock {*}$again $port
  } else {
    set_output_delay 0 -clock $clock {*}$again $port
  }
  dict set delayed $name 1
}

# Worst path of one arc and edge, as a slack in ps, or none
proc arc_slack {kind name clock edge delay} {
  set port [get_ports $name]
  if {$kind eq "in"} {
    set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay]
  }
  if {[llength $ends] == 0} { return none }
  return [get_property [lindex $ends 0] slack]
}

# Figures in the terms of the view: setup and hold constraints at the inputs,
# late and early clock-to-output delays at the outputs
foreach arc $arcs {
  lassign $arc kind name clock
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set late  [arc_slack $kind $name $clock $edge max]
    set early [arc_slack $kind $name $clock $edge min]
    if {$kind eq "in"} {
      set first  [expr {$late  eq "none" ? "none" : $period - $late}]
      set second [expr {$early eq "none" ? "none" : -$early}]
      puts $results [list setup $name $clock $edge $first]
      puts $results [list hold  $name $clock $edge $second]
    } else {
      set first  [expr {$late  eq "none" ? "none" : $period - $late}]
      set second $early
      puts $results [list late  $name $clock $edge $first]
      puts $results [list early $name $clock $edge $second]
    }
  }
  if {$kind eq "out"} {
    set port [get_ports $name]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    puts $results [list load $name $clock - $load]
  }
}
close $results
puts "check_views: [llength $arcs] arcs of $top at $corner"
