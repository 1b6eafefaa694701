#!/bin/sh
# usage: tests/scan/run.sh nodelet|tile
# Inputs can be overridden: NETLIST, NODELET_NETLIST (tile only), CHAINS, SCAN_BUILD_DIR. Icarus runs by
# default; SCAN_SIMULATOR=verilator (with SCAN_JOBS compile jobs) is faster but holds no unknown value.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=${1:?level}
netlist=${NETLIST:-build/$level/8_finish.v}
chains=${CHAINS:-build/$level/scan_chains.json}
build=${SCAN_BUILD_DIR:-build/scan/$level}
mkdir -p "$build"

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "SCAN FAIL: no $file"; exit 1; }
done
netlists=$netlist
define=""
if [ "$level" = tile ]; then
  nodelet_netlist=${NODELET_NETLIST:-build/nodelet/8_finish.v}
  [ -f "$nodelet_netlist" ] || { echo "SCAN FAIL: no $nodelet_netlist"; exit 1; }
  netlists="$netlist $nodelet_netlist"
  define=-DTILE
fi
define="$define ${SCAN_DEFINES:-}"

# cell models from the kit's Liberty
if [ ! -s "$build/cells.v" ] || [ tests/scan/cell_models.tcl -nt "$build/cells.v" ]; then
  CELL_MODELS="$build/cells.v" yosys -q -c tests/scan/cell_models.tcl
fi

# chain, length and phase (0 even, 1 odd) of each definition
python3 - "$chains" > "$build/chains.txt" <<'EOF'
import json, sys
for chain in json.load(open(sys.argv[1]))["chains"]:
    port = chain["scan_in"]
    odd = 1 if chain["shift_clock"] == "scan_clk_odd" else 0
    if port != "scan_in[%d]" % chain["chain"] or chain["scan_out"] != "scan_out[%d]" % chain["chain"]:
        sys.exit("chain %d names ports %s and %s" % (chain["chain"], port, chain["scan_out"]))
    if len(chain["flops"]) != chain["length"]:
        sys.exit("chain %d has length %d and lists %d flops" % (chain["chain"], chain["length"], len(chain["flops"])))
    print(chain["chain"], chain["length"], odd)
EOF

# the design's ports, tied low unless the bench drives them
awk -v top="$level" '
  $1 == "module" { inside = ($2 == top || $2 == top "(") }
  inside && $1 == "endmodule" { inside = 0 }
  inside && ($1 == "input" || $1 == "output") {
    line = $0
    sub(/;.*/, "", line)
    sub(/^[ \t]*(input|output)[ \t]*(wire|logic|reg)?[ \t]*/, "", line)
    range = ""
    if (match(line, /^\[[^]]*\]/)) {
      range = substr(line, 1, RLENGTH)
      line = substr(line, RLENGTH + 1)
    }
    gsub(/[ \t]/, "", line)
    count = split(line, names, ",")
    for (i = 1; i <= count; i++) {
      printf "%s %s %s;\n", $1 == "input" ? "logic" : "wire", range, names[i]
      ports[++total] = names[i]
      if ($1 == "input")
        inputs[++total_inputs] = names[i]
    }
  }
  END {
    printf "%s dut (\n", top
    for (i = 1; i <= total; i++)
      printf "  .%s(%s)%s\n", ports[i], ports[i], i < total ? "," : ""
    printf ");\n"
    printf "task automatic inputs_low();\n"
    for (i = 1; i <= total_inputs; i++)
      printf "  %s = '"'"'0;\n", inputs[i]
    printf "endtask\n"
  }' "$netlist" > "$build/ports.svh"

# Macro contents and read registers start at zero, so that every captured bit is expected to be known.
{
  echo "initial begin"
  # "." stands for the level's own top; an empty word would vanish from the list
  for path in $(if [ "$level" = tile ]; then echo u_nodelet0 u_nodelet1 u_nodelet2 u_nodelet3 .; else echo .; fi); do
    source=$netlist
    if [ "$path" = . ]; then path=""; else source=$nodelet_netlist; fi
    grep -E '^\s*(fakeregfile_64x64|fakeregfile_128x64|fakeram_256x64|fakeram7_64x21)\s' "$source" |
      awk -v prefix="dut.${path:+$path.}" '{
        depth = ($1 == "fakeram_256x64") ? 256 : (($1 == "fakeregfile_128x64") ? 128 : 64)
        data = ($1 ~ /^fakeregfile/) ? "rdata_out" : "rd_out"
        name = $2
        if (substr(name, 1, 1) == "\\")
          name = name " "
        printf "  for (int i = 0; i < %d; i++)\n    %s%s.memory[i] = '"'"'0;\n  %s%s.%s = '"'"'0;\n", depth, prefix, name, prefix, name, data
      }'
  done
  echo "end"
} > "$build/macros.svh"
# every memory of the level: 14 in a nodelet, 4 x 14 + 2 in the tile
memories=$(grep -c '\.memory\[i\]' "$build/macros.svh" || true)
expected_memories=14
[ "$level" = tile ] && expected_memories=58
[ "$memories" -eq "$expected_memories" ] ||
  { echo "SCAN FAIL: $memories memories start at zero, expected $expected_memories"; exit 1; }

start=$(date +%s)
if [ "${SCAN_SIMULATOR:-icarus}" = verilator ]; then
  # The model runs for a second or two, so it is compiled without optimisation, which takes a fifth of the time.
  verilator --binary --timing -j ${SCAN_JOBS:-3} -Wno-fatal -Wno-lint -Wno-style $define -I"$build" --top-module scan_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$build/obj" -o scan_tb "$build/cells.v" sim/macros/*.v $netlists tests/scan/scan_tb.sv \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "SCAN FAIL: the bench does not build"; exit 1; }
  for seed in 1 2; do
    "$build/obj/scan_tb" +chains="$build/chains.txt" +unload="$build/unload_$seed.txt" +verilator+rand+reset+2 \
      +verilator+seed+$seed > "$build/run_$seed.log" 2>&1 || true
  done
  cp "$build/run_1.log" "$build/run.log"

  # two-state simulation resolves a net with two drivers silently, so the lint warning decides
  if grep -q "%Warning-MULTIDRIVEN" "$build/build.log"; then
    grep "%Warning-MULTIDRIVEN" "$build/build.log" >> "$build/run.log"
    echo "SCAN FAIL: the netlist has nets with more than one driver" >> "$build/run.log"
  fi
  if ! cmp -s "$build/unload_1.txt" "$build/unload_2.txt"; then
    echo "SCAN FAIL: $(diff "$build/unload_1.txt" "$build/unload_2.txt" | grep -c '^<') captured bits differ between two random starts" \
      >> "$build/run.log"
  fi
  grep -qx "SCAN PASS" "$build/run_2.log" || echo "SCAN FAIL: the second random start fails" >> "$build/run.log"
else
  iverilog -g2012 $define -I "$build" -o "$build/scan.vvp" -s scan_tb \
    "$build/cells.v" sim/macros/*.v $netlists tests/scan/scan_tb.sv > "$build/build.log" 2>&1 ||
    { tail -20 "$build/build.log"; echo "SCAN FAIL: the bench does not build"; exit 1; }
  vvp -n "$build/scan.vvp" +chains="$build/chains.txt" > "$build/run.log" 2>&1 || true
fi
cat "$build/run.log"
echo "scan $level: $(( $(date +%s) - start )) s"
grep -qx "SCAN PASS" "$build/run.log" && ! grep -q "SCAN FAIL" "$build/run.log"
