#!/usr/bin/env bash
# Unit test of the shared buffer, built with Verilator against the kit's SRAM model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_buffer/sim"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -DFUNCTIONAL \
  --top-module tb_buffer \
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
  "$root/tests/unit/buffer/tb_buffer.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL tb_buffer: build"; exit 1; }

"$out/tb_buffer" | tee "$out/run.log"
grep -q "^PASS tb_buffer" "$out/run.log"
