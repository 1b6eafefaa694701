#!/bin/sh
# usage: tests/nodelet_reset/run.sh [fails]
# With "fails" the nodelet is built with tests/cases/ingress_credit_lost_reset.mutation applied, and each run passes
# only if the check then fails.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${NODELET_RESET_BUILD_DIR:-$root/build/nodelet_reset}
mkdir -p "$build"

mode=check
[ "$1" = fails ] && mode=fails
for tool in iverilog vvp sed diff; do
  command -v "$tool" > /dev/null || { echo "NODELET RESET FAIL: no $tool"; exit 1; }
done

sources=$(ls rtl/lib/*.sv sim/macros/*.v sim/cells/asap7_cells.v rtl/nodelet/*.sv)
if [ "$mode" = fails ]; then
  mutation=tests/cases/ingress_credit_lost_reset.mutation
  file=$(sed -n 's/^file //p' "$mutation")
  edit=$(sed -n 's/^edit //p' "$mutation")
  [ -n "$file" ] && [ -f "$file" ] && [ -n "$edit" ] || { echo "NODELET RESET FAIL: $mutation names no file or edit"; exit 1; }
  copy=$build/mutant_$(basename "$file")
  sed -e "$edit" "$file" > "$copy"
  changed=$(diff "$file" "$copy" | grep -c '^>' || true)
  [ "$changed" = 1 ] || { echo "NODELET RESET FAIL: $mutation changes $changed lines of $file, not one"; exit 1; }
  sources=$(echo "$sources" | sed "s|^$file\$|$copy|")
fi

status=0
for threads in 16 32; do
  name=$mode.$threads
  iverilog -g2012 -o "$build/$name.vvp" -s nodelet_reset_tb -P nodelet_reset_tb.THREADS=$threads \
    $sources tests/nodelet_reset/nodelet_reset_tb.sv > "$build/$name.build.log" 2>&1 \
    || { cat "$build/$name.build.log"; exit 1; }
  vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
  cat "$build/$name.log"
  if [ "$mode" = fails ]; then
    if grep -q "^NODELET RESET FAIL" "$build/$name.log" && ! grep -q "^NODELET RESET PASS" "$build/$name.log"; then
      echo "THREADS=$threads: the check fails on the mutant, as it must"
    else
      echo "NODELET RESET FAIL: THREADS=$threads: the check passes on the mutant"
      status=1
    fi
  else
    grep -q "^NODELET RESET PASS" "$build/$name.log" && ! grep -q "^NODELET RESET FAIL\|^ERROR" "$build/$name.log" \
      || status=1
  fi
done
exit $status
