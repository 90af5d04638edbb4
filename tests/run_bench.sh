#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every test
set -u

cd "$(dirname "$0")/.."

# Take rtl/, tb/ and sim/ from SOURCE (a patched copy such as build/d128/src) when it is set
source_dir=${SOURCE:-.}
for folder in rtl tb sim; do
  if [ ! -d "$source_dir/$folder" ]; then
    echo "bench: $source_dir/$folder not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ -n "${SOURCE:-}" ]; then
  build=${BENCH_DIR:-$(dirname "$SOURCE")/bench}
else
  build=${BENCH_DIR:-build/bench}
fi
mkdir -p "$build"

all_tests=(workload skew120 skew120_dat latency faults resets bist readout_crc backpressure snoop_cases credits fill
           collision)
tests=(${TESTS:-${all_tests[@]}})
period_ns=0.943

# Pick the design sources: the RTL and the macro models unless DESIGN_FILES names others
if [ -n "${DESIGN_FILES:-}" ]; then
  design=(${DESIGN_FILES})
else
  design=("$source_dir/rtl/lsc_pkg.sv" $(ls "$source_dir"/rtl/*.sv | grep -v '/lsc_pkg.sv$')
          $(ls "$source_dir"/sim/*.v "$source_dir"/sim/*.sv 2>/dev/null))
fi
bench=()
for file in lsc_tb_pkg.sv lsc_tb_copy.sv lsc_tb_receiver.sv lsc_tb_ahb.sv lsc_tb_model.sv hacksaw_lsc_tb.sv; do
  bench+=("$source_dir/tb/$file")
done
entries=$(sed -n 's/.*parameter int SNOOP_ENTRIES = \([0-9]*\);.*/\1/p' "$source_dir/rtl/lsc_pkg.sv")

# Build once
echo "bench: building from $source_dir (SNOOP_ENTRIES ${entries:-unknown}) in $build/obj"
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module hacksaw_lsc_tb -I"$source_dir/tb" -I"$source_dir/rtl" --Mdir "$build/obj" -o hacksaw_lsc_tb \
    "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench: build failed"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
printf 'bench: built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each test from the repository root
passed=0
failed=0
total=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/hacksaw_lsc_tb" +test="$test" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $elapsed" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-13s %s %6.1f s  %s\n' "$test" "$verdict" "$elapsed" "$(grep -m1 'BENCH FAIL' "$log" || true)"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'bench: %.1f s for all runs\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
