#!/bin/sh
# usage: tests/formal/run.sh [fails|power-up] [folder]
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

mode=proofs
case "$1" in
  fails|power-up) mode=$1; shift ;;
esac
out=${1:-build/formal}
case "$out" in
  /*) ;;
  *) out=$root/$out ;;
esac
mkdir -p "$out/mutants" || exit 1

for tool in sby yosys yosys-smtbmc yices-smt2 timeout diff sed; do
  command -v "$tool" > /dev/null || { echo "FORMAL FAIL: no $tool"; exit 1; }
done

# mutated copy of one RTL file, its module renamed with _mutant
mutate() {
  mutation=$1
  copy=$2
  [ -f "$mutation" ] || { echo "no $mutation"; return 1; }
  file=$(sed -n 's/^file //p' "$mutation")
  edit=$(sed -n 's/^edit //p' "$mutation")
  [ -n "$file" ] && [ -f "$file" ] && [ -n "$edit" ] || { echo "$mutation names no file or edit"; return 1; }
  [ "$(grep -c '^module ' "$file")" = 1 ] || { echo "$file does not hold exactly one module"; return 1; }
  sed -e "$edit" "$file" > "$copy.edit" || return 1

  # an edit that misses would leave the copy equal to the original and the proof empty
  removed=$(diff "$file" "$copy.edit" | grep -c '^<')
  added=$(diff "$file" "$copy.edit" | grep -c '^>')
  [ "$removed" = 1 ] && [ "$added" = 1 ] || { echo "$mutation changes $added lines of $file, not one"; return 1; }

  sed 's/^module \([A-Za-z_][A-Za-z0-9_]*\)/module \1_mutant/' "$copy.edit" > "$copy" || return 1
  rm -f "$copy.edit"
  diff "$file" "$copy" > "$copy.diff"
  return 0
}

# one sby task on one mutation; expect is pass or fail
check() {
  name=$1
  sby_file=$2
  task=$3
  mutation=$4
  expect=$5
  dir=$out/$name
  log=$out/$name.log
  copy=$out/mutants/$name.sv

  if ! mutate "$mutation" "$copy" > "$log" 2>&1; then
    echo "FAIL $name: $(cat "$log")"
    return 1
  fi

  rm -rf "$dir"
  start=$(date +%s)
  (cd tests/formal && FORMAL_MUTANT=$copy timeout 120 sby -f -d "$dir" "$sby_file" "$task") >> "$log" 2>&1
  rc=$?
  seconds=$(($(date +%s) - start))
  result=none
  [ -f "$dir/status" ] && result=$(cut -d' ' -f1 "$dir/status")
  where=
  [ "$result" = FAIL ] && where=$(grep -o 'failed assertion .*' "$log" | head -1)

  case "$expect:$result:$rc" in
    pass:PASS:0)
      echo "PASS $name ($seconds s)"
      return 0 ;;
    fail:FAIL:2)
      if [ -f "$dir/engine_0/trace.vcd" ]; then
        echo "PASS $name: counterexample as expected ($seconds s), $where, trace $dir/engine_0/trace.vcd"
        return 0
      fi ;;
  esac
  echo "FAIL $name: expected $expect, got $result (sby exit $rc) after $seconds s${where:+, $where}; see $log"
  return 1
}

failed=0
case "$mode" in
  proofs)
    check ingress_read ingress_read.sby prove tests/formal/ingress_high_read_enable.mutation pass || failed=1
    check ingress_read_cover ingress_read.sby cover tests/formal/ingress_high_read_enable.mutation pass || failed=1
    check start_spill start_spill.sby prove tests/formal/start_spill_reading.mutation pass || failed=1 ;;
  fails)
    check ingress_read_fails ingress_read.sby prove tests/cases/ingress_high_read_disabled.mutation fail || failed=1
    check start_spill_fails start_spill.sby prove tests/cases/start_spill_write_guard.mutation fail || failed=1 ;;
  power-up)
    check start_spill_power_up start_spill.sby power_up tests/formal/start_spill_reading.mutation fail || failed=1 ;;
esac

if [ $failed = 0 ]; then
  echo "FORMAL PASS"
else
  echo "FORMAL FAIL"
fi
exit $failed
