#!/usr/bin/env bash
# ============================================================================
# bench_runs.sh : chosen runs of a bench on a patched copy of the RTL
# ============================================================================
# The bad inputs of check-faults that are one-line RTL faults. The runs of the
# level's design description whose plus-arguments match --match are built on
# the patched copy and run. Each must end in BENCH PASS with no error line.
# With --expect, a failing run counts only when one of its error lines
# matches, so that the fault is shown caught by the check meant for it.
set -uo pipefail

out=
level=cluster
patch_file=
match=.
expected=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --level) level=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --match) match=$2; shift 2 ;;
    --expect) expected=$2; shift 2 ;;
    *) echo "usage: $0 --out DIR --patch FILE [--level tile|cluster] [--match REGEX] [--expect REGEX]"; exit 2 ;;
  esac
done
[ -n "$out" ] && [ -n "$patch_file" ] || { echo "FAIL: $0 needs --out and --patch"; exit 2; }

BENCH_MATCH=$match scripts/monitored_bench.sh --level "$level" --out "$out" --patch "$patch_file" || exit 2
[ -s "$out/runs.txt" ] || { echo "FAIL: no run of the $level bench matches '$match'"; exit 2; }

status=0
while read -r index plusargs; do
  log=$out/run_$index.log
  errors=$(grep -s 'BENCH FAIL\|%Error' "$log")
  if [ -f "$log" ] && [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && [ -z "$errors" ]; then
    echo "pass  $plusargs"
    continue
  fi
  if [ -n "$expected" ] && ! grep -q -E "$expected" "$log"; then
    echo "error $plusargs: failed without a line matching '$expected': $(echo "${errors:-no BENCH PASS}" | head -n 1)"
    exit 2
  fi
  shown=$(grep -s -m 1 -E "${expected:-BENCH FAIL|%Error}" "$log")
  echo "FAIL  $plusargs: ${shown:-no BENCH PASS}"
  status=1
done < "$out/runs.txt"
exit $status
