#!/usr/bin/env bash
# Unit test of the shared buffer, built with Verilator against the kit's SRAM model,
# once for every buffer size given (default: 32, 40 and 48).
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sizes=("${@:-32 40 48}")
status=0

for slots in ${sizes[@]}; do
  out="$root/build/unit_buffer/sim_$slots"
  mkdir -p "$out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -DFUNCTIONAL \
    --top-module tb_buffer -GSLOTS="$slots" \
    -Mdir "$out" -o tb_buffer \
    "$root/rtl/rtr_pkg.sv" \
    "$root/rtl/rtr_round_robin.sv" \
    "$root/rtl/rtr_slot_table.sv" \
    "$root/rtl/rtr_output_allocator.sv" \
    "$root/rtl/rtr_entry_switch.sv" \
    "$root/rtl/rtr_exit_switch.sv" \
    "$root/rtl/rtr_bank.sv" \
    "$root/rtl/rtr_sram_2p_256x32.sv" \
    "$root/rtl/rtr_buffer.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/tests/unit/buffer/tb_buffer.sv" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "FAIL tb_buffer SLOTS=$slots: build"
    status=1
    continue
  fi
  "$out/tb_buffer" > "$out/run.log" 2>&1 || true
  sed "s/^/[$slots] /" "$out/run.log"
  grep -q "^PASS tb_buffer" "$out/run.log" || status=1
done

exit $status
