# ============================================================================
# cluster_func.sdc : cluster constraints, functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 666.7 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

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

# ============================================================================
# Drivers and loads
# ============================================================================
# The channel controller abuts the south edge. Ring outputs drive a long
# route to the neighbouring cluster.
set ch_in      [get_ports {ch_req_credit ch_rd_valid ch_rd_data* ch_wr_credit}]
set ch_out     [get_ports {ch_req_valid ch_req_write ch_req_addr* ch_rd_credit ch_wr_valid ch_wr_data* ch_link_up}]
set ring_in    [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out   [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set reset_in   [get_ports {core_rst_n ring_rst_n}]
set scan_ports [get_ports {scan_en scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ch_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_in
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_in
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_ports
set_load 4.0  $ch_out
set_load 10.0 $ring_out
set_load 4.0  [get_ports scan_out*]

# ============================================================================
# core_clk: channel
# ============================================================================
# Synthesis estimates the clock tree itself, so it takes the budgets on
# virtual clocks at the registers' edge. Layout and sign-off measure them from
# the mean clock arrival at the registers.
if {[info exists ::virtual_port_clocks]} {
  create_clock -name core_clk_ports -period 666.7
  create_clock -name ring_clk_ports -period 10000
  set core_outside [list -clock core_clk_ports]
  set ring_outside [list -clock ring_clk_ports]
} else {
  source /opt/signoff/sdc.tcl
  set core_outside [at_mean_arrival core_clk]
  set ring_outside [at_mean_arrival ring_clk]
}

set_input_delay  {*}$core_outside -max 270 $ch_in
set_input_delay  {*}$core_outside -min 0   $ch_in
set_output_delay {*}$core_outside -max 270 $ch_out
set_output_delay {*}$core_outside -min 0   $ch_out

# ============================================================================
# ring_clk: register ring
# ============================================================================
set_input_delay  {*}$ring_outside -max 5500 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 5500 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# ============================================================================
# Scan ports
# ============================================================================
# Chains 0 to 59 shift on core_clk, chain 60 on ring_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 60} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$ring_outside -max 2000 [get_ports {scan_in[60]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[60]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[60]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[60]}]

# Shift data is never captured with scan_en low, and the shift paths are
# timed in scan_shift instead. The equivalence proof of each netlist holds
# scan_en at 0 and finds the scan inputs read by nothing else, and the scan
# shift simulation shifts every chain at the 10 ns period.
# The core chains get 15 cycles here.
set_multicycle_path -setup 15 -from $core_scan_in
# Hold stays on the launch edge
set_multicycle_path -hold  14 -from $core_scan_in
# Same reason for the chain ends
set_multicycle_path -setup 15 -to $core_scan_out
# Hold stays on the launch edge
set_multicycle_path -hold  14 -to $core_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================
# core_rst_n and ring_rst_n reach only the asynchronous stages of their
# reset synchronizers, which take any arrival. The bound keeps each route
# within one period of its own clock.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer has no hold requirement on the raw reset
set_false_path -hold -from [get_ports core_rst_n]
# Same reason for the ring reset
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer has no hold requirement on the raw reset
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# core_clk and ring_clk crossing
# ============================================================================
# The ring node and the register file exchange accesses by a request and
# acknowledge handshake through two-flop synchronizers. Address and data are
# held from request to acknowledge, so every path between the clocks only
# needs to settle within the synchronizer latency. One core period bounds the
# skew between the bits of a held word well inside two cycles of either clock.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same handshake, acknowledge and read data toward the ring
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
