# ============================================================================
# tile_scan_shift.sdc : tile constraints, scan shift at 100 MHz
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ============================================================================
# Clock
# ============================================================================
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds every clock gate open and every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x64 fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {fakeram_256x64 fakeram_256x128}]

# ============================================================================
# Drivers and loads
# ============================================================================
set in_ports  [get_ports {core_rst_n cfg_enable bc_* csf_valid csf_data* csf_last csf_group_end drain_grant scan_en scan_in*}]
set out_ports [get_ports {csf_credit drain_req drain_valid drain_data* drain_row* sts_* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $in_ports
set_load 3.0 $out_ports

# ============================================================================
# Port budgets
# ============================================================================
# Functional ports keep the budgets of func. Scan ports get a fifth of the
# shift period outside the tile.
# Synthesis estimates the clock tree itself, so it takes the budgets on a
# virtual clock at the registers' edge. Layout and sign-off measure them from
# the mean clock arrival at the registers.
if {[info exists ::virtual_port_clocks]} {
  create_clock -name core_clk_ports -period 10000
  set outside [list -clock core_clk_ports]
} else {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival core_clk]
}

set func_in  [get_ports {core_rst_n cfg_enable bc_* csf_valid csf_data* csf_last csf_group_end drain_grant}]
set func_out [get_ports {csf_credit drain_req drain_valid drain_data* drain_row* sts_*}]

set_input_delay  {*}$outside -max 350 $func_in
set_input_delay  {*}$outside -min 0   $func_in
set_output_delay {*}$outside -max 350 $func_out
set_output_delay {*}$outside -min 0   $func_out

set_input_delay  {*}$outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
