# Tile limits (hardened partition, six copies in the cluster)

kind = "block"
kit = "asap7"
cells = 106000                      # twice the estimate of 53,000 at four lanes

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
