#!/bin/sh
# The landing test: benches, unit tests, the flow of each current level through placement and the checks on its
# databases.
set -u

# make exports its own KIT and BUILD, which would steer every kit below into one folder.
unset KIT ECO BUILD RTL EQ_TAPS SETUP_REPAIR
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each step leaves its log and exit code in build/ci.
step() {
  name=$1
  shift
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  result=$?
  echo $result > "$out/$name.rc"
  echo "$(date +%H:%M:%S) $name: exit $result in $(( $(date +%s) - start )) s"
  [ $result -eq 0 ] || tail -15 "$out/$name.log"
}

# PATCHED SOURCES
# Release 1.4 is the RTL and bench of 1.0 with the patches of ECO 1 to ECO 4, in the copy that make patches. It is
# made ahead of the flows, which would otherwise patch the same copy side by side.
ecos=$(ls eco/*_rtl.patch 2>/dev/null | sed 's|eco/\(.*\)_rtl.patch|\1|' | sort -V)
source_steps=""
for eco in $ecos; do
  step sources_$eco make eco-sources ECO=$eco
  source_steps="$source_steps sources_$eco"
done

# FLOW, BENCHES AND UNIT TESTS SIDE BY SIDE
# The three current levels through placement. Setup repair is left out here: these checks judge constraints,
# legality and supplies, not slack.
( step flow_asap7_1062 make place KIT=asap7 VARIANT=1062 THREADS=4 SETUP_REPAIR=0 ) &
( step flow_asap7_1200 make place KIT=asap7 VARIANT=1200 THREADS=4 SETUP_REPAIR=0 ) &
( step flow_sg13g2_lp make place KIT=sg13g2 VARIANT=lp THREADS=4 SETUP_REPAIR=0 ) &
(
  step unit_timing_loop tests/unit/run_timing_loop.sh
  step unit_fd_reading tests/unit/run_fd_reading.sh
  step unit_detector tests/unit/run_detector.sh
  step unit_control tests/unit/run_control_tb.sh
  step unit_control_bad_agc_start_core tests/unit/run_control_tb.sh bad_agc_start_core
  step unit_control_bad_agc_start_fabric tests/unit/run_control_tb.sh bad_agc_start_fabric
  step unit_survivors tests/unit/run_survivors.sh
  step formal_equivalence tests/formal/run_equivalence.sh
  step model_selftest python3 model/test_model.py
) &

# RELEASES 1.3 AND 1.4
# Coverage and mutants run on the IHP level, whose bench passes every run; the levels share the RTL. ECO 4 leaves
# the units of the timing loop as 1.3 has them, so the timing loop test of 1.3 is that of 1.4.
(
  step unit_timing_loop_eco3 tests/unit/run_timing_loop.sh 1.3
  step unit_fabric_reset_launch tests/unit/run_fabric_reset_launch.sh build/eco4/rtl
  step unit_fabric_reset_launch_on_1_2 tests/unit/run_fabric_reset_launch.sh build/eco2/rtl expect_fail
  step unit_long_read tests/unit/run_long_read.sh build/eco4/rtl
  step unit_long_read_on_1_2 tests/unit/run_long_read.sh build/eco2/rtl expect_fail
  step unit_tracking_limit tests/unit/run_tracking_limit.sh build/eco4/rtl
  step unit_acquisition tests/unit/run_acquisition.sh build/eco4/rtl
  step unit_acquisition_on_1_3 tests/unit/run_acquisition.sh build/eco3/rtl expect_fail
) &
step function_prml_asap7_1062 signoff run signoff/prml_asap7_1062.toml --only lock,design,bench --out $out/signoff_prml_asap7_1062
step function_prml_sg13g2_lp signoff run signoff/prml_sg13g2_lp.toml --only lock,design,bench,coverage,mutants --out $out/signoff_prml_sg13g2_lp
step function_prml_asap7_1200 signoff run signoff/prml_asap7_1200.toml --only lock,design --out $out/signoff_prml_asap7_1200
step power_breakdown_selftest tests/checks/power_breakdown_selftest
wait

# CHECKS ON THE PLACED DATABASES
for level in asap7_1062 asap7_1200 sg13g2_lp; do
  kit=${level%%_*}
  variant=${level#*_}
  [ "$(cat $out/flow_$level.rc)" = 0 ] || continue
  step constraints_$level scripts/check_constraints $kit build/$level/4_place.odb $out/constraints_$level.or.log $variant
  step floorplan_$level make check KIT=$kit VARIANT=$variant SETUP_REPAIR=0
  step early_$level signoff run signoff/prml_$level.toml --early build/$level/4_place.odb
done
if [ "$(cat $out/flow_asap7_1062.rc)" = 0 ]; then
  step constraints_selftest tests/checks/constraints_selftest build/asap7_1062/4_place.odb
  step floorplan_selftest tests/checks/floorplan_selftest build/asap7_1062
  step checks_selftest tests/checks/selftest build/asap7_1062
fi

# VERDICT
failed=""
for name in unit_timing_loop unit_fd_reading unit_detector unit_control unit_control_bad_agc_start_core \
    unit_control_bad_agc_start_fabric unit_survivors formal_equivalence model_selftest $source_steps \
    unit_timing_loop_eco3 unit_fabric_reset_launch unit_fabric_reset_launch_on_1_2 unit_long_read \
    unit_long_read_on_1_2 unit_tracking_limit unit_acquisition unit_acquisition_on_1_3 \
    function_prml_asap7_1062 function_prml_sg13g2_lp function_prml_asap7_1200 power_breakdown_selftest \
    constraints_selftest floorplan_selftest checks_selftest; do
  [ "$(cat $out/$name.rc 2>/dev/null)" = 0 ] || failed="$failed $name"
done
for level in asap7_1062 asap7_1200 sg13g2_lp; do
  for check in flow constraints floorplan early; do
    [ "$(cat $out/${check}_$level.rc 2>/dev/null)" = 0 ] || failed="$failed ${check}_$level"
  done
done
if [ -n "$failed" ]; then
  echo "CI FAIL:$failed"
  exit 1
fi
echo "CI PASS"
