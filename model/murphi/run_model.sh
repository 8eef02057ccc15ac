#!/bin/bash
# usage: run_model.sh NAME MODEL EXPECT [CONST=VALUE ...] [-- RUMUR_OPTION ...]
# EXPECT is "pass", or the text of the assertion that must fail
set -u

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_OUT:-/var/cache/chancel-pyr/murphi}
threads=${MODEL_THREADS:-4}
# A run that must fail searches on one thread, since with several the first violation found
# depends on their timing, and a model with two reachable faults may then report the other.
if [ "$expect" != pass ]; then
  threads=1
fi
limit=${MODEL_TIMEOUT:-300}
cflags=${MODEL_CFLAGS:--std=c11 -O2 -mcx16}
mkdir -p "$out"

# constant overrides
edits=(-e "")
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  key=${1%%=*}
  value=${1#*=}
  grep -q "^  $key: " "$model" || { echo "$name: no constant $key in $model"; exit 2; }
  edits+=(-e "s/^  $key: .*/  $key: $value;/")
  shift
done
[ $# -gt 0 ] && shift
nolive=0
options=()
for option in "$@"; do
  if [ "$option" = "--no-liveness" ]; then
    nolive=1
  else
    options+=("$option")
  fi
done

# the liveness property sits at the end of a model
source_file=$out/$name.m
if [ $nolive = 1 ]; then
  sed "${edits[@]}" -e '/^liveness/,$d' "$model" > "$source_file"
else
  sed "${edits[@]}" "$model" > "$source_file"
fi

rumur --threads "$threads" "${options[@]}" "$source_file" --output "$out/$name.c" || exit 2
${CC:-gcc} $cflags "$out/$name.c" -o "$out/$name" -lpthread || exit 2

start=$(date +%s.%N)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
failure=$(grep -m1 -E 'Assertion failed|Invariant|Deadlock|Liveness|liveness property' "$out/$name.log" \
  | grep -v 'trying to prove' | sed 's/^[[:space:]]*//')
printf '%s: %s, %.0f s' "$name" "${states:-no state count}" "$seconds"

if [ $status = 124 ]; then
  echo ", cut at $limit s: FAIL"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status = 0 ] && grep -q 'No error found' "$out/$name.log" && ! echo "$states" | grep -q '^0 states'; then
    echo ", no error: pass"
    exit 0
  fi
  echo ", $failure: FAIL"
  exit 1
fi
if [ $status != 0 ] && echo "$failure" | grep -q -- "$expect"; then
  echo ", fails as expected ($expect): pass"
  exit 0
fi
echo ", expected \"$expect\", got \"${failure:-no error}\": FAIL"
exit 1
