#!/bin/bash
# tests/xprop/run.sh            the RTL listed in design.json
# tests/xprop/run.sh NETLIST    a gate-level netlist
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
design=${XPROP_DESIGN:-design.json}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -r "$design" ] || { echo "XPROP FAIL: $design is missing"; exit 1; }
read -r top defines < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
print(d["top"], " ".join("-D" + k + ("=" + str(v) if v is not None else "") for k, v in (d.get("defines") or {}).items()))
' "$design")

if [ $# -ge 1 ]; then
  netlist=$(realpath "$1")
  [ -r "$netlist" ] || { echo "XPROP FAIL: $netlist is missing"; exit 1; }
  work=${XPROP_WORK:-$root/build/xprop/$(basename "$netlist" .v)}
  sources=("$netlist")
  for macro in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
    sources+=("$sram/$macro.v")
  done
else
  work=$root/build/xprop/rtl
  mapfile -t sources < <(python3 -c '
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.expandvars(path))
' "$design")
fi
for file in "${sources[@]}"; do
  [ -r "$file" ] || { echo "XPROP FAIL: $file is missing"; exit 1; }
done
if grep -q 'RM_IHPSG13_2P' "${sources[@]}"; then
  sources+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

rm -rf "$work"
mkdir -p "$work"
python3 "$here/make_bench.py" --top "$top" "${sources[@]}" > "$work/bench.sv"

# kit cells from the PDK's own four-state models
timeout 1800 iverilog -g2012 -gspecify -DFUNCTIONAL $defines -s xprop_bench -o "$work/bench.vvp" \
  "$work/bench.sv" "${sources[@]}" -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" \
  > "$work/build.log" 2>&1 || {
    grep -v 'Timing checks are not supported\|ifnone with an edge-sensitive path' "$work/build.log" | head -40
    echo "XPROP FAIL: iverilog could not compile the design"
    exit 1
  }
timeout 1800 vvp -n "$work/bench.vvp" | tee "$work/run.log"
grep -q "^XPROP PASS" "$work/run.log" || { echo "XPROP FAIL"; exit 1; }
