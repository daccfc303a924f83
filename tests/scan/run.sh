#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# --bad ties one flop's scan input low, halfway along chain 1 of the partition, and the run must then fail
bad=0
levels=()
for arg in "$@"; do
  case "$arg" in
    --bad) bad=1 ;;
    partition|top) levels+=("$arg") ;;
    *) echo "usage: $0 [--bad] [partition] [top]"; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(partition top)

results=build/flow/results/ihp-sg13g2
partition_netlist=${SCAN_PARTITION_NETLIST:-$results/ackdet_antenna/base/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-$results/ackdet/base/6_final.v}
work=${SCAN_WORK:-build/own_checks/scan}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=()
for sram in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  srams+=("$kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib")
done
for file in "$cells" "${srams[@]}"; do
  if [ ! -r "$file" ]; then
    echo "SCAN FAIL: cannot read $file"
    exit 1
  fi
done
mkdir -p "$work"

# cell models from the Liberty functions
# read_liberty leaves the clock gates' statetables out, so those two models are written here.
if ! yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $cells; delete sg13g2_lgcp_1 sg13g2_slgcp_1; \
    write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
  echo "SCAN FAIL: no cell models from $cells (see $work/models.log)"
  exit 1
fi
cat >> "$work/cells.v" << 'EOF'
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

library="read_liberty -lib $cells"
for sram in "${srams[@]}"; do
  library="$library; read_liberty -lib $sram"
done
# the SRAMs as ports alone, since no chain passes through them
if ! yosys -q -p "$library; write_verilog -blackboxes -noattr $work/srams.v" > /dev/null 2>&1; then
  echo "SCAN FAIL: no SRAM ports from their Liberty"
  exit 1
fi

# flat netlist of a level as Yosys JSON and Verilog
flatten() {
  local top=$1 out=$2
  shift 2
  for netlist in "$@"; do
    if [ ! -r "$netlist" ]; then
      echo "SCAN FAIL: cannot read $netlist"
      return 1
    fi
  done
  if ! yosys -q -l "$out.log" -p "$library; read_verilog $*; hierarchy -check -top $top; flatten; \
      write_json $out.json; write_verilog -noattr $out.v" > /dev/null 2>&1; then
    echo "SCAN FAIL: Yosys could not flatten $* (see $out.log)"
    return 1
  fi
}

if [ $bad -eq 1 ]; then
  flatten ackdet_antenna "$work/partition_good" "$partition_netlist" || exit 1
  flop=$(python3 tests/scan/chains.py "$work/partition_good.json" --top ackdet_antenna --chains 4 --middle 1) || exit 1
  python3 - "$partition_netlist" "$work/partition_cut.v" "$flop" << 'EOF' || exit 1
import re
import sys

source, target, flop = sys.argv[1:]
text = open(source).read()
name = re.escape(flop) if re.fullmatch(r"\w+", flop) else r"\\" + re.escape(flop) + r"\s"
start = re.search(r"\bsg13g2_sdf\w+\s+" + name, text)
end = text.index(";", start.end())
cell, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start.start():end])
if count != 1:
    sys.exit(f"no scan input on {flop}")
open(target, "w").write(text[:start.start()] + cell + text[end:])
print(f"chain 1 cut at {flop}")
EOF
fi

status=0
for level in "${levels[@]}"; do
  if [ "$level" = partition ]; then
    top=ackdet_antenna chains=4 netlists=("$partition_netlist")
  else
    top=ackdet chains=20 netlists=("$top_netlist" "$partition_netlist")
  fi
  out=$work/$level
  echo "scan shift of $level: ${netlists[*]}"

  # chains as the netlist has them, and the bench is told their lengths
  flatten "$top" "$out" "${netlists[@]}" || { status=1; continue; }
  if ! python3 tests/scan/chains.py "$out.json" --top "$top" --chains $chains --lengths "$out.lengths"; then
    status=1
    continue
  fi
  simulated=$out
  if [ $bad -eq 1 ]; then
    simulated=$out.cut
    flatten "$top" "$simulated" "${netlists[@]/$partition_netlist/$work/partition_cut.v}" || { status=1; continue; }
  fi

  rm -rf "$out.obj"
  if ! verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
      -DDUT=$top -GCHAINS=$chains --Mdir "$out.obj" -o sim \
      "$work/cells.v" "$work/srams.v" "$simulated.v" tests/scan/scan_tb.sv > "$out.build.log" 2>&1; then
    tail -n 20 "$out.build.log"
    echo "SCAN FAIL: Verilator could not build the $level bench (see $out.build.log)"
    status=1
    continue
  fi
  timeout 600 "$out.obj/sim" +lengths="$out.lengths" > "$out.run.log" 2>&1
  result=$?
  grep -v '^- ' "$out.run.log"
  if [ $result -ne 0 ] || ! grep -q "^SCAN PASS" "$out.run.log"; then
    echo "SCAN FAIL: $level (status $result)"
    status=1
  fi
done
exit $status
