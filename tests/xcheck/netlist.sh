#!/bin/sh
# Generic gate netlist of the top for the four-state reset check: the RTL
# synthesized by Yosys without flattening, every register a plain D flop
# (synchronous resets and enables become gates in front of it), so that an
# unknown reset or enable reaches the flop as an unknown and is not read as
# false by an if statement. The SRAMs and the clock gate stay as their
# simulation models. XCHECK_LIST names the file list of the check, whose
# design files are read; xbar_top_generic.v goes into XCHECK_NETLIST_DIR
# (build/xcheck/netlist).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_NETLIST_DIR:-$root/build/xcheck/netlist}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "netlist: yosys not found" >&2; exit 1; }
cd "$root" || exit 1

# The design's files of the list, without the SRAM and
# clock gate wrappers, which are read below, and without models and benches.
list=${XCHECK_LIST:-}
[ -n "$list" ] && [ -f "$list" ] || { echo "netlist: $list not found" >&2; exit 1; }
rtl=$(grep -E '\.v$' "$list" | grep -vE '^(rtl/models|tb|tests|model)/' | grep -vE 'xbar_sram_|xbar_clock_gate' | tr '\n' ' ')
[ -n "$rtl" ] || { echo "netlist: no design files in $list" >&2; exit 1; }
cat > "$out/netlist.ys" <<YS
read_verilog -sv -I rtl $rtl \
  rtl/xbar_sram_256x128.v rtl/xbar_sram_256x32.v rtl/xbar_sram_128x64_2p.v rtl/xbar_clock_gate.v
read_verilog -lib rtl/models/fakeram_256x128.v rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_128x64.v \
  tb/models/asap7_icg.v
hierarchy -top xbar_top
proc
opt_clean
synth -top xbar_top -noabc -run begin:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x -cell \$_DFF_PN1_ x -cell \$_DLATCH_P_ x
techmap
opt_clean
stat
write_verilog -noattr -noexpr $out/xbar_top_generic.v
YS
yosys -q -l "$out/netlist.log" -s "$out/netlist.ys" > /dev/null 2>&1 || { echo "netlist: yosys failed, see $out/netlist.log" >&2; tail -n 5 "$out/netlist.log" >&2; exit 1; }
echo "netlist: $out/xbar_top_generic.v"
