#!/usr/bin/env bash
# ============================================================================
# tile_ports.sh : cluster bench runs with the tile ports monitored
# ============================================================================
# The bad input of check-faults is a patch, applied to a copy of the RTL and
# the bench.
set -uo pipefail

out=build/tile_ports
runs=
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    *) echo "usage: $0 [--runs DIR | --out DIR [--patch FILE]]"; exit 2 ;;
  esac
done

# Runs of a shared monitored build, or of an own build with the patch
if [ -z "$runs" ]; then
  patch_option=()
  [ -n "$patch_file" ] && patch_option=(--patch "$patch_file")
  scripts/monitored_bench.sh --level cluster --out "$out" --monitor tb/tile_port_monitor.sv "${patch_option[@]}" || exit 2
  runs=$out
fi
[ -s "$runs/runs.txt" ] || { echo "FAIL: no bench runs in $runs"; exit 2; }

status=0
while read -r index plusargs; do
  log=$runs/run_$index.log
  errors=$(grep -s 'BENCH FAIL\|%Error' "$log" | grep -v 'BENCH FAIL A-partial macro:\|sram_use_monitor\.sv')
  if [ -f "$log" ] && [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && [ -z "$errors" ] \
     && ! grep -q '^note: tile ports not monitored' "$log"; then
    echo "pass  $plusargs"
  else
    echo "FAIL  $plusargs: $(echo "${errors:-no BENCH PASS}" | head -n 1) $(grep -s -m 1 '^note: tile ports' "$log")"
    status=1
  fi
  grep -sh '^tile [0-9]: TILE_CYCLES' "$log" | sed 's/^/      /' | head -n 6
done < "$runs/runs.txt"
exit $status
