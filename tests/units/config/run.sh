#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$(mktemp -d)}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module config_tb -Mdir "$build" -o config_tb \
  "$rtl/fcg_pkg.sv" "$rtl/fcg_divider.sv" "$rtl/fcg_config.sv" "$here/config_tb.sv" \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

"$build/config_tb" +verilator+seed+${SEED:-1}
