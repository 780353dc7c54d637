#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
work=build/flat/cases
rm -rf $work
mkdir -p $work
for name in TOP_NETLIST SLICE_NETLIST SCHED_NETLIST; do
  [ -f "${!name:-}" ] || { echo "FAIL cases: $name names no netlist"; exit 1; }
done
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if env "$@" OUT_DIR=$work/$name MODES=func CORNERS=slow > $work/$name.log 2>&1; then
    echo "FAIL $name: the bad input passed"
    failed=1
  elif ! grep -q -- "$pattern" $work/$name.log; then
    echo "FAIL $name: no '$pattern' in $work/$name.log"
    failed=1
  else
    echo "PASS $name: $(grep -m1 -- "$pattern" $work/$name.log)"
  fi
}

# BAD NETLISTS
sed 's/^module xbar_slice /module xbar_slice_old /' "$SLICE_NETLIST" > $work/renamed_module.v
sed -E 's/\bscan_en\b/scan_enable/g' "$SLICE_NETLIST" > $work/renamed_port.v
# One buffer of the scheduler in SLVT, as an ECO round may leave it.
awk '!done && sub(/BUFx([0-9]+)[a-z]*_ASAP7_75t_[RL] /, "BUFx4_ASAP7_75t_SL ") {done = 1} {print}' "$SCHED_NETLIST" \
  > $work/slvt_cell.v
grep -q "BUFx4_ASAP7_75t_SL " $work/slvt_cell.v || { echo "FAIL cases: no buffer to swap in $SCHED_NETLIST"; exit 1; }

# A parasitics file of one net that no netlist has.
mkdir -p $work/unknown_net
cat > $work/unknown_net/SS.spef <<'SPEF'
*SPEF "IEEE 1481-1998"
*DESIGN "xbar_top"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET no_such_net 0.001
*CAP
1 no_such_net 0.001
*END
SPEF

# CASES
expect_failure timing_renamed_module "u_slice0 (xbar_slice) has no timing view" \
  SLICE_NETLIST=$work/renamed_module.v PARASITICS=none scripts/flat_timing.sh timing
expect_failure clocks_renamed_port "netlist message: .*scan_en" \
  SLICE_NETLIST=$work/renamed_port.v PARASITICS=none scripts/flat_timing.sh clocks
expect_failure timing_missing_spef "TOP_SPEF: no file $work/none/SS.spef" \
  TOP_SPEF_DIR=$work/none SLICE_SPEF_DIR=$work/none SCHED_SPEF_DIR=$work/none PARASITICS=spef scripts/flat_timing.sh timing
expect_failure clocks_missing_spef "TOP_SPEF: no file $work/none/SS.spef" \
  TOP_SPEF_DIR=$work/none SLICE_SPEF_DIR=$work/none SCHED_SPEF_DIR=$work/none PARASITICS=spef scripts/flat_timing.sh clocks
expect_failure timing_unknown_net "messages from the SPEF reader" \
  TOP_SPEF_DIR=$work/unknown_net SLICE_SPEF_DIR=$work/unknown_net SCHED_SPEF_DIR=$work/unknown_net PARASITICS=spef \
  CLOCKS=ideal scripts/flat_timing.sh timing
expect_failure timing_slvt_frozen "(BUFx4_ASAP7_75t_SL) has no timing view" \
  SCHED_NETLIST=$work/slvt_cell.v PARASITICS=none scripts/flat_timing.sh timing
expect_failure timing_unknown_revision "REVISION is final, not frozen or eco" \
  REVISION=final PARASITICS=none scripts/flat_timing.sh timing

exit $failed
