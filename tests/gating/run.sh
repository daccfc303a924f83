#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Without arguments the extra bench's runs of waiting lanes must pass on the RTL, and in each of them some lane must
# stay idle after a result that waited at the result sender. --bad applies a patch to a copy of the RTL, by default
# one that makes a lane's pipeline gate follow only whether the lane holds a finger, and every one of those runs
# must then fail. The extra bench's other runs (header, inserted, restart) test something else and are left out.
bad=0
patch_file=tests/gating/lane_gate.patch
case "${1:-}" in
  '') ;;
  --bad) bad=1; patch_file=${2:-$patch_file} ;;
  *) echo "usage: $0 [--bad [PATCH]]"; exit 2 ;;
esac

waiting=(single together behind)
mapfile -t runs < <(python3 -c '
import sys, tomllib
for bench in tomllib.load(open("signoff/ackdet.toml", "rb")).get("extra_bench", []):
    for run in bench["plusargs"]:
        if run.split()[0].removeprefix("+test=") in sys.argv[1:]:
            print(run)' "${waiting[@]}")
if [ ${#runs[@]} -ne ${#waiting[@]} ]; then
  echo "GATING FAIL: the extra bench runs of signoff/ackdet.toml do not hold each of ${waiting[*]} once"
  exit 1
fi

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -d "$sram" ]; then
  echo "GATING FAIL: no SRAM models under $sram"
  exit 1
fi
work=${GATING_WORK:-$(mktemp -d)}
[ -n "${GATING_WORK:-}" ] || trap 'rm -rf "$work"' EXIT
mkdir -p "$work"

rm -rf "$work/rtl" "$work/obj"
cp -r rtl "$work/rtl"
if [ $bad -eq 1 ]; then
  if [ ! -r "$patch_file" ]; then
    echo "GATING FAIL: cannot read the patch $patch_file"
    exit 1
  fi
  if ! patch -s -t -N -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "GATING FAIL: the patch $patch_file does not apply to rtl/"
    exit 1
  fi
fi
echo "gating build: RTL$([ $bad -eq 1 ] && echo " with $patch_file")"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -DFUNCTIONAL --top-module ackdet_tb --Mdir "$work/obj" -o sim \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tests/models/sg13g2_slgcp_1.v "$work"/rtl/common/*.sv "$work"/rtl/antenna/*.sv "$work"/rtl/top/*.sv \
    tb/ackdet_tb.sv tests/gating/last_result.sv > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -n 20
  echo "GATING FAIL: the build failed"
  exit 1
fi

# A run that hangs past its timeout counts as failing, as a stopped lane can leave the bench waiting for a decision
# until its watchdog.
status=0
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/sim" $run +period_ns=8.695 > "$work/run.log" 2>&1
  code=$?
  lanes=$(grep -c "^last result:" "$work/run.log")
  passed=0
  if [ $code -eq 0 ] && ! grep -q "BENCH FAIL" "$work/run.log" && grep -q "^BENCH PASS" "$work/run.log"; then
    passed=1
  fi
  grep -E "BENCH FAIL|^BENCH PASS" "$work/run.log" | head -n 1 | sed "s/^/$run: /"
  [ $code -eq 124 ] && echo "$run: no end within 600 s"
  echo "$run: lanes idle after a result that waited at the sender: $lanes"
  if [ $bad -eq 0 ] && [ $passed -eq 0 ]; then
    echo "GATING FAIL: $run fails on the RTL (status $code)"
    status=1
  elif [ $bad -eq 0 ] && [ "$lanes" -eq 0 ]; then
    echo "GATING FAIL: in $run no lane stays idle after a result that waited, so the run no longer tests its case"
    status=1
  elif [ $bad -eq 1 ] && [ $passed -eq 1 ]; then
    echo "GATING FAIL: $run passes with the patch"
    status=1
  fi
done
[ $status -eq 0 ] && echo "GATING PASS"
exit $status
