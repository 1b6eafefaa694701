#!/bin/sh
# Four-state reset simulation of the tile RTL in Icarus: no control output may be unknown after reset.
# With the argument "fails" it runs without a reset, and passes only if the check then fails.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XRESET_BUILD_DIR:-$root/build/xreset}
mkdir -p "$build"
cd "$root"

iverilog -g2012 -o "$build/xreset.vvp" -s xreset_tb \
  rtl/lib/*.sv sim/macros/*.v sim/cells/asap7_cells.v rtl/nodelet/*.sv rtl/tile/*.sv tests/xreset/xreset_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

if [ "$1" = "fails" ]; then
  vvp -n "$build/xreset.vvp" +no_reset > "$build/fails.log" 2>&1 || true
  cat "$build/fails.log"
  grep -q "^XRESET FAIL" "$build/fails.log"
  echo "the check fails without a reset, as it must"
  exit 0
fi

vvp -n "$build/xreset.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -qx "XRESET PASS" "$build/run.log"
