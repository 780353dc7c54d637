#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
list=${XCHECK_LIST:-$root/tools/poppy/xcheck.f}
out=$root/build/top/xcheck
mkdir -p "$out"
cd "$root" || exit 1

command -v poppy > /dev/null || { echo "xcheck: poppy not found" >&2; exit 1; }

status=0
for order in 0 1 2; do
  log=$out/order$order.log
  if ! poppy sim -f "$list" --top xcheck_tb --seed 1 --threads 4 --build-threads 4 \
      --cache "$out/cache" +order=$order > "$log" 2>&1; then
    echo "xcheck: order $order: poppy failed, see $log" >&2
    grep -m 5 "unknown\|ERROR\|FAIL" "$log" >&2
    status=1
    continue
  fi
  if grep -q "XCHECK FAIL\|Error\|error:" "$log" || ! grep -q "^XCHECK PASS" "$log"; then
    echo "xcheck: order $order: FAIL, see $log" >&2
    grep -m 5 "unknown\|Error\|FAIL" "$log" >&2
    status=1
  else
    grep "cycles checked" "$log"
  fi
done

[ $status -eq 0 ] && echo "xcheck: PASS"
exit $status
