#!/bin/sh
# usage: run.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the error text that the run must report. STEP=build only
# builds the verifier and STEP=check only runs it.
set -u

name=$1
model=$2
expect=$3
shift 3

out=${OUT:-../build/model}
step=${STEP:-all}
mkdir -p "$out"

build() {
  cp "$model.m" "$out/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$out/$name.m"
    if ! grep -q "^  $constant : $value;" "$out/$name.m"; then
      echo "FAIL $name: $model.m has no constant $constant"
      return 1
    fi
  done
  rumur --deadlock-detection stuck --pack-state off --counterexample-trace full --threads "${VERIFIER_THREADS:-2}" \
    --output "$out/$name.c" "$out/$name.m" || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

if [ "$step" != check ]; then
  build "$@" || exit 1
fi
if [ "$step" = build ]; then
  exit 0
fi

# run
start=$(date +%s)
timeout "${LIMIT:-300}" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")

# trace summary: the error and the rules that led to it
{
  grep -E -m 1 'Assertion failed|Invariant .* failed|liveness property .* violated|^[[:space:]]*deadlock$|not hit' "$out/$name.log"
  grep -E '^(Rule|Startstate) ' "$out/$name.log" | nl -w 3 -s '  '
} > "$out/$name.trace"

# verdict
if [ "$status" -eq 124 ]; then
  result="FAIL (time-out after ${LIMIT:-300} s)"
elif [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    result=pass
  else
    result="FAIL ($(head -n 1 "$out/$name.trace"))"
  fi
elif [ "$status" -ne 0 ] && grep -q -- "$expect" "$out/$name.trace"; then
  result="counterexample ($expect)"
else
  result="FAIL (expected: $expect)"
fi

line=$(printf '%-36s %8s states %4s s  %s' "$name" "${states:-?}" "$seconds" "$result")
echo "$line"
echo "$line" >> "$out/summary.txt"
case $result in
  FAIL*) exit 1 ;;
esac
