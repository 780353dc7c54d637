#!/bin/sh
# Testbench runs that fail on the RTL and are listed in signoff/pending.
# Each must fail; one that passes means its row and this entry go.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top/known_misses
mkdir -p "$out"
cd "$root" || exit 1
command -v poppy > /dev/null || { echo "known misses: poppy not found" >&2; exit 1; }

# none listed at present
tests=${KNOWN_MISSES-}
threads=${THREADS:-4}
if [ -z "$tests" ]; then
  echo "known misses: none listed"
  exit 0
fi

status=0
for test in $tests; do
  log=$out/$test.log
  poppy sim -f tools/simulation/bench.f --top xbar_top_tb --seed 1 --threads $threads --build-threads $threads \
    --cache "$out/cache" --timescale 1ns/1ps +test=$test > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "known misses: $test now passes: remove it and its pending row"
    status=1
  elif grep -q "^BENCH FAIL" "$log"; then
    echo "known misses: $test fails as listed: $(grep -m 1 'ERROR' "$log")"
  else
    echo "known misses: $test did not run to its end, see $log"
    status=1
  fi
done
exit $status
