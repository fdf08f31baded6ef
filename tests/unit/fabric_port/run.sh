#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_fabric_port
jobs=${RTR_UNIT_JOBS:-4}
mkdir -p "$build"
cd "$build"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
  --top-module tb_fabric_port -Mdir obj -o tb_fabric_port \
  "$root"/rtl/rtr_sync.sv "$root"/rtl/rtr_reset_sync.sv "$root"/rtl/rtr_crc32.sv \
  "$root"/rtl/rtr_link_fifo.sv "$root"/rtl/rtr_link_rx.sv "$root"/rtl/rtr_flit_assembler.sv \
  "$root"/rtl/rtr_link_ctrl.sv "$root"/rtl/rtr_link_tx.sv "$root"/rtl/rtr_link_watchdog.sv \
  "$root"/rtl/rtr_fabric_port.sv "$root"/rtl/rtr_route_unit.sv "$root"/rtl/rtr_clock_forward.sv \
  "$root"/tests/unit/fabric_port/tb_stub_buffer.sv "$root"/tests/unit/fabric_port/tb_node.sv \
  "$root"/tests/unit/fabric_port/tb_fabric_port.sv > build.log 2>&1 || { cat build.log; exit 1; }
# both orders of the shared core and tx edge: the divider's flop, and silicon's with hold met
status=0
./obj/tb_fabric_port || status=1
./obj/tb_fabric_port +silicon_order || status=1
exit $status
