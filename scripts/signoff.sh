#!/bin/sh
# usage: [SIGNOFF_ARGS=--record] scripts/signoff.sh [asap7|sg13g2 ...]
# Every current level is a variant (signoff/prml_KIT_VARIANT.toml, flow/KIT_VARIANT.tcl): the latest ECO's RTL built
# by the whole flow. Each is built to GDS and its hand-off views, then the project's own checks run on the final
# database, and a whole `signoff run` once every layout is done, since a level's footprint may be compared with
# another's final database. The ECO levels of the earlier releases are built at the commit that the README names.
# Logs and exit codes go to build/signoff-make. The verdict of `signoff` is its own last line (in the step's log);
# this script fails if a step could not run or an own check failed.
set -u

# make exports its own KIT and BUILD, which would steer every kit below into one folder.
unset KIT ECO BUILD RTL EQ_TAPS SETUP_REPAIR
kits=${*:-asap7 sg13g2}
ecos=$(ls eco/*_rtl.patch 2>/dev/null | sed 's|eco/\(.*\)_rtl.patch|\1|' | sort -V)
out=build/signoff-make
mkdir -p "$out"
for kit in $kits; do
  rm -f $out/*_$kit.log $out/*_$kit.rc $out/*_${kit}_*.log $out/*_${kit}_*.rc $out/prml_$kit.power.toml
done
rm -f $out/sources_*.log $out/sources_*.rc
openroad_run="timeout 3600 openroad -exit -no_init -no_splash"

# Each step leaves its log and exit code in build/signoff-make.
# Its variables have names of their own, since sh has no local ones: variant() keeps its own name across steps.
step() {
  step_name=$1
  shift
  step_start=$(date +%s)
  "$@" > "$out/$step_name.log" 2>&1
  step_result=$?
  echo $step_result > "$out/$step_name.rc"
  echo "$(date +%H:%M:%S) $step_name: exit $step_result in $(( $(date +%s) - step_start )) s"
  [ $step_result -eq 0 ] || tail -15 "$out/$step_name.log"
}

# The power sources that sign-off reads are generated from the power grid. A committed file that differs from the
# grid of this build fails here. A variant with a grid of its own has a file of its own.
feed_points() {
  kit=$1
  build=${2:-build/$kit}
  committed=signoff/prml_$(basename $build).power.toml
  [ -f $committed ] || committed=signoff/prml_$kit.power.toml
  KIT=$kit DESIGN=$build/3_pdn.odb OUT=$out/$(basename $build).power.toml $openroad_run scripts/feed_points.tcl \
    && diff $committed $out/$(basename $build).power.toml
}

# Own checks of one level, on its final database
own_checks() {
  kit=$1
  level=$2
  placed=$3
  build=build/$level
  step scan_shift_$level scripts/scan_shift $kit $build/final.odb
  step reset_sim_$level scripts/reset_sim $kit $build/final.odb
  sdc=constraints/${level}_func.sdc
  [ -f $sdc ] || sdc=constraints/${kit}_func.sdc
  step acs_report_$level env KIT=$kit DESIGN=$build/final.odb SDC=$sdc \
    SPEF=$build/final_slow.spef $openroad_run scripts/acs_report.tcl
  step utilization_$level env KIT=$kit PLACED=$placed FINAL=$build/final.odb \
    $openroad_run scripts/utilization.tcl
  if [ $kit = asap7 ]; then
    step vt_share_$level env DESIGN=$build/final.odb $openroad_run scripts/vt_share.tcl
  fi
}

# A variant: its layout and views, its feed points and its own checks, held to its own placement
variant() {
  kit=$1
  name=$2
  step flow_${kit}_$name make views clock-report KIT=$kit VARIANT=$name THREADS=4 || return
  [ "$(cat $out/flow_${kit}_$name.rc)" = 0 ] || return
  step feed_points_${kit}_$name feed_points $kit build/${kit}_$name
  own_checks $kit ${kit}_$name build/${kit}_$name/4_place.odb
}

# The patched sources are shared by both kits, so they are made once, ahead of the levels.
for eco in $ecos; do
  step sources_$eco make eco-sources ECO=$eco
done
variants=""
for kit in $kits; do
  for file in $(ls flow/${kit}_*.tcl 2>/dev/null); do
    name=$(basename $file .tcl | sed "s/^${kit}_//")
    [ -f signoff/prml_${kit}_$name.toml ] || continue
    variants="$variants ${kit}_$name"
    variant $kit $name &
  done
done
wait
for level in $variants; do
  if [ "$(cat $out/flow_$level.rc)" = 0 ]; then
    step signoff_$level signoff run signoff/prml_$level.toml --out build/signoff/prml_$level ${SIGNOFF_ARGS:-} &
  fi
done
wait

# VERDICT
failed=""
for rc in $out/*.rc; do
  [ "$(cat $rc)" = 0 ] || failed="$failed $(basename $rc .rc)"
done
# A variant's step that never ran fails too.
for level in $variants; do
  echo "prml_$level: $(tail -n 1 $out/signoff_$level.log 2>/dev/null)"
  for check in flow feed_points scan_shift reset_sim acs_report utilization signoff; do
    [ -f $out/${check}_$level.rc ] || failed="$failed ${check}_$level"
  done
done
if [ -n "$failed" ]; then
  echo "SIGNOFF MAKE FAIL:$failed"
  exit 1
fi
echo "SIGNOFF MAKE DONE: own checks passed; sign-off verdicts above"
