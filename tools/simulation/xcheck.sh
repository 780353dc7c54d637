#!/bin/sh
# Four-state reset check of the top (tests/xcheck/xcheck_tb.sv) in Poppy:
# three orders of reset release, each followed by traffic and by a core and
# a register reset alone, on the RTL, on the generic gate netlist that
# tests/xcheck/netlist.sh writes with Yosys and on the frozen layouts' final
# netlists. Then four bad cases, each of which must fail: an unknown forced
# onto one control output (+inject=1) on the RTL and on the laid-out
# netlists, and a copy of the RTL whose scheduler keeps its captured request
# bits through reset, on the RTL and on its netlist.
# XCHECK_THREADS sets the simulator's threads (4).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xcheck
threads=${XCHECK_THREADS:-4}
mkdir -p "$out/bad"
cd "$root" || exit 1

command -v poppy > /dev/null || { echo "xcheck: poppy not found" >&2; exit 1; }
command -v yosys-config > /dev/null || { echo "xcheck: yosys-config not found" >&2; exit 1; }
simcells=$(yosys-config --datdir)/simcells.v
[ -f "$simcells" ] || { echo "xcheck: $simcells not found" >&2; exit 1; }

# sim LIST CACHE LOG PLUSARGS...: exit status of the simulator
sim() {
  list=$1 cache=$2 log=$3
  shift 3
  poppy sim -f "$list" --top xcheck_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    --cache "$cache" "$@" > "$log" 2>&1
}

# passed LOG: the run ended, passed and moved all three rounds of traffic
passed() {
  grep -q "^XCHECK PASS" "$1" && ! grep -q "XCHECK FAIL\|^ERROR" "$1" &&
    [ "$(grep -c '^traffic: ' "$1")" -eq 3 ]
}

# netlist LIST DIR: the generic netlist of the RTL in LIST, and its file list
netlist() {
  XCHECK_LIST=$1 XCHECK_NETLIST_DIR=$2 tests/xcheck/netlist.sh > "$2.log" 2>&1 || {
    cat "$2.log"
    return 1
  }
  {
    echo "-Irtl"
    echo "-Imodel"
    echo "$2/xbar_top_generic.v"
    echo "$simcells"
    echo "tests/xcheck/sram_models.v"
    echo "tb/models/asap7_icg.v"
    echo "model/xbar_model.sv"
    echo "tests/xcheck/xcheck_tb.sv"
  } > "$2.f"
}

status=0
check() {
  what=$1 log=$2
  if passed "$log"; then
    echo "xcheck: $what: pass, $(grep '^order ' "$log")"
  else
    echo "xcheck: $what: FAIL, see $log"
    grep -m 5 "ERROR\|XCHECK FAIL\|error" "$log"
    status=1
  fi
}

# must_fail WHAT LOG PATTERN: a bad case that has to end in XCHECK FAIL with PATTERN
must_fail() {
  what=$1 log=$2 pattern=$3
  if grep -q "^XCHECK FAIL" "$log" && grep -q "$pattern" "$log"; then
    echo "xcheck: bad case $what fails as it must: $(grep -m 1 "$pattern" "$log" | cut -c1-150)"
  else
    echo "xcheck: bad case $what was not caught, see $log"
    status=1
  fi
}

for order in 0 1 2; do
  sim tools/simulation/xcheck.f "$out/cache_rtl" "$out/rtl_order$order.log" +order=$order
  check "RTL, order $order" "$out/rtl_order$order.log"
done

if netlist tools/simulation/xcheck.f "$out/netlist"; then
  for order in 0 1 2; do
    sim "$out/netlist.f" "$out/cache_netlist" "$out/netlist_order$order.log" +order=$order
    check "netlist, order $order" "$out/netlist_order$order.log"
  done
else
  echo "xcheck: the generic netlist was not written"
  status=1
fi

# LAID-OUT NETLISTS
# The frozen layouts' final netlists, with four-state models of their cells
# written from the kit's typical Liberty. +stitched=1 leaves scan_out out of
# the check, because the chains end on data registers without reset.
layouts="build/xbar_top/6_final.v build/xbar_slice/6_final.v build/xbar_sched/6_final.v"
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
layout_ready=1
for file in $layouts; do
  [ -f "$file" ] || { echo "xcheck: $file not found"; layout_ready=0; }
done
mkdir -p "$out/layout"
if [ $layout_ready -eq 1 ] &&
   python3 tests/xcheck/cell_models.py --liberty-dir "$liberty" --output "$out/layout/cells.v" $layouts \
     > "$out/layout/cells.log" 2>&1; then
  {
    echo "-Irtl"
    echo "-Imodel"
    echo "$out/layout/cells.v"
    echo "build/xbar_slice/6_final.v"
    echo "build/xbar_sched/6_final.v"
    echo "build/xbar_top/6_final.v"
    echo "tests/xcheck/sram_models.v"
    echo "model/xbar_model.sv"
    echo "tests/xcheck/xcheck_tb.sv"
  } > "$out/layout.f"
  for order in 0 1 2; do
    sim "$out/layout.f" "$out/cache_layout" "$out/layout_order$order.log" +order=$order +stitched=1
    check "laid-out netlists, order $order" "$out/layout_order$order.log"
  done
  sim "$out/layout.f" "$out/cache_layout" "$out/bad/layout_inject.log" +order=2 +inject=1 +stitched=1
  must_fail "inject, laid-out netlists" "$out/bad/layout_inject.log" "unknown core control output"
else
  echo "xcheck: the laid-out netlists were not checked"
  cat "$out/layout/cells.log" 2> /dev/null
  status=1
fi

# BAD CASES
sim tools/simulation/xcheck.f "$out/cache_rtl" "$out/bad/inject.log" +order=2 +inject=1
must_fail "inject" "$out/bad/inject.log" "unknown core control output"

awk '/if \(!rst_n\)/ && !done {getline; getline; sub(/else if/, "if"); print; done = 1; next} {print}' \
  rtl/xbar_sched_request.v > "$out/bad/xbar_sched_request.v"
if ! grep -q "queue_bits <= queue_next" "$out/bad/xbar_sched_request.v" ||
   grep -q "queue_bits <= {256" "$out/bad/xbar_sched_request.v"; then
  echo "xcheck: bad case not made, the request bits' reset was not found"
  exit 1
fi
sed "s#^rtl/xbar_sched_request.v#$out/bad/xbar_sched_request.v#" tools/simulation/xcheck.f > "$out/bad/xcheck.f"
sim "$out/bad/xcheck.f" "$out/bad/cache_rtl" "$out/bad/rtl.log" +order=0
must_fail "request bits kept through reset, RTL" "$out/bad/rtl.log" "read .119 gave 00000001"
if netlist "$out/bad/xcheck.f" "$out/bad/netlist"; then
  sim "$out/bad/netlist.f" "$out/bad/cache_netlist" "$out/bad/netlist.log" +order=0
  must_fail "request bits kept through reset, netlist" "$out/bad/netlist.log" "unknown"
else
  echo "xcheck: the bad case's netlist was not written"
  status=1
fi

[ $status -eq 0 ] && echo "xcheck: PASS"
exit $status
