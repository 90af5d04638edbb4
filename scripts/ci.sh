#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=0
misses=""

# Report one step: its own check key, the command, and whether it passed
step() {
  local key=$1
  shift
  local log="$out/$key.log"
  local start=$(date +%s)
  echo "ci: $key: $*"
  if "$@" > "$log" 2>&1; then
    echo "ci: $key: PASS ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  elif grep -q "^$key " signoff/pending 2>/dev/null; then
    echo "ci: $key: FAIL, listed in signoff/pending ($(( $(date +%s) - start )) s)"
    tail -n 15 "$log" | sed 's/^/    /'
    missed=$((missed + 1))
    misses="$misses $key"
  else
    echo "ci: $key: FAIL ($(( $(date +%s) - start )) s)"
    tail -n 40 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Synthesize one level and run the early sign-off on its netlist, in a folder named by its configuration
early_netlist() {
  local target=$1 config=$2 netlist=$3
  make "$target" && signoff run "$config" --early "$netlist" --out "$out/early-$(basename "$config" .toml)"
}

# Compare the locked limits
step lock signoff lock

# Check the sources and run the testbench at each level, with coverage and mutants at the top
step signoff-crc-function signoff run signoff/lsc_crc.toml --only lock,design,bench --out "$out/signoff-lsc_crc"
step signoff-top-function signoff run signoff/hacksaw_lsc.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-hacksaw_lsc"

# Apply the ECOs' patches to copies of the RTL and bench, and check their sources and testbenches
step eco-function bash -c "make eco-src && signoff run signoff/hacksaw_lsc_eco.toml --only lock,design,bench --out $out/signoff-hacksaw_lsc-eco"
step eco2-function bash -c "make eco2-src && signoff run signoff/hacksaw_lsc_eco2.toml --only lock,design,bench --out $out/signoff-hacksaw_lsc-eco2"
step eco3-function bash -c "make eco3-src && signoff run signoff/hacksaw_lsc_eco3.toml --only lock,design,bench --out $out/signoff-hacksaw_lsc-eco3"

# Run the handshake's unit bench on the released module
step eco3-handshake bash -c "make eco3-src && tb/unit/handshake.sh build/eco3/src/rtl/lsc_cdc_handshake.sv"

# Write the 128-entry derivative's source, check it and its testbench, and run the handshake's unit
# bench on its module
step derivative-function bash -c "make d128-src && signoff run signoff/hacksaw_lsc_128.toml --only lock,design,bench --out $out/signoff-hacksaw_lsc_128"
step derivative-handshake bash -c "make d128-src && HANDSHAKE_BUILD=build/unit/handshake_d128 tb/unit/handshake.sh build/d128/src/rtl/lsc_cdc_handshake.sv"

# Run the flow through global placement: the partition first, whose views the top reads
step flow-crc make crc-views
step flow-top make top-place

# Prove the placed top's netlist equal to the RTL
step equiv-top make top-equiv-place

# Hold each level's constraints to the limits before routing
step early-crc signoff run signoff/lsc_crc.toml --early build/crc/3_place.def --out "$out/early-lsc_crc"
step early-top signoff run signoff/hacksaw_lsc.toml --early build/top/3_place.def --out "$out/early-hacksaw_lsc"

# Hold the levels that CI doesn't place to the limits on their synthesized netlists
# A netlist has no taps yet, so these runs leave out the tap rule.
step early-eco early_netlist eco-synth signoff/hacksaw_lsc_eco.toml build/eco/synth/hacksaw_lsc.v
step early-eco2 early_netlist eco2-synth signoff/hacksaw_lsc_eco2.toml build/eco2/synth/hacksaw_lsc.v
step early-eco3 early_netlist eco3-synth signoff/hacksaw_lsc_eco3.toml build/eco3/synth/hacksaw_lsc.v
step early-derivative early_netlist d128-synth signoff/hacksaw_lsc_128.toml build/d128/synth/hacksaw_lsc.v

# Hold the placed top to the floorplan and scan targets
step floorplan-top make top-check-floorplan

echo "ci: $missed checks failed as listed misses in signoff/pending:${misses:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
