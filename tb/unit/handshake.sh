#!/bin/bash
# Handshake unit bench under source resets
set -u

# The released rtl/lsc_cdc_handshake.sv must fail this bench: its source reset moves the held word
# while the destination may be taking it.

# Name the module from the caller's folder, then work from the repository root. Plusargs
# such as +step=10 (the phase step in ps) may follow it.
module=build/eco2/src/rtl/lsc_cdc_handshake.sv
if [ $# -gt 0 ]; then
  module=$(realpath -m "$1")
  shift
fi
cd "$(dirname "$0")/../.."
build=${HANDSHAKE_BUILD:-build/unit/handshake}
mkdir -p "$build"

give_up() {
  echo "FAIL $1"
  echo "BENCH FAIL: could not run"
  echo "0 passed, 1 failed"
  exit 1
}

# Take the simulator from SIM_CMD, else from the flow's SIM variable
if [ -z "${SIM_CMD:-}" ]; then
  SIM_CMD=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM)' print-sim 2>/dev/null)
fi
[ -n "${SIM_CMD:-}" ] || give_up "no simulator: SIM_CMD is unset and tools/tools.mk gives no SIM"
[ -f "$module" ] || give_up "$module not found"

# List the files, the module under test in place of the RTL one
files=(rtl/lsc_pkg.sv rtl/lsc_sync.sv rtl/lsc_reset_sync.sv rtl/lsc_icg.sv sim/ICGx2_ASAP7_75t_L.v "$module"
       tb/unit/handshake_tb.sv)
for file in "${files[@]}"; do
  [ -f "$file" ] || give_up "$file not found"
done
printf '%s\n' "${files[@]}" > "$build/files.f"

# Give the status lane its longer settle wait where the module takes one
if grep -q SETTLE_CYCLES "$module"; then
  sed -i '1i +define+HANDSHAKE_SETTLE' "$build/files.f"
fi
log=$build/$(printf '%s' "$module" | tr -c 'a-zA-Z0-9.' '_').log
echo "handshake: $module, log in $log"

# Run with a time limit, showing progress
start=$(date +%s)
timeout "${HANDSHAKE_TIMEOUT:-120}" $SIM_CMD -f "$build/files.f" --top handshake_tb "$@" 2>&1 | tee "$log" |
  grep --line-buffered -E '^\[|^(TORN|SETTLING|CHANGED|STUCK)|BENCH|[Ee]rror'
status=${PIPESTATUS[0]}
echo "handshake: ran in $(($(date +%s) - start)) s, exit $status"

result=$(grep -o 'BENCH [A-Z]*' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$result" = "BENCH PASS" ]; then
  echo "ok   handshake $module"
  echo "1 passed, 0 failed"
  exit 0
fi
[ "$status" -eq 124 ] && echo "handshake: timed out"
echo "FAIL handshake $module (${result:-no result}), see $log"
echo "0 passed, 1 failed"
exit 1
