#!/bin/bash
# Full sign-off from a clean checkout, outside CI: the partitions to GDS and
# through the sign-off command side by side, then the top alone, then the
# project's own checks. RECORD=1 writes the runs' figures to runs/signoff.csv.
# REVISIONS names the revisions to sign off: "frozen eco" (the default) or
# "frozen" alone, which ends after the frozen revision's own checks.
set -u
REVISIONS=${REVISIONS:-frozen eco}
case " $REVISIONS " in
  " frozen eco "|" frozen ") ;;
  *) echo "REVISIONS must be \"frozen eco\" or \"frozen\", not \"$REVISIONS\""; exit 2 ;;
esac
cd "$(dirname "$0")/.."
mkdir -p build/logs
status=0
started=$(date +%s)
summary=()

run() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "=== $name"
  if "$@" > build/logs/signoff.$name.log 2>&1; then
    echo "pass"
    summary+=("$(printf '%-22s %6d s  pass' "$name" $(( $(date +%s) - begin )))")
  else
    echo "FAIL (build/logs/signoff.$name.log)"
    tail -n 5 build/logs/signoff.$name.log
    summary+=("$(printf '%-22s %6d s  FAIL' "$name" $(( $(date +%s) - begin )))")
    status=1
  fi
}

# A level's layout and then its whole sign-off run, on a share of the cores.
# Its line for the summary goes to build/logs/signoff.CONFIG.summary, where
# CONFIG names the sign-off configuration: the level itself, or LEVEL.eco
# for its ECO revision.
#
#   lane             flow threads (level settings)   sign-off
#   xbar_slice       6                               -j 10
#   xbar_sched       2                               -j 5
#   xbar_top         8                               -j 8, alone
#   xbar_slice.eco   3 (eco/xbar_slice.mk)           -j 10
#   xbar_sched.eco   2 (eco/xbar_sched.mk)           -j 5
#   xbar_top.eco     3 (eco/xbar_top.mk)             -j 8, alone
#
# The flows keep each level's own thread count, so that the layouts signed
# off are the ones that CI builds.
# The top's run once ran out of memory beside the others, so it runs alone
# and with fewer jobs than cores. A lane runs in a session of its own, and
# the resident memory of the session is summed every 5 s for the run's peak;
# /usr/bin/time gives its largest process.
level_lane() {
  local level=$1 target=$2 jobs=$3 config=${4:-$1}
  local flow=${config#xbar_} log=build/logs/signoff.$config.log
  flow=${flow/.eco/_eco}_flow
  local begin=$(date +%s) peak=0 sample verdict
  if ! make $target LEVEL=$level > build/logs/signoff.$flow.log 2>&1; then
    tail -n 5 build/logs/signoff.$flow.log
    printf '%-12s %6d s  layout FAIL (build/logs/signoff.%s.log)\n' $config $(( $(date +%s) - begin )) $flow \
      > build/logs/signoff.$config.summary
    return 1
  fi
  local flow_seconds=$(( $(date +%s) - begin ))

  /usr/bin/time -v -o build/logs/signoff.$config.time signoff run signoff/$config.toml -j $jobs ${RECORD:+--record} \
    > $log 2>&1 &
  local pid=$!
  while kill -0 $pid 2> /dev/null; do
    sample=$(ps -o rss= --sid $$ | awk '{sum += $1} END {print sum + 0}')
    [ $sample -gt $peak ] && peak=$sample
    sleep 5
  done
  wait $pid
  local code=$?
  local seconds=$(awk -F': ' '/Elapsed \(wall clock\)/ {n = split($2, part, ":"); for (i = 1; i <= n; i++) t = t * 60 + part[i]; printf "%d", t}' build/logs/signoff.$config.time)
  verdict=$(grep -E "^SIGNOFF " $log | tail -n 1 | cut -d';' -f1-2)
  local largest=$(awk -F': ' '/Maximum resident set size/ {print $2}' build/logs/signoff.$config.time)
  local memory=$(awk -v run=$peak -v largest=${largest:-0} 'BEGIN {printf "%.1f GB run, %.1f GB largest process", run / 1048576, largest / 1048576}')
  {
    echo
    echo "wall time $seconds s, peak memory $memory"
    cat build/logs/signoff.$config.time
  } >> $log
  printf '%-12s %6d s %6d s %6d s  %-40s %s\n' $config $flow_seconds ${seconds:-0} $(( flow_seconds + ${seconds:-0} )) \
    "$memory" "${verdict:-no verdict (exit $code)}" > build/logs/signoff.$config.summary
  grep -E "^(FAIL|ERROR|OPEN) " $log
  return $code
}

declare -A lane_pid
lane_start() {
  local config=${4:-$1}
  rm -f build/logs/signoff.$config.summary
  setsid bash -c "$(declare -f level_lane); level_lane $*" > build/logs/signoff.$config.lane.log 2>&1 &
  lane_pid[$config]=$!
}

lane_end() {
  wait ${lane_pid[$1]} || status=1
  unset "lane_pid[$1]"
  cat build/logs/signoff.$1.lane.log
  [ -f build/logs/signoff.$1.summary ] || echo "$1  lane ended without a summary" > build/logs/signoff.$1.summary
  cat build/logs/signoff.$1.summary
  ! grep -q "layout FAIL" build/logs/signoff.$1.summary
}

# An interrupted script stops the lanes, which run in sessions of their own.
stop_lanes() {
  local level
  for level in "${!lane_pid[@]}"; do
    kill -TERM -- -${lane_pid[$level]} 2> /dev/null
  done
}
trap stop_lanes EXIT
trap 'exit 1' INT TERM

# PARTITIONS
# With RECORD=1 both runs write runs/signoff.csv, each as it ends, so see
# that the file holds the new rows of both levels.
begin=$(date +%s)
echo "=== xbar_slice and xbar_sched: layout and sign-off side by side"
lane_start xbar_slice final-views 10
lane_start xbar_sched final-views 5
layouts=0
lane_end xbar_slice || layouts=1
lane_end xbar_sched || layouts=1
partitions_seconds=$(( $(date +%s) - begin ))
[ $layouts -eq 0 ] || { echo "SIGN-OFF STOPPED: a partition's layout failed"; exit 1; }

# TOP
begin=$(date +%s)
echo "=== xbar_top: layout and sign-off alone"
lane_start xbar_top final 8
lane_end xbar_top || { echo "SIGN-OFF STOPPED: the top's layout failed"; exit 1; }
top_seconds=$(( $(date +%s) - begin ))

# OWN CHECKS
# The top's drop with the partitions' current spread over their supply pins
# stands in for sign-off's figure, which loads each partition's current onto
# the middle of its pin shapes; the IR sum takes it.
platform=/opt/orfs/flow/platforms/asap7/lef
run top_ir scripts/top_ir.py --def build/xbar_top/6_final.def \
  --lef $platform/asap7_tech_1x_201209.lef --lef $platform/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $platform/asap7sc7p5t_28_L_1x_220121a.lef --lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
  --partition build/xbar_slice/views/xbar_slice.lef:build/signoff/xbar_slice/report.json \
  --partition build/xbar_sched/views/xbar_sched.lef:build/signoff/xbar_sched/report.json \
  --powers build/signoff/xbar_top/power/instances.tsv --feeds signoff/xbar_top.feeds.toml --out build/top_ir
run ir_sum scripts/ir_sum.py --top build/top_ir/report.json \
  --partition build/signoff/xbar_slice/report.json --partition build/signoff/xbar_sched/report.json
for report in timing clocks; do
  run flat_$report env TOP_NETLIST=build/xbar_top/6_final.v SLICE_NETLIST=build/xbar_slice/6_final.v \
    SCHED_NETLIST=build/xbar_sched/6_final.v TOP_SPEF_DIR=build/signoff/xbar_top/parasitics \
    SLICE_SPEF_DIR=build/signoff/xbar_slice/parasitics SCHED_SPEF_DIR=build/signoff/xbar_sched/parasitics \
    scripts/flat_timing.sh $report
done
for level in xbar_sched xbar_slice xbar_top; do
  run ${level}_scan_flush scripts/scan_flush.py build/$level/6_final.odb --out build/scan/$level
  run ${level}_slvt scripts/eco_count.py slvt build/$level/6_final.def --limit 25
done
# The four-state reset check (RTL and a gate netlist of it, with its bad
# cases), the port clock-gate check and the listed testbench misses run on
# the RTL, which both revisions share.
run xcheck env XCHECK_THREADS=4 tools/simulation/xcheck.sh
run gate_check env THREADS=4 tools/simulation/gate_check.sh
run known_misses env THREADS=4 tools/simulation/known_misses.sh

# SUMMARY
# The ECO lines stand only where the revision was run.
finish() {
  {
    echo
    echo "level         layout  sign-off     total  peak memory                               verdict"
    cat build/logs/signoff.xbar_slice.summary build/logs/signoff.xbar_sched.summary build/logs/signoff.xbar_top.summary
    if [ "$1" = eco ]; then
      cat build/logs/signoff.xbar_slice.eco.summary build/logs/signoff.xbar_sched.eco.summary \
        build/logs/signoff.xbar_top.eco.summary
    fi
    echo
    printf '%-22s %6d s\n' "partitions, wall" $partitions_seconds "top, wall" $top_seconds
    if [ "$1" = eco ]; then
      printf '%-22s %6d s\n' "ECO partitions, wall" $eco_partitions_seconds "ECO top, wall" $eco_top_seconds
    else
      echo "ECO revision           not run (REVISIONS=$REVISIONS)"
    fi
    printf '%s\n' "${summary[@]}"
    echo "total $(( $(date +%s) - started )) s"
  } | tee build/logs/signoff.summary.txt
  [ $status -eq 0 ] && echo "SIGN-OFF SCRIPT DONE: see the verdicts above" || echo "SIGN-OFF SCRIPT DONE WITH FAILURES"
  exit $status
}

[ "$REVISIONS" = frozen ] && finish frozen

# ECO REVISION
# The 1.11 GHz revision of every level (make eco), from the frozen layouts
# just built: the partitions side by side, then the top, which reads their
# ECO views and GDS, each with its whole sign-off run on LEVEL.eco.toml.
begin=$(date +%s)
echo "=== xbar_slice and xbar_sched ECO: layout and sign-off side by side"
lane_start xbar_slice eco 10 xbar_slice.eco
lane_start xbar_sched eco 5 xbar_sched.eco
eco_layouts=0
lane_end xbar_slice.eco || eco_layouts=1
lane_end xbar_sched.eco || eco_layouts=1
eco_partitions_seconds=$(( $(date +%s) - begin ))

begin=$(date +%s)
if [ $eco_layouts -eq 0 ]; then
  echo "=== xbar_top ECO: layout and sign-off alone"
  lane_start xbar_top eco 8 xbar_top.eco
  lane_end xbar_top.eco || eco_layouts=1
else
  echo "xbar_top.eco  not run: a partition's ECO failed" > build/logs/signoff.xbar_top.eco.summary
  status=1
fi
eco_top_seconds=$(( $(date +%s) - begin ))

# The revision's own checks, as for the frozen one.
if [ $eco_layouts -eq 0 ]; then
  run top_ir_eco scripts/top_ir.py --def build/xbar_top/eco/6_final.def \
    --lef $platform/asap7_tech_1x_201209.lef --lef $platform/asap7sc7p5t_28_R_1x_220121a.lef \
    --lef $platform/asap7sc7p5t_28_L_1x_220121a.lef --lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
    --partition build/xbar_slice/eco/views/xbar_slice.lef:build/signoff/xbar_slice.eco/report.json \
    --partition build/xbar_sched/eco/views/xbar_sched.lef:build/signoff/xbar_sched.eco/report.json \
    --powers build/signoff/xbar_top.eco/power/instances.tsv --feeds signoff/xbar_top.feeds.toml --out build/top_ir_eco
  run ir_sum_eco scripts/ir_sum.py --top build/top_ir_eco/report.json \
    --partition build/signoff/xbar_slice.eco/report.json --partition build/signoff/xbar_sched.eco/report.json
  for report in timing clocks; do
    run flat_${report}_eco env REVISION=eco OUT_DIR=build/flat/$report.eco TOP_NETLIST=build/xbar_top/eco/6_final.v \
      SLICE_NETLIST=build/xbar_slice/eco/6_final.v SCHED_NETLIST=build/xbar_sched/eco/6_final.v \
      TOP_SPEF_DIR=build/signoff/xbar_top.eco/parasitics SLICE_SPEF_DIR=build/signoff/xbar_slice.eco/parasitics \
      SCHED_SPEF_DIR=build/signoff/xbar_sched.eco/parasitics scripts/flat_timing.sh $report
  done
  for level in xbar_sched xbar_slice xbar_top; do
    run ${level#xbar_}_eco_scan_flush scripts/scan_flush.py build/$level/eco/6_final.odb --out build/scan/$level.eco \
      --stitch-log build/$level/logs/asap7/$level/base/3_3_place_gp.log \
      --lef build/xbar_slice/eco/views/xbar_slice.lef --lef build/xbar_sched/eco/views/xbar_sched.lef
    run ${level#xbar_}_eco_slvt scripts/eco_count.py slvt build/$level/eco/6_final.def --limit 25
    run ${level#xbar_}_eco_changes scripts/eco_count.py changes build/$level/6_final.def build/$level/eco/6_final.def --limit 3
  done
else
  summary+=("$(printf '%-22s %8s  FAIL' "ECO own checks" "not run")")
  status=1
fi

finish eco
