# ============================================================================
# flat_timing.tcl : flat cluster timing over the six tile copies
# ============================================================================
# Run once a corner in sta: CORNER=SS (setup and hold) or CORNER=FF (hold).
# CLUSTER_RUN and TILE_RUN name the sign-off output folders of the two levels.

set check_title "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]

set corner      [env_or CORNER SS]
set cluster_run [env_or CLUSTER_RUN build/signoff/cluster]
set tile_run    [env_or TILE_RUN build/signoff/tile]
set platform    [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set sdc         [env_or FLAT_SDC constraints/cluster_func.sdc]
set report_dir  [env_or REPORT_DIR build/checks/flat_timing]
set tile_count  6

switch -- $corner {
  SS      { set checks {max min} }
  FF      { set checks {min} }
  default { fail "corner $corner is neither SS nor FF" }
}

# ============================================================================
# Inputs
# ============================================================================
set cluster_netlist $cluster_run/layout/final.v
set tile_netlist    $tile_run/layout/final.v
set cluster_spef    $cluster_run/parasitics/$corner.spef
set tile_spef       $tile_run/parasitics/$corner.spef

set libraries [corner_libraries $platform $corner]

foreach file [concat $libraries [list $cluster_netlist $tile_netlist $cluster_spef $tile_spef $sdc]] {
  if {![file exists $file]} { fail "missing $file" }
}
file mkdir $report_dir

# ============================================================================
# Design
# ============================================================================
set tiles [load_flat_design $libraries $cluster_netlist $tile_netlist $cluster_spef $tile_spef $tile_count]

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }

# The SRAMs have a typical view only, so they carry 10% on top of OCV
set macros [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late  1.10 $macros

# ============================================================================
# Reports
# ============================================================================
# Register to register paths decide. The port budgets follow the mean clock
# arrival, which the flat design takes over the tiles' registers too, while
# the cluster's own sign-off takes it over the top's registers that the chip
# sees; port paths are reported here and judged there.
set failed 0
set names {max setup min hold}
set registers [all_registers]
foreach check $checks {
  set name [dict get $names $check]
  set file $report_dir/${name}_$corner.rpt
  report_checks -path_delay $check -from $registers -to $registers -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $file
  set ends [find_timing_paths -path_delay $check -from $registers -to $registers -group_path_count 1]
  if {[llength $ends] == 0} { fail "no $name path between registers" }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  foreach other $ends {
    set slack [expr {min($slack, [sta::time_sta_ui [$other slack]])}]
  }
  set status PASS
  if {$slack < 0} {
    set status FAIL
    set failed 1
  }
  puts [format "FIGURE flat_%s_slack_ps_%s %.1f" $name $corner $slack]
  puts [format "%s: flat %s slack between registers at %s %.1f ps (%s)" $status $name $corner $slack $file]
  set port_file $report_dir/${name}_ports_$corner.rpt
  report_checks -path_delay $check -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $port_file
  puts [format "note: worst %s slack with port paths at %s %.1f ps, ports judged by the cluster's sign-off (%s)" \
    $name $corner [worst_slack -$check] $port_file]
}

# Paths across each tile boundary, with the clock skew that each one sees
puts [format "%-22s %-6s %10s %10s %10s" tile check slack capture skew]
foreach tile $tiles {
  set path [get_full_name $tile]
  set pins [get_pins $path/* -filter "direction != internal"]
  foreach check $checks {
    set name [dict get $names $check]
    set ends [find_timing_paths -path_delay $check -through $pins -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "ERROR: no $name path through the pins of $path"
      set failed 1
      continue
    }
    # Path objects give seconds, and each clock group has its own worst path
    set end [lindex $ends 0]
    foreach other $ends {
      if {[$other slack] < [$end slack]} { set end $other }
    }
    set slack [sta::time_sta_ui [$end slack]]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set skew [sta::time_sta_ui [$end clk_skew]]
    puts [format "%-22s %-6s %10.1f %10.1f %10.1f" $path $name $slack $capture $skew]
    if {$slack < 0} { set failed 1 }
  }
}

foreach check $checks {
  set name [dict get $names $check]
  report_clock_skew -$name -digits 1 > $report_dir/skew_${name}_$corner.rpt
}

if {$failed} {
  puts "FAIL: flat timing at $corner"
  exit 1
}
puts "PASS: flat timing at $corner"
exit 0
