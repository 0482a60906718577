#!/usr/bin/env bash
# ============================================================================
# monitored_bench.sh : one bench build, with monitors or patched, and its runs
# ============================================================================
# The bench is compiled without C++ optimization. Its initial processes sit
# in one C++ function that took two minutes to optimize, while the runs,
# which print the same lines, take a minute longer in all.
#
# A monitor's $error must not end a run that another check still reads, so
# the runs go on after errors, and each check fails on its own error lines.
# BENCH_MATCH, a regular expression, keeps only the runs whose plus-arguments
# match it.
set -uo pipefail

out=
level=cluster
patch_file=
assertions=
monitors=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --level) level=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --monitor) monitors+=("$2"); shift 2 ;;
    --no-assert) assertions=--no-assert; shift ;;
    *) echo "usage: $0 --out DIR [--level tile|cluster] [--monitor FILE]... [--patch FILE] [--no-assert]"; exit 2 ;;
  esac
done
[ -n "$out" ] && { [ ${#monitors[@]} -gt 0 ] || [ -n "$patch_file" ]; } \
  || { echo "FAIL: $0 needs --out, and a --monitor or a --patch"; exit 2; }
jobs=${BENCH_JOBS:-4}

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 2; }
rm -rf "$out"
mkdir -p "$out"

case $level in
  tile) description=designs/tile.json; top=tile_tb; define=-DSRAM_USE_TILE_BENCH ;;
  cluster) description=design.json; top=cluster_tb; define= ;;
  *) echo "FAIL: unknown level $level"; exit 2 ;;
esac

# Sources in the description's order, from a patched copy of the RTL and the
# bench when asked
rtl_root=.
if [ -n "$patch_file" ]; then
  rtl_root=$out/source
  mkdir -p "$rtl_root"
  cp -r rtl tb "$rtl_root/"
  patch -s -d "$rtl_root" -p1 < "$patch_file" || { echo "FAIL: $patch_file does not apply"; exit 2; }
  [ ${#monitors[@]} -eq 0 ] || monitors=("${monitors[@]/#/$rtl_root/}")
fi
sources=$(python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(sys.argv[2] + "/" + p))))' "$description" "$rtl_root")
bench=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' "$description" "$rtl_root")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description")

# Build
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $assertions $define \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
  -j "$jobs" --Mdir "$out/obj" --top-module "$top" -o bench \
  "$rtl_root"/tb/models/*.sv $sources $bench ${monitors[@]+"${monitors[@]}"} > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "FAIL: the $level bench with its monitors did not build"; exit 2; }
echo "$level bench build: $(( $(date +%s) - start )) s"

# Every run of the description, numbered, with the first clock's period last
python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$description" \
  | awk -v match_runs="${BENCH_MATCH:-.}" '$0 ~ match_runs { print NR, $0 }' > "$out/runs.txt"

# shellcheck disable=SC2016
start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'n=$1; shift; timeout 300 "$0/obj/bench" "$@" +period_ns='"$period"' +verilator+error+limit+1000 > "$0/run_$n.log" 2>&1; true' \
  "$out" < "$out/runs.txt"
echo "$level bench runs: $(( $(date +%s) - start )) s"
