#!/bin/bash
# Full-size continuous integration, in order, stopping at the first failure.
# Run from the project's root (make ci).
set -u
summary=()
started=$(date +%s)
levels="xbar_slice xbar_sched xbar_top"

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "=== $name"
  "$@"
  local status=$?
  local seconds=$(( $(date +%s) - begin ))
  summary+=("$(printf '%-30s %6d s  %s' "$name" "$seconds" "$([ $status -eq 0 ] && echo pass || echo FAIL)")")
  if [ $status -ne 0 ]; then
    report
    echo "CI FAILED at $name"
    exit 1
  fi
}

report() {
  echo
  echo "step                            time    result"
  printf '%s\n' "${summary[@]}"
  echo "total $(( $(date +%s) - started )) s"
}

# Commands that run side by side; each writes its own log, and all must pass.
side_by_side() {
  local pids=() names=() status=0 k
  while [ $# -gt 0 ]; do
    names+=("$1")
    bash -c "$2" > build/ci/$1.out 2>&1 &
    pids+=($!)
    shift 2
  done
  for k in "${!pids[@]}"; do
    if wait ${pids[$k]}; then
      echo "${names[$k]}: pass"
    else
      echo "${names[$k]}: FAIL"
      status=1
    fi
    tail -n 12 build/ci/${names[$k]}.out
  done
  return $status
}

# A sign-off run with --only or --early passes with SIGNOFF PARTIAL, its best
# verdict, and fails on any miss that signoff/pending does not list.
partial() {
  local log=$1
  shift
  signoff run "$@" > $log 2>&1
  local status=$?
  grep -E "^(FAIL|ERROR|OPEN) |^ +(fail|error)" $log | head -n 40
  tail -n 1 $log
  [ $status -eq 0 ] && tail -n 1 $log | grep -q "SIGNOFF PARTIAL"
}

floorplan_check() {
  local level=$1 def=$2
  LEVEL=$level DEF_FILE=$def openroad -exit -no_splash scripts/check_floorplan.tcl \
    > build/ci/check_floorplan.$level.$(basename $def .def).log 2>&1
  local status=$?
  grep -E "^(FAIL|FLOORPLAN)" build/ci/check_floorplan.$level.$(basename $def .def).log
  return $status
}

mkdir -p build/ci

# FLOW
# The partitions are routed side by side, and their routed views feed the top.
step "partitions to GDS" side_by_side \
  xbar_slice "make final-views LEVEL=xbar_slice THREADS=10" \
  xbar_sched "make final-views LEVEL=xbar_sched THREADS=4"
step "xbar_top to GDS" make final LEVEL=xbar_top THREADS=12

# EQUIVALENCE
# The last netlist of each level against its RTL, and one changed gate that
# must be found.
for level in $levels; do
  step "$level equivalence" tools/equivalence/run.sh $level
done
step "equivalence bad case" tools/equivalence/bad_case.sh xbar_sched

# FUNCTION AND EARLY SIGN-OFF
step "bench, mutants, early runs" side_by_side \
  bench "$(declare -f partial); partial build/ci/bench.log signoff/xbar_top.toml -j 6 --only lock,design,bench,mutants --out build/signoff/xbar_top.function" \
  early_slice "$(declare -f partial); partial build/ci/early_slice.log signoff/xbar_slice.toml -j 3 --early build/xbar_slice/3_place.def --out build/signoff/xbar_slice.early" \
  early_sched "$(declare -f partial); partial build/ci/early_sched.log signoff/xbar_sched.toml -j 2 --early build/xbar_sched/3_place.def --out build/signoff/xbar_sched.early" \
  early_top "$(declare -f partial); partial build/ci/early_top.log signoff/xbar_top.toml -j 2 --early build/xbar_top/3_place.def --out build/signoff/xbar_top.early"

# LAYOUT SIGN-OFF
# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies, unrouted nets, router violations and negative slack,
# on each routed level.
layout_checks=placement,macros,grid,routing,parasitics,slack,constrained,sdc
for level in $levels; do
  step "$level layout sign-off" partial build/ci/layout_$level.log signoff/$level.toml -j 8 \
    --only $layout_checks --out build/signoff/$level.layout
done

# OWN CHECKS
for level in $levels; do
  step "$level floorplan, placed" floorplan_check $level build/$level/3_place.def
  step "$level floorplan, routed" floorplan_check $level build/$level/6_final.def
done
step "bad cases" tests/cases/run.sh
step "track plan" env TRACK_PLAN_DEF=build/xbar_top/2_5_scan.def openroad -exit -no_splash scripts/track_plan_report.tcl
step "scan flush" side_by_side \
  flush_slice "scripts/scan_flush.py build/xbar_slice/6_final.odb --out build/scan/xbar_slice" \
  flush_sched "scripts/scan_flush.py build/xbar_sched/6_final.odb --out build/scan/xbar_sched" \
  flush_top "scripts/scan_flush.py build/xbar_top/6_final.odb --out build/scan/xbar_top" \
  flush_cases "tests/scan/run.sh"
report
echo "CI PASSED"
