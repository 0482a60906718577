# ============================================================================
# settings.tcl : cluster layout settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================
set top_module          mttkrp_cluster
set tile_master         mttkrp_tile
set tiles_per_side      3
set spine_width_min     60.0
set channel_min         6.0         ;# room for the ring wires on M4 and M6
set channel_max         12.0
set die_margin          1.08
set tile_halo           2.0
set allowed_orients     {R0 MY}
set tap_distance        25.0
set row_min_width       14.0        ;# shorter row pieces beside macros get no tap
set keepout_size        30.0
set keepout_depth       0.3333      ;# centre below the north edge, as a share of the side
set keepout_layers      {M1 M2 M3 M4 M5 M6 M7}
set keepout_wire_margin 1.0         ;# obstruction beyond the keep-out, since straps end on their own grid
set keepout_row_margin  0.54        ;# rows end two row heights clear of the obstruction
set ring_channel        0           ;# channel between tile rows 0 and 1, counted from the south
set corridor_channel    1           ;# sensor corridor, between tile rows 1 and 2
set corridor_side       west
set corridor_layers     {M4 M6}
set corridor_height     2.70        ;# 21 M6 and 28 M4 tracks at twice the minimum pitch
set corridor_inset      1.44        ;# above the channel's south edge, midway between its M6 strap pairs

# ============================================================================
# Pins
# ============================================================================
set pin_hor_layers      {M4 M6}
set pin_ver_layers      {M5 M7}
set clock_pin_layer     M5

# ============================================================================
# Power grid
# ============================================================================
set grid_m5_width       0.12
set grid_m5_pitch       5.4
set grid_m6_width       0.288
set grid_m6_pitch       5.4
set grid_m7_width       0.544
set grid_m7_pitch       5.4         ;# two straps of each net over every tile column of 5.4 um
set grid_top_width      1.6         ;# M8 and M9
set m8_bundle_shifts     {-3.2 0 3.2} ;# three M8 straps of each net under every bump row
set bump_pitch          50.0        ;# each rail, VDD and VSS offset by half
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114
set ring_width          0.544       ;# keep-out ring, M6 across and M7 up
set ring_spacing        0.5

# ============================================================================
# Scan
# ============================================================================
set tile_chains         8
set top_core_chains     12
set top_core_first      48
set top_ring_chain      60
set scan_max_flops      2000
set scan_fill_flops     1900        ;# top core flops a top chain may hold
set scan_band_height    10.0        ;# serpentine band for ordering by location
set synchronizer_first  {*meta*}

# ============================================================================
# Placement
# ============================================================================
set signal_layers       {M2 M7}
set clock_layers        {M4 M7}
set place_density       0.60
set setup_goal_ps       -33.0

set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ============================================================================
# Port registers
# ============================================================================
# The read data registers stay with the placer, because the raw ch_rd_valid
# enables all 256 of them and cannot reach a row of them along the pins
set port_register_ports {ch_req_* ch_rd_credit ch_wr_* ch_link_up ring_in_* ring_out_*}
set port_register_inset 1.0         ;# um inside the core edge
set port_register_depth 3           ;# cells between a port and its register
set port_register_most  2           ;# registers of one port, two behind a skid buffer
set port_buffer_cell    BUFx2_ASAP7_75t_R

# ============================================================================
# Spares
# ============================================================================
set spare_prefix        spare_
set spare_pitch         40.0        ;# um, one island for each bin of this side
set spare_bin_cells     50          ;# a bin with fewer placed cells gets no island of its own
set spare_reach         40.0        ;# um from every placed cell to an island, before legalization
set spare_tie_cell      TIELOx1_ASAP7_75t_R
set spare_mix           {SDFHx1_ASAP7_75t_R  2  AND2x2_ASAP7_75t_R  1  NAND2x1_ASAP7_75t_R 1
                         NOR2x1_ASAP7_75t_R  1  NAND3x1_ASAP7_75t_R 1  NOR3x1_ASAP7_75t_R  1
                         AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1
                         OAI22x1_ASAP7_75t_R 1  INVx2_ASAP7_75t_R   1  BUFx4_ASAP7_75t_R   1
                         TIEHIx1_ASAP7_75t_R 1}

# ============================================================================
# Clock tree
# ============================================================================
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      25.0        ;# ps, within the 30 ps that port registers may lie from the mean
set clock_cluster_size  24
set clock_cluster_diameter 20.0
set setup_margin_ps     5.0
set hold_margin_ps      10.0
set slew_margin_pct     10          ;# routed extraction reads a few per cent above the estimate
set cap_margin_pct      10

# ============================================================================
# Routing
# ============================================================================
set route_adjustments   {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
set route_iterations    64
set route_time_limit_s  3600

# ============================================================================
# ECO
# ============================================================================
set eco_rounds          1
set eco_setup_margin_ps 30.0        ;# sign-off's extraction reads the channel inputs about 12 ps slower
set eco_hold_margin_ps  5.0
set eco_port_paths      {ch_rd_valid ch_rd_data* ch_req_credit ch_wr_credit}
set eco_port_setup_ps   40.0        ;# surplus hold buffers leave port paths below this
set eco_hold_buffer_ps  25.0        ;# most that one hold buffer and its wire hold at FF

# ============================================================================
# Fill
# ============================================================================
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each flavour, since fill follows the implant of its neighbours

# ============================================================================
# Pictures
# ============================================================================
set picture_layers      {M7 M8 M9}
