#!/bin/sh
# Port clock gates, checked on the RTL by tb/gate_check.sv in the runs that
# close them, and once on a copy whose receive gate is held open, which must fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top/gate_check
threads=${THREADS:-4}
mkdir -p "$out/bad"
cd "$root" || exit 1
command -v poppy > /dev/null || { echo "gate check: poppy not found" >&2; exit 1; }

run() {
  list=$1
  test=$2
  log=$3
  poppy sim -f "$list" tb/gate_check.sv --top xbar_top_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    --cache "$out/cache_$(basename "$list" .f)" --timescale 1ns/1ps +test=$test > "$log" 2>&1
  result=$?
  if [ $result -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    return 0
  fi
  return 1
}

status=0
for test in reset_core ports disable_idle; do
  if run tools/simulation/bench.f $test "$out/$test.log"; then
    echo "gate check: $test passes, $(grep -c '^GATES' "$out/$test.log") ports watched"
    # every port is idle and disabled for a while after the core reset of reset_core
    if [ $test = reset_core ] && { [ "$(grep -c '^GATES' "$out/$test.log")" -ne 16 ] ||
                                   grep -q "^GATES.* closed 0 of" "$out/$test.log"; }; then
      echo "gate check: reset_core did not see the gates of all 16 ports closed"
      status=1
    fi
  else
    echo "gate check: $test FAILS, see $out/$test.log"
    grep -m 3 "^ERROR" "$out/$test.log"
    status=1
  fi
done

# bad case: the receive gate's enable tied high in every port
sed '0,/\.enable    (gate_enable),/s//.enable    (1'"'"'b1),/' rtl/xbar_port_ctrl.v > "$out/bad/xbar_port_ctrl.v"
if cmp -s rtl/xbar_port_ctrl.v "$out/bad/xbar_port_ctrl.v"; then
  echo "gate check: bad case not made, the receive gate's enable was not found"
  exit 1
fi
sed "s#^rtl/xbar_port_ctrl.v#$out/bad/xbar_port_ctrl.v#" tools/simulation/bench.f > "$out/bad/bench.f"
if run "$out/bad/bench.f" reset_core "$out/bad/reset_core.log"; then
  echo "gate check: bad case passes, the check sees no open gate"
  status=1
else
  echo "gate check: bad case fails as it must: $(grep -m 1 'clock gates of' "$out/bad/reset_core.log" | cut -c1-160)"
fi
exit $status
