#!/usr/bin/env bash
# Directed tests of rtr_top at its ports, run on the project's bench (tb/rtr_tb.sv) beside the twelve runs
# that sign-off's bench takes. The bench is built with Verilator once for every buffer size given and runs
# every test in TESTS (or those named on the command line) at each size. A run passes when the last line
# that the bench prints is BENCH PASS and no line reports a failure or an error.
#
#   tests/unit/top/run.sh                     every test at SLOTS 32, 40 and 48
#   RTR_UNIT_SLOTS="40" tests/unit/top/run.sh disable_cut
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
jobs="${RTR_UNIT_JOBS:-4}"
read -r -a sizes <<< "${RTR_UNIT_SLOTS:-32 40 48}"

# tests of rtr_top's port rules that sign-off's bench list (design.json) has no room for
TESTS=(
  clock_mark_clear
  answer_timer_second
  local_reset_end
  route_after_core_reset
  owner_reset_grant
  disable_cut
  flush_last_flit
  bad_copy_crc
)
if [ $# -gt 0 ]; then TESTS=("$@"); fi
if [ ${#TESTS[@]} -eq 0 ]; then
  echo "FAIL top: no test to run"
  exit 1
fi

# the design's and the bench's sources, in design.json's order
mapfile -t sources < <(python3 - "$root/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
EOF
)
[ ${#sources[@]} -gt 0 ] || { echo "FAIL top: no source list read from design.json"; exit 1; }
for name in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$name" ] || { echo "FAIL top: $name is missing"; exit 1; }
done

status=0
for slots in "${sizes[@]}"; do
  out="$root/build/unit_top/sim_$slots"
  mkdir -p "$out"
  # the bench sets no parameter of rtr_top, so the build takes a copy of rtr_top.sv with SLOTS's default set
  top_copy="$out/rtr_top.sv"
  sed "s/^  parameter int SLOTS = 32\$/  parameter int SLOTS = $slots/" "$root/rtl/rtr_top.sv" > "$top_copy"
  if [ "$(grep -c "^  parameter int SLOTS = $slots\$" "$top_copy")" != 1 ]; then
    echo "FAIL top SLOTS=$slots: the SLOTS default of rtl/rtr_top.sv was not found"
    status=1
    continue
  fi
  build_sources=()
  for name in "${sources[@]}"; do
    if [ "$name" = rtl/rtr_top.sv ]; then build_sources+=("$top_copy"); else build_sources+=("$name"); fi
  done
  if ! (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      -DFUNCTIONAL --timescale 1ns/1ps \
      --top-module rtr_tb \
      -Mdir "$out/obj" -o rtr_tb \
      "${build_sources[@]}" \
      "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v") > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "FAIL top SLOTS=$slots: build"
    status=1
    continue
  fi
  for test in "${TESTS[@]}"; do
    log="$out/$test.log"
    (cd "$root" && "$out/obj/rtr_tb" +test="$test" +period_ns=7.5) > "$log" 2>&1 || true
    # the last line that the bench printed, before Verilator's closing report (lines that start with "- ")
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      echo "PASS top SLOTS=$slots $test"
    else
      grep -m 20 "FAIL\|error\|Error" "$log" | sed "s/^/[$slots $test] /" || true
      echo "FAIL top SLOTS=$slots $test (log $log)"
      status=1
    fi
  done
done

exit $status
