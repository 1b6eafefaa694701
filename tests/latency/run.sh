#!/bin/sh
# usage: tests/latency/run.sh [L ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LATENCY_BUILD_DIR:-$root/build/latency}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module tile_tb --Mdir "$build/obj" -o tile_tb \
  rtl/lib/*.sv sim/macros/*.v sim/cells/asap7_cells.v rtl/nodelet/*.sv rtl/tile/*.sv \
  tb/reference_model.sv tb/tile_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

latencies=${*:-20 25 30 32 33 35 40 45 50}
status=0
printf '%-4s %-9s %-9s %-9s %-9s %-8s %s\n' L nodelet0 nodelet1 nodelet2 nodelet3 largest "window (cycles)"
for latency in $latencies; do
  log=$build/latency_$latency.log
  "$build/obj/tile_tb" +test=latency +latency="$latency" > "$log" 2>&1 || true
  figure=$(sed -n 's/^FIGURE cycles_per_context //p' "$log")
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [ -n "$figure" ]; then
    intervals=$(sed -n 's/^latency: nodelet [0-9] accepted [0-9]* contexts, one every \([0-9.]*\) cycles.*/\1/p' "$log")
    window=$(sed -n 's/^latency: window \([0-9]*\) to \([0-9]*\) cycles/\1 to \2/p' "$log")
    printf '%-4s %-9s %-9s %-9s %-9s %-8s %s\n' "$latency" $intervals "$figure" "$window"
  else
    printf '%-4s FAIL: no figure from a passing run (%s)\n' "$latency" "$log"
    status=1
  fi
done
exit $status
