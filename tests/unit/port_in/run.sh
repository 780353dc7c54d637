#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/port_in}
seeds=${SEEDS:-"1 2 3 4"}
threads=${THREADS:-4}

mkdir -p "$build"
verilator --binary --timing -j "$threads" -Wno-fatal \
  -I"$root/rtl" --top-module port_in_tb -Mdir "$build/obj" -o port_in_tb \
  "$root/tests/unit/port_in/port_in_tb.sv" \
  "$root/rtl/xbar_port_in.v" "$root/rtl/xbar_rx_fifo.v" "$root/rtl/xbar_crc32.v" \
  "$root/rtl/xbar_sram_256x128.v" "$root/rtl/xbar_sram_256x32.v" \
  "$root/rtl/models/fakeram_256x128.v" "$root/rtl/models/fakeram7_256x32.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
  if "$build/obj/port_in_tb" +seed="$seed" "$@" > "$build/run_$seed.log" 2>&1; then
    grep -E "^(outcomes|cells|deepest|PASS)" "$build/run_$seed.log"
  else
    status=1
    grep -m 10 -E "ERROR|FAIL|Error" "$build/run_$seed.log" || tail -20 "$build/run_$seed.log"
  fi
done
exit $status
