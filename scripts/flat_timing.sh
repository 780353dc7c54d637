#!/bin/bash
set -u
cd "$(dirname "$0")/.."

report=${1:-timing}
case $report in
  timing)
    script=scripts/flat_timing.tcl
    modes=${MODES:-func shift}
    ;;
  clocks)
    script=scripts/clock_report.tcl
    modes=${MODES:-func}
    ;;
  *)
    echo "usage: $0 [timing|clocks]"
    exit 2
    ;;
esac
corners=${CORNERS:-slow fast}
revision=${REVISION:-frozen}
out=${OUT_DIR:-build/flat/$report}
sta=${STA:-sta}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "FAIL flat: $*"
  exit 1
}

# REVISION
# The ECO revision times func mode at 900.9 ps with its own constraints and
# shift mode with the frozen ones, as its sign-off configurations do, and
# its cells come in every threshold voltage that the ECO rounds may use.
case $revision in
  frozen)
    vt_override=()
    ;;
  eco)
    eco_vt=$(sed -n 's/^TIMING_ECO_USE_VT ?= *//p' tools/eco.mk)
    [ -n "$eco_vt" ] || fail "no threshold voltages of the ECO rounds in tools/eco.mk"
    vt_override=("ASAP7_USE_VT=$eco_vt")
    ;;
  *)
    fail "REVISION is $revision, not frozen or eco"
    ;;
esac

constraints_for() {
  if [ $revision = eco ] && [ $1 = func ]; then
    echo $PWD/constraints/eco
  else
    echo $PWD/constraints
  fi
}

# INPUTS
for name in TOP_NETLIST SLICE_NETLIST SCHED_NETLIST; do
  [ -n "${!name:-}" ] || fail "$name is not set"
  [ -f "${!name}" ] || fail "$name: no file ${!name}"
done
parasitics=${PARASITICS:-spef}
if [ "$parasitics" = spef ]; then
  # Each folder holds one SPEF per corner, named as in the sign-off's
  # parasitics folder unless SLOW_SPEF and FAST_SPEF say otherwise.
  for name in TOP_SPEF_DIR SLICE_SPEF_DIR SCHED_SPEF_DIR; do
    [ -n "${!name:-}" ] || fail "$name is not set (PARASITICS=none for a run without parasitics)"
  done
elif [ "$parasitics" != none ]; then
  fail "PARASITICS is $parasitics, not spef or none"
fi

# Clocks are ideal until the netlists carry a tree, which routed ones do.
if [ "$parasitics" = spef ]; then
  clock_network=${CLOCKS:-propagated}
else
  clock_network=${CLOCKS:-ideal}
fi

# LIBRARIES
# Each corner's cell libraries as the platform lists them for the Vt of every
# level, and the memories, which only the partitions name.
settings() {
  local level
  for level in xbar_top xbar_slice xbar_sched; do
    make -s --no-print-directory -f - PLATFORM_DIR=$platform LEVEL_CONFIG=flow/$level/config.mk "${vt_override[@]}" \
      "print-$1" <<'EOF'
include $(LEVEL_CONFIG)
include $(PLATFORM_DIR)/config.mk
MEMORY_LIBS = $(filter $(PLATFORM_DIR)/%,$(ADDITIONAL_LIBS))
print-%:
	@echo $($*)
EOF
  done | tr ' ' '\n' | grep . | awk '!seen[$0]++' | tr '\n' ' '
}

memory_libs=$(settings MEMORY_LIBS)
[ -n "$memory_libs" ] || fail "no memory libraries in the levels' settings"
declare -A corner_libs
for corner in $corners; do
  case $corner in
    slow) key=WC_NLDM_LIB_FILES ;;
    fast) key=BC_NLDM_LIB_FILES ;;
    *) fail "corner $corner is neither slow nor fast" ;;
  esac
  corner_libs[$corner]=$(settings $key)
  [ -n "${corner_libs[$corner]}" ] || fail "no $key in the platform settings"
  for lib in ${corner_libs[$corner]} $memory_libs; do
    [ -f "$lib" ] || fail "no library $lib"
  done
done

