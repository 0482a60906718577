# ============================================================================
# settings.tcl : tile layout settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================
set top_module          mttkrp_tile
set target_utilization  0.63
set utilization_margin  0.03        ;# placed cells against the target, repair buffers included
set core_rows           500         ;# 135.0 um, three tiles and two channels per cluster side
set frozen_core_w       185.814     ;# outline of the RTL freeze, 187.974 x 137.16 um with the margins
set die_margin          1.08
set spine_strip_depth   18.0        ;# macro-free depth, 15 um or more with rows wide enough for taps
set macro_halo          2.0
set buffer_channel      20.0        ;# between the CSF/A-partial columns, both pin sides face it
set bank_channel        8.0         ;# pin channel of a factor bank pair, routing only
set lane_gap_min        14.0        ;# least logic width between bank rows and buffer columns
set allowed_orients     {R0 MY}
set tap_distance        25.0
set row_min_width       14.0        ;# shorter row pieces beside macros get no tap

# SRAM groups by instance name; each expression must match its count
set csf_pattern         {u_csf\.}
set apart_pattern       {u_apart\.}
set c_bank_pattern      {u_gather\.g_set\[0\]}
set b_bank_pattern      {u_gather\.g_set\[1\]}

# ============================================================================
# Pins
# ============================================================================
set pin_edge            right
set pin_layers          {M4 M6}
set clock_pin_layer     M6
set pin_corner_keepout  6.0

# ============================================================================
# Power grid
# ============================================================================
set grid_m5_width       0.12
set grid_m5_pitch       2.7
set grid_m6_width       0.288
set grid_m6_pitch       5.4
set supply_pin_layer    M6

# ============================================================================
# Scan
# ============================================================================
set scan_chains         8
set scan_max_flops      2000
set scan_band_height    10.0        ;# serpentine band for ordering by location
set scan_port_offset    0           ;# chain c uses scan_in[c] and scan_out[c]
set synchronizer_first  {*meta*}

# ============================================================================
# Placement
# ============================================================================
set signal_layers       {M2 M6}
set clock_layers        {M4 M6}
set place_density       0.70
set setup_goal_ps       -33.0

set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ============================================================================
# Spares
# ============================================================================
set spare_prefix        spare_
set spare_pitch         30.0        ;# um, one island for each bin of this side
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
set route_adjustments   {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.15}
set route_iterations    64
set route_time_limit_s  2400

# ============================================================================
# ECO
# ============================================================================
set eco_rounds          1
set eco_setup_margin_ps 25.0        ;# sign-off's extraction reads the broadcast inputs about 10 ps slower
set eco_hold_margin_ps  5.0

# ============================================================================
# Fill
# ============================================================================
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each flavour, since fill follows the implant of its neighbours

# ============================================================================
# Pictures
# ============================================================================
set picture_layers      {M4 M6}
