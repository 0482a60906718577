# Tile limits (hardened partition, six copies in the cluster)

kind = "block"
kit = "asap7"
cells = 68000                       # twice the corrected estimate of 34,000 synthesized at four lanes

[limits]
ir_drop_pct = 0.6                   # 0.75% at 1.25 x full load; the cluster's 2.25% adds to it

[routing]
top_layer = "M6"

# Core clock, 1.5 GHz in function
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: core 185.81 x 135.0 um at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 25783
