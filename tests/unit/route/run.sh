#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_r3/route"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O0 --timescale 1ns/1ps \
  --top-module tb_route -Mdir "$build" -o tb_route \
  "$root/rtl/rtr_route_unit.sv" "$root/tests/unit/route/tb_route.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}
"$build/tb_route"
