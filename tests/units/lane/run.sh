#!/bin/sh
# Usage: run.sh BUILD_DIR [plusargs...]   (LANE_FILE=path checks another copy of fcg_lane.sv)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lane=${LANE_FILE:-$root/rtl/fcg_lane.sv}
build=$1
shift 1
mkdir -p "$build"

# The shift-register skid of commit 0abf53b is the reference.
git -C "$root" show 0abf53b:rtl/fcg_lane.sv | sed 's/^module fcg_lane$/module fcg_lane_shift/' > "$build/fcg_lane_shift.sv"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_equiv_tb -Mdir "$build" -o lane_equiv \
  "$root/rtl/fcg_pkg.sv" "$build/fcg_lane_shift.sv" "$lane" "$root/tests/units/lane/lane_equiv_tb.sv" \
  > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/lane_equiv" "$@"
