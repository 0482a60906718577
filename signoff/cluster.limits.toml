# Cluster limits (top level over six hardened tiles)

kind = "block"
kit = "asap7"
cells = 76000                       # twice the corrected estimate of 38,000 synthesized in the top

[limits]
ir_drop_pct = 1.8                   # 2.25% at 1.25 x full load; the tile's 0.75% adds to it

[routing]
top_layer = "M7"

# Core and ring clocks in function
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Channel controller abuts the south edge
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Register ring to the neighbouring clusters
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Sustained rate at four lanes: 6 tiles x 1000 / 4 cycles
[[goal]]
figure = "bench_nonzeros_per_kcycle"
min = 1500

# Outline at RTL freeze: square, six tiles and the spine
[[goal]]
figure = "die_area_um2"
max = 192266
