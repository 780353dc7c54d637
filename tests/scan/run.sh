#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

database=${1:-build/xbar_sched/3_place.odb}
work=build/scan/cases
passed=0
failed=0
mkdir -p $work

expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  "$@" > $work/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL scan flush" $work/$name.log && grep -qF -- "$reason" $work/$name.log; then
    echo "pass  $name: exit $status, $(grep -F -m1 -- "$reason" $work/$name.log | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, no \"$reason\" (log $work/$name.log)"
    failed=$((failed + 1))
  fi
}

expect_failure missing_database "no database" \
  scripts/scan_flush.py build/scan/cases/none.odb --out $work/missing_database

if ! scripts/scan_flush.py "$database" --netlist-only --out $work/base > $work/base.log 2>&1; then
  tail -5 $work/base.log
  echo "0 passed, 1 failed"
  exit 1
fi

# The chain is cut at one flop's scan input.
python3 tests/scan/break_chain.py si_tied $work/base/netlist.v $work/si_tied.v
expect_failure si_tied "broken: tied to 1'b0" \
  scripts/scan_flush.py "$database" --netlist $work/si_tied.v --out $work/si_tied --seeds 1

# One flop is bypassed. The shorter chain still shifts, so the flop left
# off it and the stitch log's length must catch it.
python3 tests/scan/break_chain.py stage_skipped $work/base/netlist.v $work/stage_skipped.v
expect_failure stage_skipped "scan flops are on no chain" \
  scripts/scan_flush.py "$database" --netlist $work/stage_skipped.v --out $work/stage_skipped --seeds 1
if ! grep -q "FAIL stitch log says" $work/stage_skipped.log; then
  echo "FAIL  stage_skipped: the chain's own line does not name the stitch log's length"
  failed=$((failed + 1))
fi

# One scan_en tree buffer sees 0, so its flops capture in shift mode. Only
# the simulation can see this.
python3 tests/scan/break_chain.py scan_enable_cut $work/base/netlist.v $work/scan_enable_cut.v
expect_failure scan_enable_cut "bits wrong" \
  scripts/scan_flush.py "$database" --netlist $work/scan_enable_cut.v --out $work/scan_enable_cut --seeds 1

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
