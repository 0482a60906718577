#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation, no unknown control output
# ============================================================================
# Usage: scripts/reset_x.sh LEVEL [NETLIST...]
# With no netlist the level's RTL is simulated. RESET_X_OUT may name the work
# folder. SIM_FOURSTATE holds the four-state simulator command, which is
# called as "$SIM_FOURSTATE -f FILE_LIST -top reset_x_tb" and must exit
# non-zero on $error.
set -uo pipefail

level=${1:-}
shift || true
netlists=("$@")

fail() {
  echo "ERROR: $*"
  echo "FAIL: reset X check of ${level:-no level}"
  exit 2
}

# ============================================================================
# Level
# ============================================================================
case "$level" in
  tile)
    top=mttkrp_tile
    design=designs/tile.json
    controls=(csf_credit drain_req drain_valid sts_retire sts_block_done sts_drain_done sts_bank_stall sts_drain_hold sts_busy)
    ports=$(cat <<'EOF'
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_enable;
  logic         bc_valid;
  logic         bc_sel;
  logic [7:0]   bc_addr;
  logic [255:0] bc_data;
  logic         bc_last;
  logic         csf_valid;
  logic [63:0]  csf_data;
  logic         csf_last;
  logic         csf_group_end;
  wire          csf_credit;
  wire          drain_req;
  logic         drain_grant;
  wire          drain_valid;
  wire  [127:0] drain_data;
  wire  [6:0]   drain_row;
  wire          sts_retire;
  wire          sts_block_done;
  wire          sts_drain_done;
  wire          sts_bank_stall;
  wire          sts_drain_hold;
  wire          sts_busy;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
EOF
)
    inputs=(cfg_enable bc_valid bc_sel bc_addr bc_data bc_last csf_valid csf_data csf_last csf_group_end drain_grant scan_en scan_in)
    ;;
  cluster)
    top=mttkrp_cluster
    design=design.json
    controls=(ch_req_valid ch_req_write ch_rd_credit ch_wr_valid ch_link_up ring_in_ready ring_out_valid)
    ports=$(cat <<'EOF'
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  wire          ch_req_valid;
  wire          ch_req_write;
  wire  [27:0]  ch_req_addr;
  logic         ch_req_credit;
  logic         ch_rd_valid;
  logic [255:0] ch_rd_data;
  wire          ch_rd_credit;
  wire          ch_wr_valid;
  wire  [255:0] ch_wr_data;
  logic         ch_wr_credit;
  wire          ch_link_up;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  logic         ring_out_ready;
  logic         scan_en;
  logic [60:0]  scan_in;
  wire  [60:0]  scan_out;
EOF
)
    inputs=(ch_req_credit ch_rd_valid ch_rd_data ch_wr_credit ring_in_valid ring_in_data ring_out_ready scan_en scan_in)
    ;;
  *)
    fail "usage: scripts/reset_x.sh tile|cluster [NETLIST...]"
    ;;
esac

[ -n "${SIM_FOURSTATE:-}" ] || fail "SIM_FOURSTATE is not set, so there is no four-state simulator"

