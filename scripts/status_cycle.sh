#!/usr/bin/env bash
# ============================================================================
# status_cycle.sh : cluster bench runs with the register access monitored
# ============================================================================
# The bad input of check-faults is a patch, applied to a copy of the RTL and
# the bench.
set -uo pipefail

out=build/status_cycle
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
  scripts/monitored_bench.sh --level cluster --out "$out" --monitor tb/access_monitor.sv "${patch_option[@]}" || exit 2
  runs=$out
fi
[ -s "$runs/runs.txt" ] || { echo "FAIL: no bench runs in $runs"; exit 2; }

# Each run must pass with every STATUS read judged at its access cycle
status=0
while read -r index plusargs; do
  log=$runs/run_$index.log
  errors=$(grep -s 'BENCH FAIL\|%Error' "$log" | grep -v 'BENCH FAIL A-partial macro:\|sram_use_monitor\.sv')
  counts=$(grep -s -m 1 '^STATUS.rd_wait: ' "$log")
  exact=$(echo "$counts" | awk '{ print $2 }')
  window=$(echo "$counts" | awk '{ print $9 }')
  if [ -f "$log" ] && [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && [ -z "$errors" ] \
     && [ "${exact:-0}" -gt 0 ] && [ "${window:-1}" -eq 0 ]; then
    echo "pass  $plusargs: $exact STATUS reads judged at the access cycle"
  else
    echo "FAIL  $plusargs: $(echo "${errors:-no BENCH PASS, or STATUS reads not judged at the access cycle: $counts}" | head -n 1)"
    status=1
  fi
done < "$runs/runs.txt"
exit $status
