#!/bin/bash
# Snoop table unit bench at 64, 32 and 128 entries
set -u
cd "$(dirname "$0")/../.."
build=${SNOOP_BUILD:-build/snoop}
mkdir -p "$build"
passed=0
failed=0
tests="orders same_cycle consecutive first_both rsp_dat ordered header crc collision timeout overflow write_data quiet stream stream_zero stream_near random:1 random:2 random:3 random:4 random_low:1 random_low:2 timeout_edge timeout_edge_over ready_vs_later ready_next_cycle crc_pair
       pair_chain pair_then_write pair_behind_ready pair_header pair_crc_copies pair_quiet pair_vs_rsp pair_bypass_bad
       pair_behind_later pair_crc_ready"
rtl="rtl/lsc_icg.sv sim/ICGx2_ASAP7_75t_L.v rtl/lsc_mem_collar.sv rtl/lsc_ram_64x64.sv rtl/lsc_ram_128x64.sv
     sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v rtl/lsc_crc.sv rtl/lsc_snoop_queue.sv rtl/lsc_snoop_entries.sv
     rtl/lsc_snoop_timeout.sv rtl/lsc_snoop_admit.sv rtl/lsc_snoop_readout.sv rtl/lsc_snoop.sv tb/unit/snoop_tb.sv"

# Put a bad case from tests/cases in place of its RTL file, to see the bench fail on it. Both must fail:
# SNOOP_CASE=tests/cases/lsc_snoop_admit_slot_taken.sv SNOOP_CASE_REPLACES=lsc_snoop_admit.sv (pair_then_write)
# SNOOP_CASE=tests/cases/lsc_snoop_unqualified_index.sv SNOOP_CASE_REPLACES=lsc_snoop.sv (pair_behind_later)
if [ -n "${SNOOP_CASE:-}" ]; then
  rtl=$(echo "$rtl" | sed "s#rtl/${SNOOP_CASE_REPLACES:?name the RTL file that the case replaces}#${SNOOP_CASE}#")
  echo "bad case: $SNOOP_CASE in place of rtl/$SNOOP_CASE_REPLACES"
fi

for entries in ${SNOOP_SIZES:-64 32 128}; do
  # Build against a copy of the package with the table size changed
  dir=$build/e$entries
  mkdir -p "$dir"
  sed "s/parameter int SNOOP_ENTRIES = [0-9]*;/parameter int SNOOP_ENTRIES = $entries;/" rtl/lsc_pkg.sv > "$dir/lsc_pkg.sv"
  echo "building snoop_tb with $entries entries"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module snoop_tb \
      -Mdir "$dir/obj" "$dir/lsc_pkg.sv" $rtl > "$dir/build.log" 2>&1; then
    echo "FAIL build with $entries entries, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  for run in ${SNOOP_TESTS:-$tests}; do
    # A test name, with a seed after a colon
    test=${run%%:*}
    seed=1
    [ "$run" != "$test" ] && seed=${run#*:}
    log=$dir/$test.$seed.log
    timeout 120 "$dir/obj/Vsnoop_tb" +test=$test +seed=$seed > "$log" 2>&1
    result=$(grep -o 'BENCH [A-Z]*' "$log" | tail -n 1)
    if [ "$result" = "BENCH PASS" ] && ! grep -q -e "ERROR" -e "Assertion failed" "$log"; then
      echo "ok   $entries $run"
      passed=$((passed + 1))
    else
      echo "FAIL $entries $run, see $log"
      failed=$((failed + 1))
    fi
  done
  # A flit that leaves one cycle after the bench expects it must fail the bench
  log=$dir/inject.log
  timeout 120 "$dir/obj/Vsnoop_tb" +test=inject > "$log" 2>&1
  if [ "$(grep -o 'BENCH [A-Z]*' "$log" | tail -n 1)" = "BENCH FAIL" ]; then
    echo "ok   $entries inject (BENCH FAIL, as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $entries inject passed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
