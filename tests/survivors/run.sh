#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The mutants in gating logic and in the short PN code steps that survived the draws of the top and the partition,
# each applied by a patch to a copy of the RTL.
# Each run below must pass on the RTL and fail, or hang for 600 s, with its patch. The runs must be listed in the
# extra bench of signoff/ackdet.toml, so that this checks the runs that sign-off makes.
patches=(tests/survivors/total_gate.patch tests/survivors/setpoint_copy.patch tests/survivors/total_reset.patch
         tests/survivors/pn_q_run.patch tests/survivors/pn_i_bit.patch)
declare -A run_of=(
  [tests/survivors/total_gate.patch]="+test=behind +radio_ns=20"
  [tests/survivors/setpoint_copy.patch]="+test=header +radio_ns=20"
  [tests/survivors/total_reset.patch]="+test=single +radio_ns=20"
  [tests/survivors/pn_q_run.patch]="+test=period_second +radio_ns=20"
  [tests/survivors/pn_i_bit.patch]="+test=period_first +radio_ns=20"
)
# The patches choose their instances by hierarchical name, so each instance must say so exactly once at the start of
# the run. Those after the first name one lane, or one slot of a lane, in every partition, one line each.
declare -A says=(
  [tests/survivors/total_gate.patch]="mutant: u_gate_total enable stuck at 1 in ackdet_tb.dut.u_antenna3.g_lane[0].u_lane.u_post"
  [tests/survivors/total_reset.patch]="mutant: u_gate_total reset term stuck at 1 in ackdet_tb.dut.u_antenna0.g_lane[1].u_lane.u_post
mutant: u_gate_total reset term stuck at 1 in ackdet_tb.dut.u_antenna1.g_lane[1].u_lane.u_post
mutant: u_gate_total reset term stuck at 1 in ackdet_tb.dut.u_antenna2.g_lane[1].u_lane.u_post
mutant: u_gate_total reset term stuck at 1 in ackdet_tb.dut.u_antenna3.g_lane[1].u_lane.u_post"
  [tests/survivors/pn_q_run.patch]="$(for a in 0 1 2 3; do
    echo "mutant: state_run stuck at 0 in ackdet_tb.dut.u_antenna$a.g_lane[1].u_lane.g_slot[0].u_context.u_step_pn_q"
  done)"
  [tests/survivors/pn_i_bit.patch]="$(for a in 0 1 2 3; do
    echo "mutant: state[9] stuck at 0 in the zero detect of state_run in ackdet_tb.dut.u_antenna$a.g_lane[0].u_lane.g_slot[1].u_context.u_step_pn_i"
  done)"
)

mapfile -t listed < <(python3 -c '
import tomllib
for bench in tomllib.load(open("signoff/ackdet.toml", "rb")).get("extra_bench", []):
    print("\n".join(bench["plusargs"]))')
for patch in "${patches[@]}"; do
  if ! printf '%s\n' "${listed[@]}" | grep -qxF -- "${run_of[$patch]}"; then
    echo "SURVIVORS FAIL: ${run_of[$patch]} is not an extra bench run of signoff/ackdet.toml"
    exit 1
  fi
done

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -d "$sram" ]; then
  echo "SURVIVORS FAIL: no SRAM models under $sram"
  exit 1
fi
work=${SURVIVORS_WORK:-$(mktemp -d)}
[ -n "${SURVIVORS_WORK:-}" ] || trap 'rm -rf "$work"' EXIT
mkdir -p "$work"

# build NAME [PATCH]: the testbench on a copy of the RTL, with the kit gate's model, in $work/NAME
build() {
  local name=$1 patch_file=${2:-}
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if [ -n "$patch_file" ] && ! patch -s -t -N -p1 -d "$work/$name" < "$patch_file" > "$work/$name/patch.log" 2>&1; then
    cat "$work/$name/patch.log"
    echo "SURVIVORS FAIL: the patch $patch_file does not apply to rtl/"
    return 1
  fi
  echo "survivors build: RTL${patch_file:+ with $patch_file}"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      -DFUNCTIONAL --top-module ackdet_tb --Mdir "$work/$name/obj" -o sim \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      tests/models/sg13g2_slgcp_1.v "$work/$name"/rtl/common/*.sv "$work/$name"/rtl/antenna/*.sv \
      "$work/$name"/rtl/top/*.sv tb/ackdet_tb.sv > "$work/$name/build.log" 2>&1; then
    grep -E "%Error" "$work/$name/build.log" | head -n 20
    echo "SURVIVORS FAIL: the build${patch_file:+ with $patch_file} failed"
    return 1
  fi
}

# run NAME RUN: prints the run's verdict line and returns 0 when it passed, 1 when it failed or hung
run() {
  local name=$1 plusargs=$2 code
  # shellcheck disable=SC2086
  timeout 600 "$work/$name/obj/sim" $plusargs +period_ns=8.695 > "$work/$name/run.log" 2>&1
  code=$?
  grep -E "BENCH FAIL|^BENCH PASS" "$work/$name/run.log" | head -n 1 | sed "s/^/$plusargs: /"
  [ $code -eq 124 ] && echo "$plusargs: no end within 600 s"
  [ $code -eq 0 ] && ! grep -q "BENCH FAIL" "$work/$name/run.log" && grep -q "^BENCH PASS" "$work/$name/run.log"
}

status=0
build rtl || exit 1
for patch in "${patches[@]}"; do
  if ! run rtl "${run_of[$patch]}"; then
    echo "SURVIVORS FAIL: ${run_of[$patch]} fails on the RTL"
    status=1
  fi
done
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  build "$name" "$patch" || { status=1; continue; }
  if run "$name" "${run_of[$patch]}"; then
    echo "SURVIVORS FAIL: ${run_of[$patch]} passes with $patch"
    status=1
    continue
  fi

  said=1
  while IFS= read -r line; do
    if [ -n "$line" ] && [ "$(grep -cxF -- "$line" "$work/$name/run.log")" -ne 1 ]; then
      echo "SURVIVORS FAIL: with $patch the run does not say once: $line"
      said=0
    fi
  done <<< "${says[$patch]:-}"
  if [ $said -eq 1 ]; then
    echo "$patch: caught by ${run_of[$patch]}"
  else
    status=1
  fi
done
[ $status -eq 0 ] && echo "SURVIVORS PASS"
exit $status
