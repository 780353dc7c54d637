#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/slice/unit}
threads=${THREADS:-4}

mkdir -p "$out"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-LATCH +define+SLICE_TB_INTERNAL --x-assign unique --x-initial unique \
  -I"$root/rtl" --top-module slice_tb --Mdir "$out/obj" \
  "$root/tests/unit/slice/slice_tb.sv" \
  "$root/rtl/xbar_slice.v" "$root/rtl/xbar_egress.v" "$root/rtl/xbar_route_table.v" \
  "$root/rtl/xbar_slice_regs.v" "$root/rtl/xbar_port_ctrl.v" "$root/rtl/xbar_port_in.v" \
  "$root/rtl/xbar_rx_fifo.v" "$root/rtl/xbar_crc32.v" \
  "$root/rtl/xbar_clock_gate.v" "$root/rtl/xbar_sram_256x32.v" "$root/rtl/xbar_sram_256x128.v" \
  "$root/rtl/xbar_sram_128x64_2p.v" "$root"/rtl/models/*.v "$root/tb/models/asap7_icg.v" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
for seed in ${SEEDS:-1 2 3}; do
  "$out/obj/Vslice_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$out/run_$seed.log" 2>&1 || status=1
  result=$(grep "SLICE UNIT" "$out/run_$seed.log" || echo "SLICE UNIT FAIL (no result line)")
  echo "seed $seed: $result"
  echo "$result" | grep -q "SLICE UNIT PASS" || status=1
done
exit $status
