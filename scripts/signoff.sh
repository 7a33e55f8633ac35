#!/bin/sh
# usage: [SIGNOFF_ARGS=--record] scripts/signoff.sh [asap7|sg13g2 ...]
# Builds each level to GDS and its hand-off views, then runs the project's own checks on the final database and
# a whole `signoff run`. Logs and exit codes go to build/signoff-make. The verdict of `signoff` is its own last
# line (in the step's log); this script fails if a step could not run or an own check failed.
set -u

# make exports its own KIT and BUILD, which would steer every kit below into one folder.
unset KIT BUILD RTL EQ_TAPS SETUP_REPAIR
kits=${*:-asap7 sg13g2}
out=build/signoff-make
mkdir -p "$out"
for kit in $kits; do
  rm -f $out/*_$kit.log $out/*_$kit.rc $out/prml_$kit.power.toml
done
openroad_run="timeout 3600 openroad -exit -no_init -no_splash"

# Each step leaves its log and exit code in build/signoff-make.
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

# The power sources that sign-off reads are generated from the power grid. A committed file that differs from the
# grid of this build fails here.
feed_points() {
  kit=$1
  KIT=$kit DESIGN=build/$kit/3_pdn.odb OUT=$out/prml_$kit.power.toml $openroad_run scripts/feed_points.tcl \
    && diff signoff/prml_$kit.power.toml $out/prml_$kit.power.toml
}

# One level: layout and views, own checks, then sign-off.
level() {
  kit=$1
  step flow_$kit make views clock-report KIT=$kit BUILD=build/$kit THREADS=4 || return
  [ "$(cat $out/flow_$kit.rc)" = 0 ] || return
  step feed_points_$kit feed_points $kit
  step scan_shift_$kit scripts/scan_shift $kit build/$kit/final.odb
  step reset_sim_$kit scripts/reset_sim $kit build/$kit/final.odb
  step acs_report_$kit env KIT=$kit DESIGN=build/$kit/final.odb SDC=constraints/${kit}_func.sdc \
    SPEF=build/$kit/final_slow.spef $openroad_run scripts/acs_report.tcl
  step utilization_$kit env KIT=$kit PLACED=build/$kit/4_place.odb FINAL=build/$kit/final.odb \
    $openroad_run scripts/utilization.tcl
  if [ $kit = asap7 ]; then
    step vt_share_$kit env DESIGN=build/$kit/final.odb $openroad_run scripts/vt_share.tcl
  fi
  step signoff_$kit signoff run signoff/prml_$kit.toml --out build/signoff/prml_$kit ${SIGNOFF_ARGS:-}
}

for kit in $kits; do
  level $kit &
done
wait

# VERDICT
failed=""
for kit in $kits; do
  for rc in $out/*_$kit.rc; do
    [ "$(cat $rc)" = 0 ] || failed="$failed $(basename $rc .rc)"
  done
done
for kit in $kits; do
  echo "prml_$kit: $(tail -n 1 $out/signoff_$kit.log 2>/dev/null)"
done
if [ -n "$failed" ]; then
  echo "SIGNOFF MAKE FAIL:$failed"
  exit 1
fi
echo "SIGNOFF MAKE DONE: own checks passed; sign-off verdicts above"
