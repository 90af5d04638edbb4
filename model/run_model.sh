#!/bin/sh
# Build and run one model verifier
set -eu

model_dir=$1
build=$2
rumur=$3
cc=$4
limit=$5
IFS=: read -r name source constants values expected <<EOF_RUN
$6
EOF_RUN

model=$build/$name.m
log=$build/$name.log

# Set the variant's constants, given as comma-separated names and values
cp "$model_dir/$source.m" "$model"
if [ -n "$constants" ]; then
  count=$(echo "$constants" | tr ',' '\n' | wc -l)
  if [ "$(echo "$values" | tr ',' '\n' | wc -l)" -ne "$count" ]; then
    echo "$name: $count constants but values '$values'"
    exit 1
  fi
  n=1
  while [ "$n" -le "$count" ]; do
    constant=$(echo "$constants" | cut -d, -f "$n")
    value=$(echo "$values" | cut -d, -f "$n")
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
    if ! grep -q "^  $constant: $value;" "$model"; then
      echo "$name: constant $constant not found in $source.m"
      exit 1
    fi
    echo "$name: $constant set to $value"
    n=$((n + 1))
  done
fi

# Generate and compile the verifier
echo "$name: generating"
$rumur --output "$build/$name.c" "$model"
$cc -o "$build/$name" "$build/$name.c" -lpthread

# Run it under the time limit
echo "$name: checking (limit ${limit} s)"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, over ${limit} s"
  exit 1
fi

# Judge a normal run
if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, ${states:-?} states in ${seconds} s"
    exit 0
  fi
  echo "$name: FAIL, see $log"
  grep -m 1 -A 2 "error trace for\|violated" "$log" || true
  exit 1
fi

# Judge a seeded bug: it must be caught with the expected message
pattern=$(echo "$expected" | tr '_' ' ')
if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -q "$pattern" "$log"; then
  echo "$name: caught ($pattern), ${states:-?} states in ${seconds} s"
  exit 0
fi
echo "$name: FAIL, seeded bug not caught as '$pattern', see $log"
exit 1
