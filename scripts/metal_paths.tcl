# ============================================================================
# metal_paths.tcl : paths through the metal fix's cells in a sign-off run
# ============================================================================

set run    $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set build  $::env(REPORT_DIR)
file mkdir $build/reports

source $::env(FLOW_DIR)/cluster/metal_fix.tcl

# ============================================================================
# Design as sign-off timed it
# ============================================================================
# Sign-off times with its own copies of the sequential libraries, which the
# run folder keeps
set cells $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set copy $run/liberty$cells/$sequential
  read_liberty [expr {[file exists $copy] ? $copy : "$cells/$sequential"}]
  foreach family {AO OA SIMPLE} {
    read_liberty $cells/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $cells/fakeram_256x64.lib
read_liberty $cells/fakeram_256x128.lib
read_liberty $::env(BLOCK_LIB)

read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/cluster_func.sdc

# ============================================================================
# Report
# ============================================================================
# Worst setup at SS or hold at FF through the output of each cell the fix
# connects, spares and the design cells whose input moved
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set report [open $build/reports/metal_paths_$corner.rpt w]
puts $report [format "%-26s %-36s %-36s %9s" cell startpoint endpoint slack_ps]
set cells {}
foreach {inst_name pin net_name} $metal_connections {
  if {[lsearch -exact $cells $inst_name] < 0} { lappend cells $inst_name }
}
set worst {}
foreach inst_name $cells {
  set outputs [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"]
  if {[llength $outputs] != 1} { error "$inst_name has [llength $outputs] outputs" }
  set found {}
  foreach path [find_timing_paths -path_delay $kind -through $outputs -group_path_count 1] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  # Paths from the ring node's access registers have a set_max_delay only,
  # so a cell on them alone has no hold path
  if {$found eq ""} {
    if {$kind eq "max"} { error "no timed setup path through $inst_name" }
    puts $report [format "%-26s %s" $inst_name "no hold path"]
    continue
  }
  lassign $found slack startpoint endpoint
  puts $report [format "%-26s %-36s %-36s %9.1f" $inst_name $startpoint $endpoint $slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts $report [format "worst %s slack at %s through the fix: %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] $corner $worst]
close $report
puts [exec cat $build/reports/metal_paths_$corner.rpt]
