#!/bin/bash
# Run one Murphi model

name=$1
source=$2

# Take "pass", or the error text that a broken variant must report
expect=$3
shift 3
out=build/model
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

# Set the variant's constants
mkdir -p $out
cp $source $out/$name.m
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " $out/$name.m; then
    echo "model $name: no constant $key in $source"
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" $out/$name.m
done

# Generate and compile the verifier
echo "model $name: generating the verifier ($threads threads)"
rumur --threads $threads --deadlock-detection stuttering --set-capacity 1073741824 \
  --output $out/$name.c $out/$name.m || exit 1
echo "model $name: compiling"
gcc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread || exit 1

# Run it, showing every 100th progress line
echo "model $name: checking, limit $limit s"
start=$(date +%s)
timeout $limit $out/$name 2>&1 | tee $out/$name.log | grep --line-buffered "states explored" | awk 'NR % 100 == 1'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" $out/$name.log | tr -s ' \t' ' ')

if [ $status -eq 124 ]; then
  echo "model $name: FAILED, no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" $out/$name.log; then
    echo "model $name: passed,$summary (${seconds} s wall)"
    exit 0
  fi
  echo "model $name: FAILED (exit $status), see $out/$name.log"
  grep -A2 "error trace for" $out/$name.log
  exit 1
fi

# A broken variant must report its own error
if [ $status -eq 1 ] && grep -qF "$expect" $out/$name.log; then
  echo "model $name: found the expected error \"$expect\",$summary (${seconds} s wall)"
  exit 0
fi
echo "model $name: FAILED, expected the error \"$expect\" (exit $status), see $out/$name.log"
exit 1
