#!/bin/bash
# Unit benches of the periphery blocks
set -u
cd "$(dirname "$0")/../.."
build=build/periphery/unit
mkdir -p "$build"
passed=0
failed=0

# Build one bench: name, top, files. With SIM_CMD set, the simulator
# named there runs the file list instead of a Verilator build.
build_bench() {
  local name=$1
  local top=$2
  shift 2
  printf '%s\n' "$@" > "$build/$name.f"
  if [ -n "${SIM_CMD:-}" ]; then
    return 0
  fi
  echo "building $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one test: name, expected last word (PASS or FAIL), plusargs
run_test() {
  local name=$1
  local expect=$2
  shift 2
  local log="$build/$name.$(echo "$*" | tr -c 'a-z0-9=' '_').log"
  if [ -n "${SIM_CMD:-}" ]; then
    $SIM_CMD --top "$name" -f "$build/$name.f" "$@" > "$log" 2>&1
  else
    "$build/$name/V$name" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  fi
  local result
  result=$(grep -o 'BENCH [A-Z]*' "$log" | tail -1)
  if [ "$result" = "BENCH $expect" ]; then
    echo "ok   $name $* ($result, as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name $* (${result:-no result}, expected BENCH $expect), see $log"
    failed=$((failed + 1))
  fi
}

rtl="rtl/lsc_pkg.sv rtl/lsc_reset_sync.sv rtl/lsc_sync.sv rtl/lsc_icg.sv"
macros="rtl/lsc_mem_collar.sv rtl/lsc_ram_128x64.sv rtl/lsc_ram_64x64.sv sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v"

if build_bench bist_tb bist_tb $rtl rtl/lsc_bist_ctrl.sv $macros tb/unit/bist_tb.sv; then
  for test in pass stuck abort reset; do
    run_test bist_tb PASS +test=$test
  done
  # A stuck bit that the bench does not expect must fail it
  run_test bist_tb FAIL +test=inject
fi

if build_bench ahb_tb ahb_tb $rtl rtl/lsc_cdc_handshake.sv rtl/lsc_ahb_regs.sv rtl/lsc_fault.sv sim/ICGx2_ASAP7_75t_L.v tb/unit/ahb_tb.sv; then
  for test in registers faults core_reset fabric_reset; do
    for seed in 1 2 3; do
      run_test ahb_tb PASS +test=$test +verilator+seed+$seed +phase=$((seed * 31))
    done
  done
  run_test ahb_tb PASS +test=count
  # A clear request that never reaches the core must fail it
  run_test ahb_tb FAIL +test=inject
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
