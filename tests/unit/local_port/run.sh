#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_r3/local_port"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O0 --timescale 1ns/1ps \
  --top-module tb_local_port -Mdir "$build" -o tb_local_port \
  "$root/rtl/rtr_route_unit.sv" "$root/rtl/rtr_local_port.sv" "$root/tests/unit/local_port/tb_local_port.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}
"$build/tb_local_port"
