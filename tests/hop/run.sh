#!/bin/sh
# Builds and runs the hop latency bench, and fails unless the bench prints HOP PASS.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HOP_BUILD_DIR:-$root/build/hop}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module hop_tb --Mdir "$build/obj" -o hop_tb \
  rtl/lib/clock_gate.sv rtl/lib/rf_128x64.sv \
  sim/cells/asap7_cells.v sim/macros/fakeregfile_128x64.v \
  rtl/tile/round_robin_arbiter.sv rtl/tile/input_buffer.sv rtl/tile/overflow_queue.sv rtl/tile/context_switch.sv \
  tests/hop/hop_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/hop_tb" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -qx "HOP PASS" "$build/run.log" && ! grep -q "HOP FAIL" "$build/run.log"
