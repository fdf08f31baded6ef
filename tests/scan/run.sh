#!/bin/bash
# tests/scan/run.sh [NETLIST [CHAINS]]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/rtr/base
netlist=$(realpath "${1:-$results/6_final.v}")
chains=$(realpath "${2:-$results/scan_chains.txt}")
shift $(( $# < 2 ? $# : 2 ))
work=${SCAN_WORK:-$root/build/scan_sim}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$chains"; do
  [ -r "$file" ] || { echo "SCAN FAIL: $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# cell models from the Liberty functions
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
python3 "$here/make_bench.py" "$netlist" "$chains" "$@" > "$work/bench.sv"

macros=()
for macro in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  macros+=("$sram/$macro.v")
done
if [ ${#macros[@]} -gt 0 ]; then
  macros+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

timeout 1800 verilator --binary --timing -j 4 -O1 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY \
  -DFUNCTIONAL --top-module scan_bench --Mdir "$work/obj" \
  "$work/bench.sv" "$netlist" "$work/cells.v" "$here/clock_gates.v" "${macros[@]}" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN FAIL: verilator build"; exit 1; }

timeout 1800 "$work/obj/Vscan_bench" +verilator+seed+7 +verilator+rand+reset+2 | tee "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log" || { echo "SCAN FAIL"; exit 1; }
