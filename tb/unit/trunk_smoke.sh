#!/bin/bash
# Smoke test of the trunk: the whole top with its own macro models
set -u
cd "$(dirname "$0")/../.."
build=build/trunk/unit
mkdir -p "$build"

# Build the whole top with the bench. With SIM_CMD set, the simulator named
# there runs the file list instead of a Verilator build.
printf '%s\n' rtl/lsc_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/lsc_pkg.sv') sim/*.v tb/unit/trunk_smoke_tb.sv \
  > "$build/files.f"
if [ -z "${SIM_CMD:-}" ]; then
  echo "building trunk_smoke_tb"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module trunk_smoke_tb \
      -Mdir "$build/obj" -o trunk_smoke_tb -f "$build/files.f" > "$build/build.log" 2>&1; then
    echo "FAIL build, see $build/build.log"
    exit 1
  fi
fi

passed=0
failed=0

# Run one configuration: expected result (PASS or FAIL), plusargs
run() {
  local expect=$1
  shift
  local log="$build/run.$(echo "${*:-default}" | tr -c 'a-z0-9=' '_').log"
  if [ -n "${SIM_CMD:-}" ]; then
    $SIM_CMD -f "$build/files.f" --top trunk_smoke_tb "$@" > "$log" 2>&1
  else
    "$build/obj/trunk_smoke_tb" "$@" > "$log" 2>&1
  fi
  local result
  result=$(grep -o 'BENCH [A-Z]*' "$log" | tail -1)
  if [ "$result" = "BENCH $expect" ] && ! grep -q 'Assertion failed' "$log"; then
    echo "ok   ${*:-default} ($result)"
    passed=$((passed + 1))
  elif [ "$expect" = FAIL ] && [ "$result" = "BENCH FAIL" ]; then
    echo "ok   ${*:-default} ($result, as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL ${*:-default} (${result:-no result}, expected BENCH $expect), see $log"
    failed=$((failed + 1))
  fi
}

run PASS
run PASS +skew=120
run PASS +skew=0 +receiver_credits=12
run PASS +receiver_credits=4 +receiver_delay=30
run PASS +skew=120 +receiver_delay=200
# A wrong expectation must fail the bench
run FAIL +inject

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
