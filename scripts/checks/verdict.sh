#!/usr/bin/env bash
# Verdict of one simulation run from its exit status and log
# Usage: verdict.sh NAME STATUS LOG
name=$1
status=$2
log=$3

if [ ! -s "$log" ]; then
  echo "$name: FAIL, no log $log"
  exit 1
fi
grep -E '^(scan|xcheck|bist):' "$log" | tail -n 40
last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "$name: PASS"
  exit 0
fi
grep -vE '^(scan|xcheck|bist):' "$log" | tail -n 8 | sed 's/^/    /'
echo "$name: FAIL (exit $status${last:+, $last})"
exit 1
