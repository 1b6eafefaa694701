#!/bin/sh
# usage: tests/xreset/run.sh [synth|final] [fails]
# Four-state reset simulation of the tile in Icarus, on the RTL or on the synthesised or final netlists: no
# control output may be unknown after reset. With "fails" the RTL runs without a reset and a netlist with its
# reset synchronizer's input open (tests/cases/cut_reset.tcl), and the run passes only if the check then fails.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
view=rtl
case "$1" in
  synth|final) view=$1; shift ;;
esac
build=${XRESET_BUILD_DIR:-$root/build/xreset}
[ "$view" = rtl ] || build=$build/$view
mkdir -p "$build"

case "$view" in
  rtl)
    sources="rtl/lib/*.sv sim/macros/*.v sim/cells/asap7_cells.v rtl/nodelet/*.sv rtl/tile/*.sv" ;;
  *)
    stage=1_synth
    [ "$view" = final ] && stage=8_finish
    tile_netlist=${TILE_NETLIST:-build/tile/$stage.v}
    nodelet_netlist=${NODELET_NETLIST:-build/nodelet/$stage.v}
    for file in "$tile_netlist" "$nodelet_netlist"; do
      [ -f "$file" ] || { echo "XRESET FAIL: no $file"; exit 1; }
    done
    if [ ! -s "$build/cells.v" ] || [ tests/scan/cell_models.tcl -nt "$build/cells.v" ]; then
      CELL_MODELS="$build/cells.v" yosys -q -c tests/scan/cell_models.tcl
    fi
    if [ "$1" = "fails" ]; then
      tclsh tests/cases/cut_reset.tcl "$tile_netlist" "$build/cut_reset.v"
      tile_netlist=$build/cut_reset.v
    fi
    sources="$build/cells.v sim/macros/*.v $tile_netlist $nodelet_netlist" ;;
esac

iverilog -g2012 -o "$build/xreset.vvp" -s xreset_tb $sources tests/xreset/xreset_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

if [ "$1" = "fails" ]; then
  plusargs=""
  [ "$view" = rtl ] && plusargs=+no_reset
  vvp -n "$build/xreset.vvp" $plusargs > "$build/fails.log" 2>&1 || true
  cat "$build/fails.log"
  grep -q "^XRESET FAIL" "$build/fails.log"
  echo "the check fails without a reset, as it must"
  exit 0
fi

vvp -n "$build/xreset.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -qx "XRESET PASS" "$build/run.log"
