#!/usr/bin/env bash
# ============================================================================
# fp_units.sh : the floating-point unit bench in the four-state simulator
# ============================================================================
# Usage: scripts/fp_units.sh [--out DIR] [--patch FILE]
# Every vector of tests/cases/fp through the FP32 adder, the two multipliers
# and the adder loop. With --patch the units are taken from a patched copy of
# the RTL. SIM_FOURSTATE holds the simulator command, which is called as
# "$SIM_FOURSTATE -f FILE_LIST -top fp_units_tb".
# Exit 0 on BENCH PASS, 1 on BENCH FAIL, 2 when the bench could not run.
set -uo pipefail

out=build/fp_units
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--patch FILE]"; exit 2 ;;
  esac
done
[ -n "${SIM_FOURSTATE:-}" ] || { echo "FAIL: SIM_FOURSTATE is not set, so there is no four-state simulator"; exit 2; }

rm -rf "$out"
mkdir -p "$out"
root=$PWD
if [ -n "$patch_file" ]; then
  root=$(cd "$out" && pwd)/source
  mkdir -p "$root"
  cp -r rtl tb "$root/"
  patch -s -d "$root" -p1 < "$patch_file" || { echo "FAIL: $patch_file does not apply"; exit 2; }
fi
printf '%s\n' "$root"/rtl/mttkrp_pkg.sv "$root"/rtl/fp/*.sv "$root"/tb/fp_units_tb.sv > "$out/files.f"

timeout 600 $SIM_FOURSTATE -f "$out/files.f" -top fp_units_tb +fp_cases="$PWD/tests/cases/fp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(fp32_add|bf16_mul|fp32_bf16_mul) ' "$out/sim.log"
if [ $status -eq 0 ] && [ "$(grep -c '^BENCH PASS' "$out/sim.log")" -eq 1 ] && ! grep -q '^BENCH FAIL' "$out/sim.log"; then
  echo "PASS: floating-point unit bench"
  exit 0
fi
if grep -q '^BENCH FAIL' "$out/sim.log"; then
  grep -m 1 '^MISMATCH' "$out/sim.log"
  echo "FAIL: floating-point unit bench, see $out/sim.log"
  exit 1
fi
tail -n 5 "$out/sim.log"
echo "FAIL: floating-point unit bench did not run to its end (exit $status), see $out/sim.log"
exit 2
