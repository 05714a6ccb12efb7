#!/bin/sh
# Usage: run.sh BUILD_DIR [plusargs...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
engine=$root/tests/units/top/engine_stub.sv
build=$1
shift 1

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_unit_tb -Mdir "$build" -o top_unit \
  "$root/rtl/fcg_pkg.sv" "$root/rtl/fcg_sync.sv" \
  "$root/rtl/fcg_apb_slave.sv" "$root/rtl/fcg_core_regs.sv" "$root/rtl/fcg_timebase.sv" \
  "$root/rtl/fcg_lane.sv" "$root/rtl/fcg_crossbar.sv" "$root/rtl/ebino_fcg.sv" \
  "$engine" "$root/tests/units/top/top_unit_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/top_unit" "$@"
