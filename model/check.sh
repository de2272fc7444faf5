#!/bin/bash
# Protocol model run

# usage: check.sh NAME MODEL.m EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must end with.
set -u
name=$1
source=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build"

# set the constants of this run
cp "$source" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^\s*$constant:" "$build/$name.m"; then
    echo "$name: no constant $constant in $source"
    exit 1
  fi
  sed -E -i "s/^(\s*$constant:\s*)[^;]*;/\1$value;/" "$build/$name.m"
done

# generate and compile the verifier
echo "$name: generating the verifier from $source $*"
rumur --threads "$threads" --deadlock-detection off --pack-state off \
  --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 || {
  cat "$build/$name.rumur.log"
  echo "$name: FAIL (rumur)"
  exit 1
}
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1 || {
  cat "$build/$name.gcc.log"
  echo "$name: FAIL (compile)"
  exit 1
}

# run it with a time limit
echo "$name: checking on $threads threads, at most $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)
finding=$(awk '/error trace for the error/ { getline; getline; print; exit }
  /liveness property .* violated/ { print; exit }' "$build/$name.log" | sed 's/^\s*//')
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL (over $limit s, cut the model down)"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL (no result, see $build/$name.log)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: PASS, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $finding ($states in $seconds s, trace in $build/$name.log)"
  exit 1
fi

# an as-written variant must fail, and for the expected reason
if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: FAILS AS EXPECTED, $finding ($states in $seconds s, trace in $build/$name.log)"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" but got: ${finding:-no error} ($states in $seconds s)"
exit 1