if [ ${#netlists[@]} -eq 0 ]; then
  out=${RESET_X_OUT:-build/checks/reset_x/$level-rtl}
else
  out=${RESET_X_OUT:-build/checks/reset_x/$level-netlist}
fi
mkdir -p "$out" || fail "cannot make $out"

# ============================================================================
# Sources
# ============================================================================
list=$out/files.f
echo "$out/reset_x_tb.sv" > "$list"
if [ ${#netlists[@]} -eq 0 ]; then
  python3 - "$design" >> "$list" <<'EOF' || fail "cannot read the file list of $design"
import glob, json, sys
design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
listed = set()
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)) or [pattern]:
        if path not in listed:
            listed.add(path)
            print(path)
EOF
  echo tb/models/ICGx1_ASAP7_75t_R.sv >> "$list"
else
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing netlist $netlist"
  done
  python3 scripts/cell_models.py "$out/models" "${netlists[@]}" --top "$top" > "$out/models.txt" \
    || fail "$(grep -m 1 '^ERROR' "$out/models.txt" | cut -c 8-)"
  cat "$out/models.txt" >> "$list"
  printf '%s\n' "${netlists[@]}" >> "$list"
fi
echo tb/models/fakeram_256x64.sv >> "$list"
echo tb/models/fakeram_256x128.sv >> "$list"

# ============================================================================
# Bench
# ============================================================================
# Resets are held 300 core cycles and checking starts at cycle 150, well past
# the reset synchronizers. The check then runs through the release, the
# 64-cycle stretch and 400 cycles after it.
{
  echo '`timescale 1ps/1ps'
  echo 'module reset_x_tb;'
  echo "$ports"
  echo '  integer errors = 0;'
  echo '  integer cycle = 0;'
  echo '  logic checking = 1'"'"'b0;'
  echo ''
  echo "  $top dut (.*);"
  echo ''
  echo '  initial core_clk = 1'"'"'b0;'
  echo '  always #333 core_clk = ~core_clk;'
  if [ "$level" = cluster ]; then
    echo '  initial ring_clk = 1'"'"'b0;'
    echo '  always #5000 ring_clk = ~ring_clk;'
  fi
  echo ''
  echo '  initial begin'
  for input in "${inputs[@]}"; do
    echo "    $input = '0;"
  done
  echo '    core_rst_n = 1'"'"'b0;'
  [ "$level" = cluster ] && echo '    ring_rst_n = 1'"'"'b0;'
  echo '    repeat (150) @(posedge core_clk);'
  echo '    checking = 1'"'"'b1;'
  echo '    repeat (150) @(posedge core_clk);'
  echo '    core_rst_n = 1'"'"'b1;'
  [ "$level" = cluster ] && echo '    ring_rst_n = 1'"'"'b1;'
  echo '    repeat (464) @(posedge core_clk);'
  echo '    if (errors == 0) begin'
  echo "      \$display(\"RESET_X PASS: ${#controls[@]} control outputs known over %0d checked cycles\", cycle);"
  echo '    end else begin'
  echo '      $error("RESET_X FAIL: %0d unknown control output samples", errors);'
  echo '    end'
  echo '    $finish;'
  echo '  end'
  echo ''
  echo '  always @(negedge core_clk) begin'
  echo '    if (checking) begin'
  echo '      cycle = cycle + 1;'
  for control in "${controls[@]}"; do
    echo "      if (\$isunknown($control)) begin"
    echo '        errors = errors + 1;'
    echo "        if (errors <= 20) \$display(\"X on $control at %0t ps (core_rst_n %b)\", \$time, core_rst_n);"
    echo '      end'
  done
  echo '    end'
  echo '  end'
  echo 'endmodule'
} > "$out/reset_x_tb.sv"

while read -r entry; do
  case "$entry" in +*) continue ;; esac
  [ -f "$entry" ] || fail "missing source $entry"
done < "$list"

# ============================================================================
# Run
# ============================================================================
echo "reset X check of $level ($([ ${#netlists[@]} -eq 0 ] && echo RTL || echo "${netlists[*]}"))"
timeout 1800 $SIM_FOURSTATE -f "$list" -top reset_x_tb > "$out/sim.log" 2>&1
status=$?
grep -E '^X on|RESET_X' "$out/sim.log" | head -n 25
if [ $status -eq 124 ]; then
  fail "simulation timed out, see $out/sim.log"
fi
if [ $status -ne 0 ] && ! grep -q 'RESET_X FAIL' "$out/sim.log"; then
  tail -n 15 "$out/sim.log"
  fail "simulator exited with $status, see $out/sim.log"
fi
if [ $status -eq 0 ] && grep -q '^RESET_X PASS' "$out/sim.log"; then
  echo "PASS: no control output of $top is unknown after reset"
  exit 0
fi
echo "FAIL: a control output of $top is unknown after reset, see $out/sim.log"
exit 1
