#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_r3/regs"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O0 --timescale 1ns/1ps \
  --top-module tb_regs -Mdir "$build" -o tb_regs \
  "$root/rtl/rtr_sync.sv" "$root/rtl/rtr_handshake.sv" "$root/rtl/rtr_apb_regs.sv" "$root/rtl/rtr_counters.sv" \
  "$root/tests/unit/regs/tb_regs.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}
"$build/tb_regs"
