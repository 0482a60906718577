#!/usr/bin/env bash
# ============================================================================
# check_faults.sh : each own check must fail on its bad input
# ============================================================================
# A check counts as caught only when it exits 1 and prints FAIL. The flat
# timing script has no layout yet, so it is shown failing on missing inputs
# and must exit 2.
set -uo pipefail

out=build/checks/faults
mkdir -p "$out"
caught=0
missed=0

expect() {
  local name=$1 expected=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected" ] && grep -q '^FAIL' "$out/$name.log"; then
    echo "caught  $name: $(grep '^FAIL' "$out/$name.log" | tail -n 1)"
    caught=$((caught + 1))
  else
    echo "missed  $name: exit $status, see $out/$name.log"
    tail -n 5 "$out/$name.log"
    missed=$((missed + 1))
  fi
}

# ============================================================================
# Faults
# ============================================================================
expect slvt_share 1 python3 scripts/slvt_share.py tests/faults/slvt_heavy.v

expect gated_flops 1 python3 scripts/gated_flops.py tests/faults/ungated_flops.v

expect gated_flops_spare_named 1 python3 scripts/gated_flops.py tests/faults/spare_named_flops.v

expect utilization 1 python3 scripts/utilization.py tests/faults/utilization_low.def

expect power_ratios 1 python3 scripts/power_ratios.py --reports tests/faults/power_ratios/partial_high

expect power_ratios_missing 2 python3 scripts/power_ratios.py --reports tests/faults/power_ratios/no_clock_line

expect sram_enables 1 python3 scripts/sram_enables.py --logs tests/faults/sram_enables

expect scan_shift 1 python3 scripts/scan_shift.py tile --netlist tests/faults/scan_cut_chain.v \
  --top scan_fault --out "$out/scan_shift"

expect reset_x 1 env RESET_X_OUT="$out/reset_x" scripts/reset_x.sh tile tests/faults/reset_x_tile.v

expect flat_timing 2 env CLUSTER_RUN="$out/no_cluster_run" TILE_RUN="$out/no_tile_run" \
  sta -no_init -exit scripts/flat_timing.tcl

expect check_flow 1 python3 scripts/check_flow.py tile --reports tests/faults/flow_reports

expect power_sources 1 python3 scripts/power_sources.py --check \
  --toml tests/faults/power_sources/duplicate_point.toml --def tests/faults/power_sources/grid_429.def

expect ir_map 2 python3 scripts/ir_map.py tests/faults/ir_map --level tile --out "$out/ir_map"

expect tile_ports 1 scripts/tile_ports.sh --out "$out/tile_ports" --patch tests/faults/drain_grant/early_grant.patch
expect tile_clock 1 scripts/tile_ports.sh --out "$out/tile_clock" --patch tests/faults/tile_clock/inverted_gate.patch
expect early_beat 1 scripts/tile_ports.sh --out "$out/early_beat" --patch tests/faults/early_beat/late_beat.patch
expect status_cycle 1 scripts/status_cycle.sh --out "$out/status_cycle" \
  --patch tests/faults/status_cycle/late_rd_wait.patch
expect rd_wait 1 scripts/status_cycle.sh --out "$out/rd_wait" --patch tests/faults/rd_wait/dropped_beat.patch
expect fp_units 1 scripts/fp_units.sh --out "$out/fp_units" --patch tests/faults/overflow_limit/exponent_255.patch
expect overflow_limit 1 scripts/bench_runs.sh --out "$out/overflow_limit" --match special \
  --patch tests/faults/overflow_limit/exponent_255.patch --expect 'A row .* differs'
expect overflow_limit_tile 1 scripts/bench_runs.sh --level tile --out "$out/overflow_limit_tile" --match special \
  --patch tests/faults/overflow_limit/exponent_255.patch --expect 'row .* differs'
expect ring_error_data 1 scripts/bench_runs.sh --out "$out/ring_error_data" --match core_reset \
  --patch tests/faults/ring_error_data/cut_read_data.patch --expect 'error response .* to a read carries data'
expect sram_use 1 scripts/sram_use.sh --out "$out/sram_use" --level tile \
  --patch tests/faults/sram_use/extra_apart_read.patch
expect spare_islands 1 python3 scripts/spare_islands.py tile --def tests/faults/spare_islands/used_spare.def \
  --settings tests/faults/spare_islands/settings.tcl --out "$out/spare_islands.rpt"

expect port_margins 1 python3 scripts/port_margins.py tests/faults/port_paths

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
