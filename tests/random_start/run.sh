#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Every run of the bench starts once from each state below, and every one of them must end in BENCH PASS. --bad
# applies a patch to a copy of the RTL, by default one that takes the reset term out of gate enables, and the check
# must then fail with at least one run ending in BENCH FAIL.
bad=0
patch_file=tests/random_start/no_reset_term.patch
case "${1:-}" in
  '') ;;
  --bad) bad=1; patch_file=${2:-$patch_file} ;;
  *) echo "usage: $0 [--bad [PATCH]]"; exit 2 ;;
esac

starts=(
  "+verilator+rand+reset+2 +verilator+seed+1"
  "+verilator+rand+reset+2 +verilator+seed+2"
  "+verilator+rand+reset+2 +verilator+seed+3"
  "+verilator+rand+reset+1"
)
mapfile -t runs < <(python3 -c '
import json
print("\n".join(json.load(open("designs/ackdet.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "RANDOM START FAIL: no bench runs in designs/ackdet.json"
  exit 1
fi

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -d "$sram" ]; then
  echo "RANDOM START FAIL: no SRAM models under $sram"
  exit 1
fi
work=${RANDOM_START_WORK:-$(mktemp -d)}
[ -n "${RANDOM_START_WORK:-}" ] || trap 'rm -rf "$work"' EXIT
mkdir -p "$work"

rm -rf "$work/rtl" "$work/obj" "$work/logs"
cp -r rtl "$work/rtl"
if [ $bad -eq 1 ]; then
  if [ ! -r "$patch_file" ]; then
    echo "RANDOM START FAIL: cannot read the patch $patch_file"
    exit 1
  fi
  if ! patch -s -t -N -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "RANDOM START FAIL: the patch $patch_file does not apply to rtl/"
    exit 1
  fi
fi
echo "random start build: RTL$([ $bad -eq 1 ] && echo " with $patch_file")"

# --x-initial unique is the default, and the +verilator+rand+reset plusargs act only under it
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --x-initial unique -DFUNCTIONAL --top-module ackdet_tb --Mdir "$work/obj" -o sim \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tests/models/sg13g2_slgcp_1.v "$work"/rtl/common/*.sv "$work"/rtl/antenna/*.sv "$work"/rtl/top/*.sv \
    tb/ackdet_tb.sv > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -n 20
  echo "RANDOM START FAIL: the build failed"
  exit 1
fi

# four runs at a time
mkdir -p "$work/logs"
plusargs=()
for start in "${starts[@]}"; do
  for run in "${runs[@]}"; do
    plusargs+=("$run $start")
  done
done
for index in "${!plusargs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  (
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/sim" ${plusargs[$index]} +period_ns=8.695 > "$work/logs/$index.log" 2>&1
    echo $? > "$work/logs/$index.status"
  ) &
done
wait

# verdicts in a fixed order
status=0
failed=0
for index in "${!plusargs[@]}"; do
  log=$work/logs/$index.log
  code=$(cat "$work/logs/$index.status" 2>/dev/null || echo none)
  verdict=$(grep -E "BENCH FAIL|^BENCH PASS" "$log" 2>/dev/null | head -n 1)
  [ "$code" = 124 ] && verdict="no end within 600 s"
  echo "${plusargs[$index]}: ${verdict:-no verdict (status $code)}"
  if [ "$code" != 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    failed=$((failed + 1))
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "RANDOM START PASS: ${#plusargs[@]} runs"
else
  echo "RANDOM START FAIL: $failed of ${#plusargs[@]} runs$([ $bad -eq 1 ] && echo " with $patch_file")"
fi
exit $status
