#!/bin/bash
# Bad inputs of the floorplan check and the track plan. Each must fail, with
# its own message, for the case to pass. Run from the project's root after
# the top's placement and the scheduler's.
set -u
work=build/check_cases
mkdir -p $work
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export CASE_LEFS="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef build/xbar_slice/views/xbar_slice.lef build/xbar_sched/views/xbar_sched.lef"
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > $work/$name.log 2>&1; then
    echo "FAIL $name: the bad input passed"
    failed=1
  elif ! grep -q -- "$pattern" $work/$name.log; then
    echo "FAIL $name: no '$pattern' in $work/$name.log"
    failed=1
  else
    echo "PASS $name: $(grep -m1 -- "$pattern" $work/$name.log)"
  fi
}

make_case() {
  CASE_DEF=$1 CASE_OUT=$2 openroad -exit -no_splash $3 > $2.log 2>&1 || { echo "FAIL: $3 did not run"; exit 1; }
}

make_case build/xbar_top/3_place.def $work/cell_in_band.def tests/cases/floorplan_cell_in_band.tcl
expect_failure cell_in_band "FAIL band_cells" \
  env LEVEL=xbar_top DEF_FILE=$work/cell_in_band.def openroad -exit -no_splash scripts/check_floorplan.tcl

make_case build/xbar_top/3_place.def $work/chip_track.def tests/cases/floorplan_chip_track.tcl
expect_failure chip_track "FAIL chip_tracks" \
  env LEVEL=xbar_top DEF_FILE=$work/chip_track.def openroad -exit -no_splash scripts/check_floorplan.tcl

make_case build/xbar_top/3_place.def $work/chain_clock.def tests/cases/floorplan_chain_clock.tcl
expect_failure chain_clock "FAIL chain_clocks" \
  env LEVEL=xbar_top DEF_FILE=$work/chain_clock.def openroad -exit -no_splash scripts/check_floorplan.tcl

expect_failure sched_layers "FAIL layers" \
  env LEVEL=xbar_sched DEF_FILE=build/xbar_sched/3_place.def CONFIG_FILE=tests/cases/xbar_sched_layers.mk \
  openroad -exit -no_splash scripts/check_floorplan.tcl

expect_failure narrow_band "above 60%" \
  env CASE_DEF=build/xbar_top/2_5_scan.def CASE_OUT=$work/narrow_band.rpt TRUNK_HALVES="u_xbar_south u_xbar_north" \
  openroad -exit -no_splash tests/cases/track_plan_narrow_band.tcl

exit $failed
