# ============================================================================
# port_paths.tcl : port paths of a sign-off run by group
# ============================================================================

set run    $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set build  $::env(REPORT_DIR)
file mkdir $build/reports

source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl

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
puts "port paths of $run at $corner"
report_port_paths port_paths_$corner $port_path_groups $tile_master "" ""
