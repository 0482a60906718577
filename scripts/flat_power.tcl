# ============================================================================
# flat_power.tcl : flat cluster power of one workload at TT
# ============================================================================
# Run in sta once a workload: ACTIVITY names the SAIF of the workload's
# window, REPORT_DIR the folder of its reports.

set check_title "flat power"
source [file join [file dirname [info script]] flat_design.tcl]

set platform        [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set cluster_netlist [env_or CLUSTER_NETLIST build/cluster/final/final.v]
set tile_netlist    [env_or TILE_NETLIST build/tile/final/final.v]
set cluster_spef    [env_or CLUSTER_SPEF build/cluster/parasitics/TT.spef]
set tile_spef       [env_or TILE_SPEF build/tile/parasitics/TT.spef]
set sdc             [env_or POWER_SDC constraints/cluster_func.sdc]
set activity        [env_or ACTIVITY ""]
set scope           [env_or ACTIVITY_SCOPE TOP/cluster_tb/dut]
set report_dir      [env_or REPORT_DIR build/power/report]
set tile_count      6

if {$activity eq ""} { fail "ACTIVITY names no activity file" }

# ============================================================================
# Inputs
# ============================================================================
set libraries [corner_libraries $platform TT]

foreach file [concat $libraries [list $cluster_netlist $tile_netlist $cluster_spef $tile_spef $sdc $activity]] {
  if {![file exists $file]} { fail "missing $file" }
}
file mkdir $report_dir

# ============================================================================
# Design
# ============================================================================
set tiles [load_flat_design $libraries $cluster_netlist $tile_netlist $cluster_spef $tile_spef $tile_count]

# ============================================================================
# Constraints and activity
# ============================================================================
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }

if {[catch {read_saif -scope $scope $activity} message]} { fail "cannot read $activity: $message" }
report_activity_annotation > $report_dir/annotation.rpt
report_activity_annotation -report_unannotated > $report_dir/unannotated.rpt

# ============================================================================
# Reports
# ============================================================================
# Groups of the whole design, each tile copy, then every cell, in which the
# tile copies come again as sums of their cells
report_power -digits 6 > $report_dir/groups.rpt
report_power -digits 6 -instances $tiles > $report_dir/tiles.rpt
set cells [get_cells -hierarchical * -filter "ref_name !~ FILLER*"]
puts "cells: [llength $cells]"
report_power -digits 6 -instances $cells > $report_dir/cells.rpt

puts "PASS: flat power reports in $report_dir"
exit 0
