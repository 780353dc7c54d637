#!/bin/bash
# Full-size continuous integration, stopping at the first failure.
# Run from the project's root (make ci).
set -u
summary=()
started=$(date +%s)
levels="xbar_slice xbar_sched xbar_top"
declare -A lane_pid

# THREAD PLAN
# The bench lanes need no layout, so they start at once and run beside every
# step. The machine has 15 cores, and no step uses more than is left.
#
#   step                      threads                                                 total
#   partitions to GDS         function 4, mutants 3, slice flow 6, scheduler flow 2     15
#   xbar_top to GDS           function 4, mutants 3, top flow 8                         15
#   equivalence               function 4, mutants 3, one proof at a time 4              11
#   sign-off and own checks   function 4, mutants 3, early 1, layout slice 2,           15
#                             layout scheduler 1, layout top 2, own checks 2
#
# The own checks run one tool at a time, the scan flush on its 2 threads.

step() {
  local name=$1
  shift
  local begin=$(date +%s) line=${#summary[@]}
  summary+=("")
  echo "=== $name"
  "$@"
  local status=$?
  local seconds=$(( $(date +%s) - begin ))
  summary[$line]=$(printf '%-30s %6d s  %s' "$name" "$seconds" "$([ $status -eq 0 ] && echo pass || echo FAIL)")
  if [ $status -ne 0 ]; then
    fail "$name"
  fi
  background_failed
}

fail() {
  report
  echo "CI FAILED at $1"
  exit 1
}

report() {
  {
    echo
    echo "step                            time    result"
    printf '%s\n' "${summary[@]}"
    echo "total $(( $(date +%s) - started )) s"
  } | tee build/ci/summary.txt
}

# A lane runs in a process group of its own, so that a failed CI stops it
# with all that it started, and it notes its own seconds and exit status.
lane_start() {
  rm -f build/ci/$1.end
  setsid bash -c 'begin=$(date +%s)
    bash -c "$1" > build/ci/$2.out 2>&1
    status=$?
    echo "$(( $(date +%s) - begin )) $status" > build/ci/$2.end
    exit $status' lane "$2" "$1" &
  lane_pid[$1]=$!
}

lane_end() {
  local name=$1 seconds=-1 status=1
  wait ${lane_pid[$name]}
  unset "lane_pid[$name]"
  [ -f build/ci/$name.end ] && read -r seconds status < build/ci/$name.end
  summary+=("$(printf '  %-28s %6d s  %s' "$name" "$seconds" "$([ "$status" = 0 ] && echo pass || echo FAIL)")")
  echo "$name: $([ "$status" = 0 ] && echo pass || echo FAIL)"
  tail -n 12 build/ci/$name.out
  [ "$status" = 0 ]
}

# Lanes that run beside the steps are looked at after each step, so that
# one that failed ends CI there.
background_failed() {
  local name status
  for name in "${!lane_pid[@]}"; do
    [ -f build/ci/$name.end ] || continue
    read -r _ status < build/ci/$name.end
    if [ "$status" != 0 ]; then
      lane_end $name
      fail "$name"
    fi
  done
}

stop_lanes() {
  local name
  for name in "${!lane_pid[@]}"; do
    kill -TERM -- -${lane_pid[$name]} 2> /dev/null
  done
}
trap stop_lanes EXIT

# Commands that run side by side; each writes its own log, and all must pass.
side_by_side() {
  local names=()
  while [ $# -gt 0 ]; do
    lane_start "$1" "$2"
    names+=("$1")
    shift 2
  done
  lanes_end "${names[@]}"
}

lanes_end() {
  local status=0 name
  for name in "$@"; do
    lane_end $name || status=1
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
  local level=$1 def=$2 stage=${3:-placed}
  CHECK_STAGE=$stage LEVEL=$level DEF_FILE=$def openroad -exit -no_splash scripts/check_floorplan.tcl \
    > build/ci/check_floorplan.$level.$(basename $def .def).log 2>&1
  local status=$?
  grep -E "^(FAIL|FLOORPLAN)" build/ci/check_floorplan.$level.$(basename $def .def).log
  return $status
}

mkdir -p build/ci

# BENCH
# The top's bench, coverage and mutants read the RTL alone. The mutants run
# in a sign-off run of their own, beside the others rather than after them.
function_lane() {
  partial build/ci/function.log signoff/xbar_top.toml -j 4 --only lock,design,bench,coverage \
    --out build/signoff/xbar_top.function
}

mutants_lane() {
  partial build/ci/mutants.log signoff/xbar_top.toml -j 3 --only mutants --out build/signoff/xbar_top.mutants
}

lane_start function "$(declare -f partial function_lane); function_lane"
lane_start mutants "$(declare -f partial mutants_lane); mutants_lane"

# FLOW
# The partitions are routed side by side, and their routed views feed the top.
step "partitions to GDS" side_by_side \
  xbar_slice "make final-views LEVEL=xbar_slice" \
  xbar_sched "make final-views LEVEL=xbar_sched"
step "xbar_top to GDS" make final LEVEL=xbar_top

# EQUIVALENCE
# The last netlist of each level against its RTL, and one changed gate that
# must be found.
for level in $levels; do
  step "$level equivalence" env EQ_THREADS=4 tools/equivalence/run.sh $level
done
step "equivalence bad case" env EQ_THREADS=4 tools/equivalence/bad_case.sh xbar_sched

# SIGN-OFF AND OWN CHECKS
# Lanes side by side: the early runs on the placed layouts, the layout
# sign-off of each routed level (unconstrained endpoints, constraints that
# match nothing, illegal macros, unconnected supplies, unrouted nets, router
# violations and negative slack), and the project's own checks.
early_lane() {
  local status=0 level
  for level in $levels; do
    echo "--- $level early"
    partial build/ci/early_$level.log signoff/$level.toml -j 1 --early build/$level/3_place.def \
      --out build/signoff/$level.early || status=1
  done
  return $status
}

layout_lane() {
  partial build/ci/layout_$1.log signoff/$1.toml -j $2 \
    --only placement,macros,grid,routing,parasitics,slack,constrained,sdc --out build/signoff/$1.layout
}

own_lane() {
  local status=0 level
  for level in $levels; do
    echo "--- $level floorplan"
    floorplan_check $level build/$level/2_floorplan.def floorplan || status=1
    floorplan_check $level build/$level/3_place.def || status=1
    floorplan_check $level build/$level/6_final.def routed || status=1
  done
  echo "--- bad cases"
  tests/cases/run.sh || status=1
  echo "--- track plan"
  TRACK_PLAN_DEF=build/xbar_top/2_5_scan.def openroad -exit -no_splash scripts/track_plan_report.tcl \
    > build/ci/track_plan.log 2>&1 || { tail -n 5 build/ci/track_plan.log; status=1; }
  for level in $levels; do
    echo "--- $level scan flush"
    scripts/scan_flush.py build/$level/6_final.odb --out build/scan/$level || status=1
  done
  echo "--- scan flush bad inputs"
  tests/scan/run.sh || status=1
  echo "--- four-state reset check"
  XCHECK_THREADS=2 tools/simulation/xcheck.sh > build/ci/xcheck.log 2>&1 || status=1
  grep -E "^xcheck:|^ERROR" build/ci/xcheck.log | head -n 20
  echo "--- port clock-gate check"
  THREADS=2 tools/simulation/gate_check.sh > build/ci/gate_check.log 2>&1 || status=1
  grep -E "^gate check:|^ERROR" build/ci/gate_check.log | head -n 10
  echo "--- listed testbench misses"
  THREADS=2 tools/simulation/known_misses.sh || status=1
  # The partitions' own benches are not counted by sign-off, and run here.
  echo "--- scheduler unit bench"
  for seed in 1 2; do
    make -s -C tests/unit/sched run SEED=$seed JOBS=2 > build/ci/unit_sched_$seed.log 2>&1 \
      && grep -q "BENCH PASS" build/ci/unit_sched_$seed.log \
      || { tail -n 5 build/ci/unit_sched_$seed.log; status=1; }
  done
  echo "--- slice unit bench"
  THREADS=2 SEEDS="1 2" tests/unit/slice/run.sh || status=1
  return $status
}

step "sign-off and own checks" side_by_side \
  early "$(declare -f partial early_lane); levels='$levels'; early_lane" \
  layout_slice "$(declare -f partial layout_lane); layout_lane xbar_slice 2" \
  layout_sched "$(declare -f partial layout_lane); layout_lane xbar_sched 1" \
  layout_top "$(declare -f partial layout_lane); layout_lane xbar_top 2" \
  own "$(declare -f floorplan_check own_lane); levels='$levels'; own_lane"
step "bench lanes" lanes_end function mutants
report
echo "CI PASSED"
