#!/usr/bin/env bash
# ============================================================================
# sram_use.sh : bench runs with the A-partial macro pins monitored
# ============================================================================
# The bad input of check-faults is a patch, applied to a copy of the RTL and
# the bench.
# A patched copy is built without RTL assertions, as the mutants check
# builds its mutants, so that only this check can fail it.
set -uo pipefail

out=build/sram_use
runs=
patch_file=
levels="tile cluster"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --level) levels=$2; shift 2 ;;
    *) echo "usage: $0 [--runs DIR | --out DIR [--patch FILE]] [--level tile|cluster]"; exit 2 ;;
  esac
done

# A listed miss must fail exactly as listed, once, with the bench passing
# otherwise, and nowhere else
misses=tests/misses/sram_use.txt
[ -f "$misses" ] || { echo "FAIL: $misses not found"; exit 2; }

status=0
missed=0
for level in $levels; do
  case $level in
    tile|cluster) ;;
    *) echo "FAIL: unknown level $level"; exit 2 ;;
  esac

  # Runs of a shared monitored build, or of an own build with the patch
  if [ -n "$runs" ]; then
    level_runs=$runs/$level
  else
    level_runs=$out/$level
    patch_options=()
    [ -n "$patch_file" ] && patch_options=(--patch "$patch_file" --no-assert)
    scripts/monitored_bench.sh --level "$level" --out "$level_runs" --monitor tb/sram_use_monitor.sv \
      "${patch_options[@]}" || exit 2
  fi
  [ -s "$level_runs/runs.txt" ] || { echo "FAIL: no $level bench runs in $level_runs"; exit 2; }

  while read -r index plusargs; do
    log=$level_runs/run_$index.log
    listed=$(awk -F' [|] ' -v level="$level" -v run="$plusargs" '!/^#/ && $1 == level && $2 == run { print $3 }' "$misses")
    if [ -f "$log" ] && [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log" \
       && grep -q '^A-partial macros: .* 0 faults$' "$log"; then
      if [ -n "$listed" ] && [ -z "$patch_file" ]; then
        echo "FAIL  $level $plusargs: passes, but is listed as a miss in $misses"
        status=1
      else
        echo "pass  $level $plusargs: $(grep '^A-partial macros' "$log")"
      fi
    elif [ -n "$listed" ] && [ -z "$patch_file" ] && [ -f "$log" ] \
         && [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && grep -q '^A-partial macros: .* 1 faults$' "$log" \
         && [ "$(grep -c 'BENCH FAIL' "$log")" -eq 1 ] && grep -m 1 'BENCH FAIL' "$log" | grep -qF "$listed" \
         && [ "$(grep -c '%Error' "$log")" -eq "$(grep -c '%Error: sram_use_monitor\.sv' "$log")" ]; then
      echo "miss  $level $plusargs: listed in $misses: $listed"
      missed=$((missed + 1))
    else
      echo "FAIL  $level $plusargs: $(grep -s -m 1 'BENCH FAIL\|%Error\|^A-partial macros' "$log")"
      status=1
    fi
  done < "$level_runs/runs.txt"
done
if [ $status -ne 0 ]; then
  echo "FAIL: A-partial macro accesses without use"
elif [ $missed -gt 0 ]; then
  echo "PASS: A-partial macro accesses are used in every run but $missed listed miss(es)"
else
  echo "PASS: A-partial macro accesses are used in every run"
fi
exit $status
