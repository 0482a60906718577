# ============================================================================
# tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/synth/synth.v"
def   = "build/tile/final/final.def"
gds   = "build/tile/final/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tile_scan_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Both levels register every tile port, so a boundary path is register, wire,
# register. The spine side takes 350 ps of the 666.7 ps period, and the tile
# keeps 316.7 ps less uncertainty.
[[timing.port]]
name      = ["core_rst_n", "cfg_enable", "bc_*", "csf_valid", "csf_data", "csf_last", "csf_group_end", "drain_grant"]
input_ns  = [0.0, 0.350]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["csf_credit", "drain_req", "drain_valid", "drain_data", "drain_row", "sts_*"]
output_ns = [0.0, 0.350]
load_ff   = 3.0

# Scan ports get a fifth of the 10 ns shift period outside the tile
[[timing.port]]
name      = ["scan_en", "scan_in"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out"]
output_ns = [0.0, 2.0]
load_ff   = 3.0

[[timing.port]]
name      = ["core_clk"]
driver    = "BUFx4_ASAP7_75t_R"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL has only the scan ports, with the outputs tied low"

# ============================================================================
# Registers the RTL comparison cannot pair
# ============================================================================
# Synthesis uses the unobservable states of the CSF queues, the bank write
# queues and the walker's slot registers, and the clock tree copies the tile
# gate ahead of the SRAM wrapper gates. The synthesized netlist is proved equal
# to the RTL by the equivalence tool (make equiv-tile), the final netlist equal
# to the synthesized one by the equiv check, and the gate-level runs pass.
[[retimed]]
registers = ["u_csf.*", "u_gather.*", "u_walker.*", "u_l3.*", "u_apart.g_macro*", "u_ctl.*", "sts_busy"]
reason    = "next states that differ only in unobservable queue and slot states, and clock gates copied by the tree; proved through the synthesized netlist"

# ============================================================================
# Power
# ============================================================================
# The fakeram Liberty charges one access at every clock edge, which gives
# 2.0 mW for an enabled 256x64 at 1.5 GHz. A 256x128 draws 3.5 mW when
# enabled, so 1.5 mW times its enabled share is added to each one. The
# A-partial macros are enabled in at most 4.53% of the full-load window's
# cycles (tile 2, SRAM enable check on the final netlists of run 13, and the
# same in the RTL run), which gives 0.068 mW, rounded up to 0.07.
[power]
workload = "test=full_load"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
macro_mw.fakeram_256x128 = 0.07
