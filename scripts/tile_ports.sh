#!/usr/bin/env bash
# ============================================================================
# tile_ports.sh : cluster bench runs with the tile ports monitored
# ============================================================================
# The bad input of check-faults is a patch, applied to a copy of the RTL.
set -uo pipefail

out=build/tile_ports
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--patch FILE]"; exit 2 ;;
  esac
done
jobs=${SIGNOFF_JOBS:-4}

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 2; }
rm -rf "$out"
mkdir -p "$out"

# Sources in design.json order, from a patched copy when asked
rtl_root=.
if [ -n "$patch_file" ]; then
  rtl_root=$out/source
  mkdir -p "$rtl_root"
  cp -r rtl "$rtl_root/"
  patch -s -d "$rtl_root" -p1 < "$patch_file" || { echo "FAIL: $patch_file does not apply"; exit 2; }
fi
sources=$(python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(sys.argv[1] + "/" + p))))' "$rtl_root")
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j "$jobs" --Mdir "$out/obj" --top-module cluster_tb -o bench \
  tb/models/*.sv $sources $bench tb/tile_port_monitor.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "FAIL: the monitored bench did not build"; exit 2; }

# Every run of design.json, with the first clock's period as sign-off adds it
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs.txt"
status=0
index=0
while read -r plusargs; do
  index=$((index + 1))
  log=$out/run_$index.log
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $plusargs +period_ns="$period" > "$log" 2>&1
  if [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log" \
     && ! grep -q '^note: tile ports not monitored' "$log"; then
    echo "pass  $plusargs"
  else
    echo "FAIL  $plusargs: $(grep -m 1 'BENCH FAIL\|^note: tile ports' "$log")"
    status=1
  fi
  grep -h '^tile [0-9]: TILE_CYCLES' "$log" | sed 's/^/      /' | head -n 6
done < "$out/runs.txt"
exit $status
