#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top/unit
stubs=$root/tests/unit/top

for file in stub_slice.v stub_sched.v; do
  if [ ! -f "$stubs/$file" ]; then
    echo "missing stand-in partition $stubs/$file" >&2
    exit 1
  fi
done

mkdir -p "$out"
verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/rtl" --top-module top_tb --Mdir "$out/obj" \
  "$root/tests/unit/top/top_tb.sv" \
  "$root/rtl/xbar_top.v" "$root/rtl/xbar_reset_ctrl.v" "$root/rtl/xbar_reset_sync.v" \
  "$root/rtl/xbar_xbar_half.v" "$root/rtl/xbar_reg_bridge.v" "$root/rtl/xbar_top_regs.v" \
  "$root/rtl/xbar_sync2.v" "$stubs/stub_slice.v" "$stubs/stub_sched.v" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

for seed in ${SEEDS:-1 2 3}; do
  "$out/obj/Vtop_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$out/run_$seed.log" 2>&1 || true
  grep -v "^- " "$out/run_$seed.log"
  if grep -q "FAIL" "$out/run_$seed.log" || ! grep -q "^TOP UNIT PASS" "$out/run_$seed.log"; then
    echo "seed $seed failed" >&2
    exit 1
  fi
done
