#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_r3/regs"
mkdir -p "$build"

# synchronizer model for the bench until the wrapper is in rtl/
sync="$root/rtl/rtr_sync.sv"
if [ ! -f "$sync" ]; then
  sync="$build/rtr_sync.sv"
  cat > "$sync" <<'SV'
module rtr_sync #(parameter int WIDTH = 1) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  logic [WIDTH-1:0] first;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      q <= '0;
    end else begin
      first <= d;
      q <= first;
    end
  end
endmodule
SV
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O0 --timescale 1ns/1ps \
  --top-module tb_regs -Mdir "$build" -o tb_regs \
  "$sync" "$root/rtl/rtr_handshake.sv" "$root/rtl/rtr_apb_regs.sv" "$root/rtl/rtr_counters.sv" \
  "$root/tests/unit/regs/tb_regs.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}
"$build/tb_regs"
