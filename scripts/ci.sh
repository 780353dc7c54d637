#!/bin/bash
# Full-size continuous integration, in order, stopping at the first failure.
# Run from the project's root (make ci).
set -u
threads=${THREADS:-8}
summary=()
started=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "=== $name"
  "$@"
  local status=$?
  local seconds=$(( $(date +%s) - begin ))
  summary+=("$(printf '%-28s %6d s  %s' "$name" "$seconds" "$([ $status -eq 0 ] && echo pass || echo FAIL)")")
  if [ $status -ne 0 ]; then
    report
    echo "CI FAILED at $name"
    exit 1
  fi
}

report() {
  echo
  echo "step                          time    result"
  printf '%s\n' "${summary[@]}"
  echo "total $(( $(date +%s) - started )) s"
}

# An early run passes with SIGNOFF PARTIAL, its best verdict.
early() {
  local level=$1
  signoff run signoff/$level.toml -j $threads --early build/$level/3_place.def --out build/signoff/$level.early \
    > build/$level/early.log 2>&1
  local status=$?
  tail -n 1 build/$level/early.log
  [ $status -eq 0 ] && tail -n 1 build/$level/early.log | grep -q "SIGNOFF PARTIAL"
}

floorplan_check() {
  local level=$1
  LEVEL=$level DEF_FILE=build/$level/3_place.def openroad -exit -no_splash scripts/check_floorplan.tcl \
    > build/$level/check_floorplan.log 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|FLOORPLAN)" build/$level/check_floorplan.log
  return $status
}

mkdir -p build
step "xbar_slice flow" make place LEVEL=xbar_slice THREADS=$threads
step "xbar_sched flow" make place LEVEL=xbar_sched THREADS=$threads
step "xbar_slice views" make views LEVEL=xbar_slice THREADS=$threads
step "xbar_sched views" make views LEVEL=xbar_sched THREADS=$threads
step "xbar_top flow" make place LEVEL=xbar_top THREADS=$threads
# The bench and the three early runs are independent, so they run side by
# side. The bench comes after the flow because the top's configuration names
# the partitions' views.
bench() {
  signoff run signoff/xbar_top.toml -j $threads --only lock,design,bench > build/bench.log 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|ERROR) |^ +(fail|error)|^SIGNOFF" build/bench.log
  return $status
}

checks_side_by_side() {
  local pids=() names=(bench xbar_slice xbar_sched xbar_top) status=0
  bench > build/bench.out 2>&1 &
  pids+=($!)
  for level in xbar_slice xbar_sched xbar_top; do
    early $level > build/$level/early.out 2>&1 &
    pids+=($!)
  done
  for k in 0 1 2 3; do
    if wait ${pids[$k]}; then
      echo "${names[$k]}: pass"
    else
      echo "${names[$k]}: FAIL"
      status=1
    fi
  done
  cat build/bench.out build/xbar_slice/early.out build/xbar_sched/early.out build/xbar_top/early.out
  return $status
}

step "bench and early sign-off" checks_side_by_side
for level in xbar_slice xbar_sched xbar_top; do
  step "$level floorplan check" floorplan_check $level
done
step "bad cases" tests/cases/run.sh
step "track plan" env TRACK_PLAN_DEF=build/xbar_top/2_5_scan.def openroad -exit -no_splash scripts/track_plan_report.tcl
report
echo "CI PASSED"
