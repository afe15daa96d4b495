#!/bin/sh
# ============================================================================
# check.sh : generate, compile and run one Murphi model variant
# ============================================================================
#
# usage: check.sh NAME MODEL EXPECT DEADLOCK [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error the run must report.

set -u
name=$1
model=$2
expect=$3
deadlock=$4
shift 4

build=${BUILD:-../build/model}
threads=${THREADS:-2}
limit=${LIMIT:-300}
mkdir -p "$build" || exit 1
source=$build/$name.m
log=$build/$name.log

# constant overrides
cp "$model" "$source" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant *: \)[^;]*;/\1$value;/" "$source"
  if ! grep -q "^  $constant *: $value;" "$source"; then
    echo "FAIL $name: constant $constant not found in $model"
    exit 1
  fi
done

# generate and compile
if ! rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" --output "$build/$name.c" "$source" \
     > "$build/$name.rumur.log" 2>&1; then
  echo "FAIL $name: rumur did not generate a verifier (see $build/$name.rumur.log)"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "FAIL $name: verifier did not compile (see $build/$name.cc.log)"
  exit 1
fi

# run
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time-out after $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $log"
  exit 1
fi

# verdict
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $name: $states states, $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -m1 -E 'failed|undefined|out of range|deadlock' "$log")"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
  echo "PASS $name: reports \"$expect\" as expected, $states states, $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got: $(grep -m1 -E 'failed|undefined|out of range|deadlock' "$log" || echo 'no error')"
exit 1