# SESSIONS
# One corner per session, each on one thread, all side by side. The timer
# reads its script as it goes, so each session runs a copy.
mkdir -p "$out/scripts"
cp scripts/flat_timing.tcl scripts/clock_report.tcl "$out/scripts/"
pids=()
runs=()
for mode in $modes; do
  for corner in $corners; do
    run=$out/$mode.$corner
    rm -rf "$run"
    mkdir -p "$run"
    spef=()
    if [ "$parasitics" = spef ]; then
      name=$([ $corner = slow ] && echo "${SLOW_SPEF:-SS.spef}" || echo "${FAST_SPEF:-FF.spef}")
      spef=(TOP_SPEF=$TOP_SPEF_DIR/$name SLICE_SPEF=$SLICE_SPEF_DIR/$name SCHED_SPEF=$SCHED_SPEF_DIR/$name)
    fi
    env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$run FLAT_CONSTRAINTS=$(constraints_for $mode) \
      FLAT_PARASITICS=$parasitics FLAT_CLOCKS=$clock_network \
      FLAT_LIBS="${corner_libs[$corner]}" FLAT_MEMORY_LIBS="$memory_libs" \
      TOP_MODULE=xbar_top SLICE_MODULE=xbar_slice SCHED_MODULE=xbar_sched "${spef[@]}" \
      /usr/bin/time -v -o "$run/time.txt" \
      "$sta" -no_init -no_splash -threads 1 -exit "$out/$script" > "$run/session.log" 2>&1 &
    pids+=($!)
    runs+=("$run")
  done
done

status=0
failed=()
for k in "${!pids[@]}"; do
  if ! wait "${pids[$k]}"; then
    failed+=("${runs[$k]}")
    echo "FAIL ${runs[$k]}:"
    grep -E "^(FAIL|Error)" "${runs[$k]}/session.log" | head -5
    [ -n "$(grep -E '^(FAIL|Error)' "${runs[$k]}/session.log")" ] || tail -3 "${runs[$k]}/session.log"
    status=1
  fi
done

# SUMMARY
figure() {
  local value
  value=$(awk -v key="$2" '$1 == key {print $2; found = 1} END {exit !found}' "$1/summary.txt" 2>/dev/null) || return 1
  echo "$value"
}

resources() {
  local seconds memory
  seconds=$(awk -F': ' '/Elapsed \(wall clock\)/ {print $2}' "$1/time.txt" 2>/dev/null)
  memory=$(awk -F': ' '/Maximum resident set size/ {printf "%.1f", $2 / 1048576}' "$1/time.txt" 2>/dev/null)
  echo "${seconds:-?} ${memory:-?}"
}

if [ $report = timing ]; then
  keys="setup_worst setup_tns setup_failing hold_worst hold_tns hold_failing boundary_setup_worst boundary_hold_worst unconstrained"
  printf '%-6s %-5s %9s %11s %7s %9s %11s %7s %9s %9s %7s %9s %7s\n' \
    mode corner setup "setup TNS" failing hold "hold TNS" failing "bnd setup" "bnd hold" unconstr "wall" "GB"
else
  keys="clocks"
fi
for run in "${runs[@]}"; do
  [[ " ${failed[*]} " == *" $run "* ]] && continue
  row=()
  for key in complete $keys; do
    value=$(figure "$run" $key) || { echo "FAIL $run: no $key in its summary"; status=1; continue 2; }
    row+=("$value")
  done
  if [ $report = timing ]; then
    printf '%-6s %-5s %9s %11s %7s %9s %11s %7s %9s %9s %7s %9s %7s\n' \
      $(basename "$run" | tr . ' ') "${row[@]:1}" $(resources "$run")
  else
    echo "$(basename "$run"): $(resources "$run" | awk '{print $1 " wall, " $2 " GB"}')"
    cat "$run/clocks.txt"
  fi
done
echo "revision $revision, constraints: $(for mode in $modes; do echo -n "$mode $(constraints_for $mode | sed "s|^$PWD/||") "; done)"
[ "$parasitics" = none ] && echo "note: parasitics absent in every session, so the figures hold no wire delay"
[ "$clock_network" = ideal ] && [ $report = timing ] && echo "note: clocks ideal in every session"
exit $status
