#!/usr/bin/env bash
# ============================================================================
# sram_use.sh : bench runs with the A-partial macro pins monitored
# ============================================================================
# The bad input of check-faults is a patch, applied to a copy of the RTL.
# A patched copy is built without RTL assertions, as the mutants check
# builds its mutants, so that only this check can fail it.
set -uo pipefail

out=build/sram_use
patch_file=
levels="tile cluster"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --level) levels=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--patch FILE] [--level tile|cluster]"; exit 2 ;;
  esac
done
jobs=${SIGNOFF_JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 2; }
rm -rf "$out"
mkdir -p "$out"

rtl_root=.
assertions=
if [ -n "$patch_file" ]; then
  rtl_root=$out/source
  mkdir -p "$rtl_root"
  cp -r rtl "$rtl_root/"
  patch -s -d "$rtl_root" -p1 < "$patch_file" || { echo "FAIL: $patch_file does not apply"; exit 2; }
  assertions=--no-assert
fi

status=0
for level in $levels; do
  case $level in
    tile) description=designs/tile.json; top=tile_tb; define=-DSRAM_USE_TILE_BENCH ;;
    cluster) description=design.json; top=cluster_tb; define= ;;
    *) echo "FAIL: unknown level $level"; exit 2 ;;
  esac
  sources=$(python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(sys.argv[2] + "/" + p))))' "$description" "$rtl_root")
  bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$description")
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description")

  mkdir -p "$out/$level"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $assertions $define \
    -j "$jobs" --Mdir "$out/$level/obj" --top-module "$top" -o bench \
    tb/models/*.sv $sources $bench tb/sram_use_monitor.sv > "$out/$level.build.log" 2>&1 \
    || { tail -n 20 "$out/$level.build.log"; echo "FAIL: the $level bench with the monitor did not build"; exit 2; }

  # Every run of the design description, with the first clock's period last
  python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$description" \
    > "$out/$level.runs.txt"
  index=0
  while read -r plusargs; do
    index=$((index + 1))
    echo "$index $plusargs"
  done < "$out/$level.runs.txt" > "$out/$level.numbered.txt"

  # shellcheck disable=SC2016
  xargs -P "$jobs" -L 1 bash -c 'n=$1; shift; timeout 300 "$0/obj/bench" "$@" +period_ns='"$period"' > "$0/run_$n.log" 2>&1; true' \
    "$out/$level" < "$out/$level.numbered.txt"

  while read -r index plusargs; do
    log=$out/$level/run_$index.log
    if [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log" \
       && grep -q '^A-partial macros: .* 0 faults$' "$log"; then
      echo "pass  $level $plusargs: $(grep '^A-partial macros' "$log")"
    else
      echo "FAIL  $level $plusargs: $(grep -m 1 'BENCH FAIL\|%Error' "$log")"
      status=1
    fi
  done < "$out/$level.numbered.txt"
done
[ $status -eq 0 ] && echo "PASS: A-partial macro accesses are used in every run" || echo "FAIL: A-partial macro accesses without use"
exit $status
