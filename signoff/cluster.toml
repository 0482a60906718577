# ============================================================================
# cluster.toml : sign-off configuration of the cluster
# ============================================================================

include = "signoff/cluster.limits.toml"
design  = "design.json"

[files]
synth = "build/cluster/synth/synth.v"
def   = "build/cluster/final/final.def"
gds   = "build/cluster/final/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cluster_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/cluster_scan_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The functional budgets of the channel and ring ports are in the limits.
# Scan shift keeps them, and scan ports get a fifth of the 10 ns shift period.
[[timing.port]]
name      = ["ch_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = ["scan_en", "scan_in"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out"]
output_ns = [0.0, 2.0]
load_ff   = 4.0

# Drivers and loads. The channel controller abuts the south edge, and the
# ring outputs drive a long route to the neighbouring cluster.
[[timing.port]]
name      = ["ch_*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["core_rst_n", "ring_rst_n"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["core_clk", "ring_clk"]
driver    = "BUFx4_ASAP7_75t_R"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The tile is hardened once and placed six times, and its RTL stays in the design description
[[macro]]
name = "mttkrp_tile"
lef  = "build/tile/abstract/mttkrp_tile.lef"
gds  = "build/tile/final/final.gds"
lib  = { slow = "build/tile/abstract/mttkrp_tile_SS.lib", typical = "build/tile/abstract/mttkrp_tile_TT.lib", fast = "build/tile/abstract/mttkrp_tile_FF.lib" }

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "outside pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
reason = "outside pin, asserted asynchronously and released through the ring reset synchronizer"

# Register access handshake between the ring node and the register file
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_q", "u_ring_node.ack_q"]
reason = "request and acknowledge levels of the register access handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_rst.unit_reset[0]", "u_clk_rst.ring_reset"]
reason = "each side sees the other side's reset state through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.pend_write", "u_ring_node.pend_addr", "u_ring_node.pend_wdata"]
reason = "access held in the ring domain from before the request rises until the acknowledge is seen, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_rdata", "u_ring_node.core_error"]
reason = "response loaded in the core domain at the edge that raises the acknowledge, and taken by the ring only after the synchronized acknowledge"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL has only the scan ports, with the outputs tied low"

