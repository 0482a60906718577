# ============================================================================
# tile_func.sdc : tile constraints, functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ============================================================================
# Clock
# ============================================================================
create_clock -name core_clk -period 666.7 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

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
# Every port faces a register or buffer of the cluster spine.
set in_ports  [get_ports {core_rst_n cfg_enable bc_* csf_valid csf_data* csf_last csf_group_end drain_grant scan_en scan_in*}]
set out_ports [get_ports {csf_credit drain_req drain_valid drain_data* drain_row* sts_* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $in_ports
set_load 3.0 $out_ports

# ============================================================================
# Port budgets
# ============================================================================
# Both levels register every tile port, so a path across the boundary is
# register, wire, register. The outside gets 350 ps of the period for the
# spine register and its route to the pin, and the tile keeps the rest for
# its input buffer, port register or clock gate enable, and output buffer.
# Synthesis estimates the clock tree itself, so it takes the budgets on a
# virtual clock at the registers' edge. Layout and sign-off measure them from
# the mean clock arrival at the registers.
if {[info exists ::virtual_port_clocks]} {
  create_clock -name core_clk_ports -period 666.7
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

# ============================================================================
# Scan ports
# ============================================================================
set_input_delay  {*}$outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# Shift data is never captured with scan_en low, and the shift paths are
# timed in scan_shift instead. The equivalence proof of each netlist holds
# scan_en at 0 and finds the scan inputs read by nothing else, and the scan
# shift simulation shifts every chain at the 10 ns period.
# They get 15 core cycles here.
set_multicycle_path -setup 15 -from [get_ports scan_in*]
# Hold stays on the launch edge
set_multicycle_path -hold  14 -from [get_ports scan_in*]
# Same reason for the chain ends
set_multicycle_path -setup 15 -to [get_ports scan_out*]
# Hold stays on the launch edge
set_multicycle_path -hold  14 -to [get_ports scan_out*]
