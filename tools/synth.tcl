# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# Run from the repository root as `gatesyn tools/synth.tcl`. tools.mk sets
# the SYNTH_* variables of the environment for the level.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS]

# ============================================================================
# Libraries
# ============================================================================
# Standard cells first, since the first file sets the units (ps, fF). The
# macro views, in ns and pF, come last.
read_liberty {*}[setting SYNTH_CELL_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]
read_lef     {*}[setting SYNTH_LEFS]

# Scan flops replace plain flops in the layout, so synthesis maps to flops
# that have a scan twin only. DFFHQx4 has none.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DHLx*
  DLLx*
  ICGx2*
  ICGx3*
  ICGx4*
  ICGx5*
  ICGx6*
  ICGx8*
}

# ============================================================================
# Registers and clock gating
# ============================================================================
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set clock_gate_cell [setting SYNTH_CLOCK_GATE]
set_clock_gating -cells $clock_gate_cell -min_bits 4

# Each constant output gets its own tie cell, which scan stitching removes
set_tie_cells -per_port

# ============================================================================
# Design
# ============================================================================
set rtl_options [list -top $top -ignore_assertions]
foreach dir $::env(SYNTH_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]

# Port budgets go on virtual clocks, see the constraints
set virtual_port_clocks 1
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# ============================================================================
# Synthesis
# ============================================================================
# Layout loses part of the estimate's slack, so paths between registers are
# built 5% longer than the constraints' derate makes them.
set_layout_estimate -figures {derate 0.05}

synthesize -effort [setting SYNTH_EFFORT] -stages $out_dir/hints

# ============================================================================
# Results
# ============================================================================
write_netlist $out_dir/mapped.v
write_register_record $out_dir/registers.tsv

# Reference and hints for the equivalence check
write_hints $out_dir/hints
write_reference -findings $out_dir/reference.found $out_dir/reference.v

report_results                   > $out_dir/results.txt
report_cell_usage                > $out_dir/cells.txt
report_estimate -path_count 4    > $out_dir/estimate.txt
report_checks -path_count 20     > $out_dir/paths.txt
report_check_types -violators    > $out_dir/electrical.txt
report_memories                  > $out_dir/memories.txt
report_self_check                > $out_dir/self_check.txt