# ============================================================================
# Power
# ============================================================================
# Each rail has its own bump array at a 50 um pitch, and the VSS array is
# offset from the VDD array by 25 um in x and y. The grid's M8 and M9 straps
# of each net run under its bump rows and columns, at 25.28 + 50 n um (VDD)
# and 50.28 + 50 n um (VSS) on the 438.48 um die, each M8 row as a bundle of
# three straps. A 16 um pad covers 16 um of one M9 strap, so each bump feeds
# five points 4 um apart along it, cut to the strap's ends at the die edge.
# The lists are written by scripts/power_sources.py from the bump plan and
# the layout; its --check compares them.
[power]
workload = "test=full_load"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
# generated by scripts/power_sources.py: begin
sources.VDD = [
  ["M9", 25.28, 17.28], ["M9", 25.28, 21.28], ["M9", 25.28, 25.28], ["M9", 25.28, 29.28], ["M9", 25.28, 33.28],
  ["M9", 75.28, 17.28], ["M9", 75.28, 21.28], ["M9", 75.28, 25.28], ["M9", 75.28, 29.28], ["M9", 75.28, 33.28],
  ["M9", 125.28, 17.28], ["M9", 125.28, 21.28], ["M9", 125.28, 25.28], ["M9", 125.28, 29.28], ["M9", 125.28, 33.28],
  ["M9", 175.28, 17.28], ["M9", 175.28, 21.28], ["M9", 175.28, 25.28], ["M9", 175.28, 29.28], ["M9", 175.28, 33.28],
  ["M9", 225.28, 17.28], ["M9", 225.28, 21.28], ["M9", 225.28, 25.28], ["M9", 225.28, 29.28], ["M9", 225.28, 33.28],
  ["M9", 275.28, 17.28], ["M9", 275.28, 21.28], ["M9", 275.28, 25.28], ["M9", 275.28, 29.28], ["M9", 275.28, 33.28],
  ["M9", 325.28, 17.28], ["M9", 325.28, 21.28], ["M9", 325.28, 25.28], ["M9", 325.28, 29.28], ["M9", 325.28, 33.28],
  ["M9", 375.28, 17.28], ["M9", 375.28, 21.28], ["M9", 375.28, 25.28], ["M9", 375.28, 29.28], ["M9", 375.28, 33.28],
  ["M9", 425.28, 17.28], ["M9", 425.28, 21.28], ["M9", 425.28, 25.28], ["M9", 425.28, 29.28], ["M9", 425.28, 33.28],
  ["M9", 25.28, 67.28], ["M9", 25.28, 71.28], ["M9", 25.28, 75.28], ["M9", 25.28, 79.28], ["M9", 25.28, 83.28],
  ["M9", 75.28, 67.28], ["M9", 75.28, 71.28], ["M9", 75.28, 75.28], ["M9", 75.28, 79.28], ["M9", 75.28, 83.28],
  ["M9", 125.28, 67.28], ["M9", 125.28, 71.28], ["M9", 125.28, 75.28], ["M9", 125.28, 79.28], ["M9", 125.28, 83.28],
  ["M9", 175.28, 67.28], ["M9", 175.28, 71.28], ["M9", 175.28, 75.28], ["M9", 175.28, 79.28], ["M9", 175.28, 83.28],
  ["M9", 225.28, 67.28], ["M9", 225.28, 71.28], ["M9", 225.28, 75.28], ["M9", 225.28, 79.28], ["M9", 225.28, 83.28],
  ["M9", 275.28, 67.28], ["M9", 275.28, 71.28], ["M9", 275.28, 75.28], ["M9", 275.28, 79.28], ["M9", 275.28, 83.28],
  ["M9", 325.28, 67.28], ["M9", 325.28, 71.28], ["M9", 325.28, 75.28], ["M9", 325.28, 79.28], ["M9", 325.28, 83.28],
  ["M9", 375.28, 67.28], ["M9", 375.28, 71.28], ["M9", 375.28, 75.28], ["M9", 375.28, 79.28], ["M9", 375.28, 83.28],
  ["M9", 425.28, 67.28], ["M9", 425.28, 71.28], ["M9", 425.28, 75.28], ["M9", 425.28, 79.28], ["M9", 425.28, 83.28],
  ["M9", 25.28, 117.28], ["M9", 25.28, 121.28], ["M9", 25.28, 125.28], ["M9", 25.28, 129.28], ["M9", 25.28, 133.28],
  ["M9", 75.28, 117.28], ["M9", 75.28, 121.28], ["M9", 75.28, 125.28], ["M9", 75.28, 129.28], ["M9", 75.28, 133.28],
  ["M9", 125.28, 117.28], ["M9", 125.28, 121.28], ["M9", 125.28, 125.28], ["M9", 125.28, 129.28], ["M9", 125.28, 133.28],
  ["M9", 175.28, 117.28], ["M9", 175.28, 121.28], ["M9", 175.28, 125.28], ["M9", 175.28, 129.28], ["M9", 175.28, 133.28],
  ["M9", 225.28, 117.28], ["M9", 225.28, 121.28], ["M9", 225.28, 125.28], ["M9", 225.28, 129.28], ["M9", 225.28, 133.28],
  ["M9", 275.28, 117.28], ["M9", 275.28, 121.28], ["M9", 275.28, 125.28], ["M9", 275.28, 129.28], ["M9", 275.28, 133.28],
  ["M9", 325.28, 117.28], ["M9", 325.28, 121.28], ["M9", 325.28, 125.28], ["M9", 325.28, 129.28], ["M9", 325.28, 133.28],
  ["M9", 375.28, 117.28], ["M9", 375.28, 121.28], ["M9", 375.28, 125.28], ["M9", 375.28, 129.28], ["M9", 375.28, 133.28],
  ["M9", 425.28, 117.28], ["M9", 425.28, 121.28], ["M9", 425.28, 125.28], ["M9", 425.28, 129.28], ["M9", 425.28, 133.28],
  ["M9", 25.28, 167.28], ["M9", 25.28, 171.28], ["M9", 25.28, 175.28], ["M9", 25.28, 179.28], ["M9", 25.28, 183.28],
  ["M9", 75.28, 167.28], ["M9", 75.28, 171.28], ["M9", 75.28, 175.28], ["M9", 75.28, 179.28], ["M9", 75.28, 183.28],
  ["M9", 125.28, 167.28], ["M9", 125.28, 171.28], ["M9", 125.28, 175.28], ["M9", 125.28, 179.28], ["M9", 125.28, 183.28],
  ["M9", 175.28, 167.28], ["M9", 175.28, 171.28], ["M9", 175.28, 175.28], ["M9", 175.28, 179.28], ["M9", 175.28, 183.28],
  ["M9", 225.28, 167.28], ["M9", 225.28, 171.28], ["M9", 225.28, 175.28], ["M9", 225.28, 179.28], ["M9", 225.28, 183.28],
  ["M9", 275.28, 167.28], ["M9", 275.28, 171.28], ["M9", 275.28, 175.28], ["M9", 275.28, 179.28], ["M9", 275.28, 183.28],
  ["M9", 325.28, 167.28], ["M9", 325.28, 171.28], ["M9", 325.28, 175.28], ["M9", 325.28, 179.28], ["M9", 325.28, 183.28],
  ["M9", 375.28, 167.28], ["M9", 375.28, 171.28], ["M9", 375.28, 175.28], ["M9", 375.28, 179.28], ["M9", 375.28, 183.28],
  ["M9", 425.28, 167.28], ["M9", 425.28, 171.28], ["M9", 425.28, 175.28], ["M9", 425.28, 179.28], ["M9", 425.28, 183.28],
  ["M9", 25.28, 217.28], ["M9", 25.28, 221.28], ["M9", 25.28, 225.28], ["M9", 25.28, 229.28], ["M9", 25.28, 233.28],
  ["M9", 75.28, 217.28], ["M9", 75.28, 221.28], ["M9", 75.28, 225.28], ["M9", 75.28, 229.28], ["M9", 75.28, 233.28],
  ["M9", 125.28, 217.28], ["M9", 125.28, 221.28], ["M9", 125.28, 225.28], ["M9", 125.28, 229.28], ["M9", 125.28, 233.28],
  ["M9", 175.28, 217.28], ["M9", 175.28, 221.28], ["M9", 175.28, 225.28], ["M9", 175.28, 229.28], ["M9", 175.28, 233.28],
  ["M9", 225.28, 217.28], ["M9", 225.28, 221.28], ["M9", 225.28, 225.28], ["M9", 225.28, 229.28], ["M9", 225.28, 233.28],
  ["M9", 275.28, 217.28], ["M9", 275.28, 221.28], ["M9", 275.28, 225.28], ["M9", 275.28, 229.28], ["M9", 275.28, 233.28],
  ["M9", 325.28, 217.28], ["M9", 325.28, 221.28], ["M9", 325.28, 225.28], ["M9", 325.28, 229.28], ["M9", 325.28, 233.28],
  ["M9", 375.28, 217.28], ["M9", 375.28, 221.28], ["M9", 375.28, 225.28], ["M9", 375.28, 229.28], ["M9", 375.28, 233.28],
  ["M9", 425.28, 217.28], ["M9", 425.28, 221.28], ["M9", 425.28, 225.28], ["M9", 425.28, 229.28], ["M9", 425.28, 233.28],
  ["M9", 25.28, 267.28], ["M9", 25.28, 271.28], ["M9", 25.28, 275.28], ["M9", 25.28, 279.28], ["M9", 25.28, 283.28],
  ["M9", 75.28, 267.28], ["M9", 75.28, 271.28], ["M9", 75.28, 275.28], ["M9", 75.28, 279.28], ["M9", 75.28, 283.28],
  ["M9", 125.28, 267.28], ["M9", 125.28, 271.28], ["M9", 125.28, 275.28], ["M9", 125.28, 279.28], ["M9", 125.28, 283.28],
  ["M9", 175.28, 267.28], ["M9", 175.28, 271.28], ["M9", 175.28, 275.28], ["M9", 175.28, 279.28], ["M9", 175.28, 283.28],
  ["M9", 225.28, 267.28], ["M9", 225.28, 271.28], ["M9", 225.28, 275.28], ["M9", 225.28, 279.28], ["M9", 225.28, 283.28],
  ["M9", 275.28, 267.28], ["M9", 275.28, 271.28], ["M9", 275.28, 275.28], ["M9", 275.28, 279.28], ["M9", 275.28, 283.28],
  ["M9", 325.28, 267.28], ["M9", 325.28, 271.28], ["M9", 325.28, 275.28], ["M9", 325.28, 279.28], ["M9", 325.28, 283.28],
  ["M9", 375.28, 267.28], ["M9", 375.28, 271.28], ["M9", 375.28, 275.28], ["M9", 375.28, 279.28], ["M9", 375.28, 283.28],
  ["M9", 425.28, 267.28], ["M9", 425.28, 271.28], ["M9", 425.28, 275.28], ["M9", 425.28, 279.28], ["M9", 425.28, 283.28],
  ["M9", 25.28, 317.28], ["M9", 25.28, 321.28], ["M9", 25.28, 325.28], ["M9", 25.28, 329.28], ["M9", 25.28, 333.28],
  ["M9", 75.28, 317.28], ["M9", 75.28, 321.28], ["M9", 75.28, 325.28], ["M9", 75.28, 329.28], ["M9", 75.28, 333.28],
  ["M9", 125.28, 317.28], ["M9", 125.28, 321.28], ["M9", 125.28, 325.28], ["M9", 125.28, 329.28], ["M9", 125.28, 333.28],
  ["M9", 175.28, 317.28], ["M9", 175.28, 321.28], ["M9", 175.28, 325.28], ["M9", 175.28, 329.28], ["M9", 175.28, 333.28],
  ["M9", 225.28, 317.28], ["M9", 225.28, 321.28], ["M9", 225.28, 325.28], ["M9", 225.28, 329.28], ["M9", 225.28, 333.28],
  ["M9", 275.28, 317.28], ["M9", 275.28, 321.28], ["M9", 275.28, 325.28], ["M9", 275.28, 329.28], ["M9", 275.28, 333.28],
  ["M9", 325.28, 317.28], ["M9", 325.28, 321.28], ["M9", 325.28, 325.28], ["M9", 325.28, 329.28], ["M9", 325.28, 333.28],
  ["M9", 375.28, 317.28], ["M9", 375.28, 321.28], ["M9", 375.28, 325.28], ["M9", 375.28, 329.28], ["M9", 375.28, 333.28],
  ["M9", 425.28, 317.28], ["M9", 425.28, 321.28], ["M9", 425.28, 325.28], ["M9", 425.28, 329.28], ["M9", 425.28, 333.28],
  ["M9", 25.28, 367.28], ["M9", 25.28, 371.28], ["M9", 25.28, 375.28], ["M9", 25.28, 379.28], ["M9", 25.28, 383.28],
  ["M9", 75.28, 367.28], ["M9", 75.28, 371.28], ["M9", 75.28, 375.28], ["M9", 75.28, 379.28], ["M9", 75.28, 383.28],
  ["M9", 125.28, 367.28], ["M9", 125.28, 371.28], ["M9", 125.28, 375.28], ["M9", 125.28, 379.28], ["M9", 125.28, 383.28],
  ["M9", 175.28, 367.28], ["M9", 175.28, 371.28], ["M9", 175.28, 375.28], ["M9", 175.28, 379.28], ["M9", 175.28, 383.28],
  ["M9", 225.28, 367.28], ["M9", 225.28, 371.28], ["M9", 225.28, 375.28], ["M9", 225.28, 379.28], ["M9", 225.28, 383.28],
  ["M9", 275.28, 367.28], ["M9", 275.28, 371.28], ["M9", 275.28, 375.28], ["M9", 275.28, 379.28], ["M9", 275.28, 383.28],
  ["M9", 325.28, 367.28], ["M9", 325.28, 371.28], ["M9", 325.28, 375.28], ["M9", 325.28, 379.28], ["M9", 325.28, 383.28],
  ["M9", 375.28, 367.28], ["M9", 375.28, 371.28], ["M9", 375.28, 375.28], ["M9", 375.28, 379.28], ["M9", 375.28, 383.28],
  ["M9", 425.28, 367.28], ["M9", 425.28, 371.28], ["M9", 425.28, 375.28], ["M9", 425.28, 379.28], ["M9", 425.28, 383.28],
  ["M9", 25.28, 417.28], ["M9", 25.28, 421.28], ["M9", 25.28, 425.28], ["M9", 25.28, 429.28], ["M9", 25.28, 433.28],
  ["M9", 75.28, 417.28], ["M9", 75.28, 421.28], ["M9", 75.28, 425.28], ["M9", 75.28, 429.28], ["M9", 75.28, 433.28],
  ["M9", 125.28, 417.28], ["M9", 125.28, 421.28], ["M9", 125.28, 425.28], ["M9", 125.28, 429.28], ["M9", 125.28, 433.28],
  ["M9", 175.28, 417.28], ["M9", 175.28, 421.28], ["M9", 175.28, 425.28], ["M9", 175.28, 429.28], ["M9", 175.28, 433.28],
  ["M9", 225.28, 417.28], ["M9", 225.28, 421.28], ["M9", 225.28, 425.28], ["M9", 225.28, 429.28], ["M9", 225.28, 433.28],
  ["M9", 275.28, 417.28], ["M9", 275.28, 421.28], ["M9", 275.28, 425.28], ["M9", 275.28, 429.28], ["M9", 275.28, 433.28],
  ["M9", 325.28, 417.28], ["M9", 325.28, 421.28], ["M9", 325.28, 425.28], ["M9", 325.28, 429.28], ["M9", 325.28, 433.28],
  ["M9", 375.28, 417.28], ["M9", 375.28, 421.28], ["M9", 375.28, 425.28], ["M9", 375.28, 429.28], ["M9", 375.28, 433.28],
  ["M9", 425.28, 417.28], ["M9", 425.28, 421.28], ["M9", 425.28, 425.28], ["M9", 425.28, 429.28], ["M9", 425.28, 433.28]
]
sources.VSS = [
  ["M9", 50.28, 42.28], ["M9", 50.28, 46.28], ["M9", 50.28, 50.28], ["M9", 50.28, 54.28], ["M9", 50.28, 58.28],
  ["M9", 100.28, 42.28], ["M9", 100.28, 46.28], ["M9", 100.28, 50.28], ["M9", 100.28, 54.28], ["M9", 100.28, 58.28],
  ["M9", 150.28, 42.28], ["M9", 150.28, 46.28], ["M9", 150.28, 50.28], ["M9", 150.28, 54.28], ["M9", 150.28, 58.28],
  ["M9", 200.28, 42.28], ["M9", 200.28, 46.28], ["M9", 200.28, 50.28], ["M9", 200.28, 54.28], ["M9", 200.28, 58.28],
  ["M9", 250.28, 42.28], ["M9", 250.28, 46.28], ["M9", 250.28, 50.28], ["M9", 250.28, 54.28], ["M9", 250.28, 58.28],
  ["M9", 300.28, 42.28], ["M9", 300.28, 46.28], ["M9", 300.28, 50.28], ["M9", 300.28, 54.28], ["M9", 300.28, 58.28],
  ["M9", 350.28, 42.28], ["M9", 350.28, 46.28], ["M9", 350.28, 50.28], ["M9", 350.28, 54.28], ["M9", 350.28, 58.28],
  ["M9", 400.28, 42.28], ["M9", 400.28, 46.28], ["M9", 400.28, 50.28], ["M9", 400.28, 54.28], ["M9", 400.28, 58.28],
  ["M9", 50.28, 92.28], ["M9", 50.28, 96.28], ["M9", 50.28, 100.28], ["M9", 50.28, 104.28], ["M9", 50.28, 108.28],
  ["M9", 100.28, 92.28], ["M9", 100.28, 96.28], ["M9", 100.28, 100.28], ["M9", 100.28, 104.28], ["M9", 100.28, 108.28],
  ["M9", 150.28, 92.28], ["M9", 150.28, 96.28], ["M9", 150.28, 100.28], ["M9", 150.28, 104.28], ["M9", 150.28, 108.28],
  ["M9", 200.28, 92.28], ["M9", 200.28, 96.28], ["M9", 200.28, 100.28], ["M9", 200.28, 104.28], ["M9", 200.28, 108.28],
  ["M9", 250.28, 92.28], ["M9", 250.28, 96.28], ["M9", 250.28, 100.28], ["M9", 250.28, 104.28], ["M9", 250.28, 108.28],
  ["M9", 300.28, 92.28], ["M9", 300.28, 96.28], ["M9", 300.28, 100.28], ["M9", 300.28, 104.28], ["M9", 300.28, 108.28],
  ["M9", 350.28, 92.28], ["M9", 350.28, 96.28], ["M9", 350.28, 100.28], ["M9", 350.28, 104.28], ["M9", 350.28, 108.28],
  ["M9", 400.28, 92.28], ["M9", 400.28, 96.28], ["M9", 400.28, 100.28], ["M9", 400.28, 104.28], ["M9", 400.28, 108.28],
  ["M9", 50.28, 142.28], ["M9", 50.28, 146.28], ["M9", 50.28, 150.28], ["M9", 50.28, 154.28], ["M9", 50.28, 158.28],
  ["M9", 100.28, 142.28], ["M9", 100.28, 146.28], ["M9", 100.28, 150.28], ["M9", 100.28, 154.28], ["M9", 100.28, 158.28],
  ["M9", 150.28, 142.28], ["M9", 150.28, 146.28], ["M9", 150.28, 150.28], ["M9", 150.28, 154.28], ["M9", 150.28, 158.28],
  ["M9", 200.28, 142.28], ["M9", 200.28, 146.28], ["M9", 200.28, 150.28], ["M9", 200.28, 154.28], ["M9", 200.28, 158.28],
  ["M9", 250.28, 142.28], ["M9", 250.28, 146.28], ["M9", 250.28, 150.28], ["M9", 250.28, 154.28], ["M9", 250.28, 158.28],
  ["M9", 300.28, 142.28], ["M9", 300.28, 146.28], ["M9", 300.28, 150.28], ["M9", 300.28, 154.28], ["M9", 300.28, 158.28],
  ["M9", 350.28, 142.28], ["M9", 350.28, 146.28], ["M9", 350.28, 150.28], ["M9", 350.28, 154.28], ["M9", 350.28, 158.28],
  ["M9", 400.28, 142.28], ["M9", 400.28, 146.28], ["M9", 400.28, 150.28], ["M9", 400.28, 154.28], ["M9", 400.28, 158.28],
  ["M9", 50.28, 192.28], ["M9", 50.28, 196.28], ["M9", 50.28, 200.28], ["M9", 50.28, 204.28], ["M9", 50.28, 208.28],
  ["M9", 100.28, 192.28], ["M9", 100.28, 196.28], ["M9", 100.28, 200.28], ["M9", 100.28, 204.28], ["M9", 100.28, 208.28],
  ["M9", 150.28, 192.28], ["M9", 150.28, 196.28], ["M9", 150.28, 200.28], ["M9", 150.28, 204.28], ["M9", 150.28, 208.28],
  ["M9", 200.28, 192.28], ["M9", 200.28, 196.28], ["M9", 200.28, 200.28], ["M9", 200.28, 204.28], ["M9", 200.28, 208.28],
  ["M9", 250.28, 192.28], ["M9", 250.28, 196.28], ["M9", 250.28, 200.28], ["M9", 250.28, 204.28], ["M9", 250.28, 208.28],
  ["M9", 300.28, 192.28], ["M9", 300.28, 196.28], ["M9", 300.28, 200.28], ["M9", 300.28, 204.28], ["M9", 300.28, 208.28],
  ["M9", 350.28, 192.28], ["M9", 350.28, 196.28], ["M9", 350.28, 200.28], ["M9", 350.28, 204.28], ["M9", 350.28, 208.28],
  ["M9", 400.28, 192.28], ["M9", 400.28, 196.28], ["M9", 400.28, 200.28], ["M9", 400.28, 204.28], ["M9", 400.28, 208.28],
  ["M9", 50.28, 242.28], ["M9", 50.28, 246.28], ["M9", 50.28, 250.28], ["M9", 50.28, 254.28], ["M9", 50.28, 258.28],
  ["M9", 100.28, 242.28], ["M9", 100.28, 246.28], ["M9", 100.28, 250.28], ["M9", 100.28, 254.28], ["M9", 100.28, 258.28],
  ["M9", 150.28, 242.28], ["M9", 150.28, 246.28], ["M9", 150.28, 250.28], ["M9", 150.28, 254.28], ["M9", 150.28, 258.28],
  ["M9", 200.28, 242.28], ["M9", 200.28, 246.28], ["M9", 200.28, 250.28], ["M9", 200.28, 254.28], ["M9", 200.28, 258.28],
  ["M9", 250.28, 242.28], ["M9", 250.28, 246.28], ["M9", 250.28, 250.28], ["M9", 250.28, 254.28], ["M9", 250.28, 258.28],
  ["M9", 300.28, 242.28], ["M9", 300.28, 246.28], ["M9", 300.28, 250.28], ["M9", 300.28, 254.28], ["M9", 300.28, 258.28],
  ["M9", 350.28, 242.28], ["M9", 350.28, 246.28], ["M9", 350.28, 250.28], ["M9", 350.28, 254.28], ["M9", 350.28, 258.28],
  ["M9", 400.28, 242.28], ["M9", 400.28, 246.28], ["M9", 400.28, 250.28], ["M9", 400.28, 254.28], ["M9", 400.28, 258.28],
  ["M9", 50.28, 292.28], ["M9", 50.28, 296.28], ["M9", 50.28, 300.28], ["M9", 50.28, 304.28], ["M9", 50.28, 308.28],
  ["M9", 100.28, 292.28], ["M9", 100.28, 296.28], ["M9", 100.28, 300.28], ["M9", 100.28, 304.28], ["M9", 100.28, 308.28],
  ["M9", 150.28, 292.28], ["M9", 150.28, 296.28], ["M9", 150.28, 300.28], ["M9", 150.28, 304.28], ["M9", 150.28, 308.28],
  ["M9", 200.28, 292.28], ["M9", 200.28, 296.28], ["M9", 200.28, 300.28], ["M9", 200.28, 304.28], ["M9", 200.28, 308.28],
  ["M9", 250.28, 292.28], ["M9", 250.28, 296.28], ["M9", 250.28, 300.28], ["M9", 250.28, 304.28], ["M9", 250.28, 308.28],
  ["M9", 300.28, 292.28], ["M9", 300.28, 296.28], ["M9", 300.28, 300.28], ["M9", 300.28, 304.28], ["M9", 300.28, 308.28],
  ["M9", 350.28, 292.28], ["M9", 350.28, 296.28], ["M9", 350.28, 300.28], ["M9", 350.28, 304.28], ["M9", 350.28, 308.28],
  ["M9", 400.28, 292.28], ["M9", 400.28, 296.28], ["M9", 400.28, 300.28], ["M9", 400.28, 304.28], ["M9", 400.28, 308.28],
  ["M9", 50.28, 342.28], ["M9", 50.28, 346.28], ["M9", 50.28, 350.28], ["M9", 50.28, 354.28], ["M9", 50.28, 358.28],
  ["M9", 100.28, 342.28], ["M9", 100.28, 346.28], ["M9", 100.28, 350.28], ["M9", 100.28, 354.28], ["M9", 100.28, 358.28],
  ["M9", 150.28, 342.28], ["M9", 150.28, 346.28], ["M9", 150.28, 350.28], ["M9", 150.28, 354.28], ["M9", 150.28, 358.28],
  ["M9", 200.28, 342.28], ["M9", 200.28, 346.28], ["M9", 200.28, 350.28], ["M9", 200.28, 354.28], ["M9", 200.28, 358.28],
  ["M9", 250.28, 342.28], ["M9", 250.28, 346.28], ["M9", 250.28, 350.28], ["M9", 250.28, 354.28], ["M9", 250.28, 358.28],
  ["M9", 300.28, 342.28], ["M9", 300.28, 346.28], ["M9", 300.28, 350.28], ["M9", 300.28, 354.28], ["M9", 300.28, 358.28],
  ["M9", 350.28, 342.28], ["M9", 350.28, 346.28], ["M9", 350.28, 350.28], ["M9", 350.28, 354.28], ["M9", 350.28, 358.28],
  ["M9", 400.28, 342.28], ["M9", 400.28, 346.28], ["M9", 400.28, 350.28], ["M9", 400.28, 354.28], ["M9", 400.28, 358.28],
  ["M9", 50.28, 392.28], ["M9", 50.28, 396.28], ["M9", 50.28, 400.28], ["M9", 50.28, 404.28], ["M9", 50.28, 408.28],
  ["M9", 100.28, 392.28], ["M9", 100.28, 396.28], ["M9", 100.28, 400.28], ["M9", 100.28, 404.28], ["M9", 100.28, 408.28],
  ["M9", 150.28, 392.28], ["M9", 150.28, 396.28], ["M9", 150.28, 400.28], ["M9", 150.28, 404.28], ["M9", 150.28, 408.28],
  ["M9", 200.28, 392.28], ["M9", 200.28, 396.28], ["M9", 200.28, 400.28], ["M9", 200.28, 404.28], ["M9", 200.28, 408.28],
  ["M9", 250.28, 392.28], ["M9", 250.28, 396.28], ["M9", 250.28, 400.28], ["M9", 250.28, 404.28], ["M9", 250.28, 408.28],
  ["M9", 300.28, 392.28], ["M9", 300.28, 396.28], ["M9", 300.28, 400.28], ["M9", 300.28, 404.28], ["M9", 300.28, 408.28],
  ["M9", 350.28, 392.28], ["M9", 350.28, 396.28], ["M9", 350.28, 400.28], ["M9", 350.28, 404.28], ["M9", 350.28, 408.28],
  ["M9", 400.28, 392.28], ["M9", 400.28, 396.28], ["M9", 400.28, 400.28], ["M9", 400.28, 404.28], ["M9", 400.28, 408.28]
]
# generated by scripts/power_sources.py: end
