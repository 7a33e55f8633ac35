#!/bin/sh
set -u
usage="usage: tests/unit/run_fabric_reset_launch.sh RTL_DIR [expect_fail]"
if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != expect_fail ]; }; then
  echo "$usage"
  exit 1
fi
if [ ! -f "$1/prml_control.sv" ]; then
  echo "FAIL: no prml_control.sv in $1"
  exit 1
fi
rtl=$(cd "$1" && pwd)
expect_fail=${2:-}

cd "$(dirname "$0")/../.."
out=build/unit_fabric_reset
mkdir -p "$out"
name=fabric_reset_launch_tb

# BUILD
if ! iverilog -g2012 -o "$out/$name.vvp" -s $name tests/unit/$name.sv \
    "$rtl/prml_control.sv" "$rtl/prml_ahb_regs.sv" "$rtl/prml_acq_seq.sv" "$rtl/prml_core_control.sv" \
    "$rtl/prml_sync_bit.sv" "$rtl/prml_sync_pulse.sv" "$rtl/prml_sync_bus.sv" "$rtl/prml_reset_sync.sv" \
    "$rtl/prml_clock_gate.sv" > "$out/$name.build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/$name.build.log" | head -n 20
  echo "FAIL: $name does not build against $rtl"
  exit 1
fi

# RUNS
# A run counts as failing only on the bench's own summary line. A time-out,
# the watchdog or a missing line is an error in either mode.
passes=0
fails=0
errors=0
for ratio in "941 2500" "5714 20000"; do
  set -- $ratio
  log=$out/${name}_$1.log
  timeout 120 vvp -n "$out/$name.vvp" +core_ps=$1 +fabric_ps=$2 > "$log" 2>&1
  status=$?
  grep -E "^(config|command|reload|snapshot)" "$log"
  if [ $status -ne 0 ]; then
    echo "ERROR at $1 / $2 ps: vvp exit status $status (124 is the time-out)"
    errors=$((errors + 1))
  elif grep -q "^TEST PASS" "$log"; then
    grep "^TEST PASS" "$log"
    passes=$((passes + 1))
  elif grep -Eq "^TEST FAIL: [0-9]+ of [0-9]+ checks failed" "$log"; then
    grep "^TEST FAIL" "$log"
    fails=$((fails + 1))
  else
    tail -n 3 "$log"
    echo "ERROR at $1 / $2 ps: no summary line from the bench"
    errors=$((errors + 1))
  fi
done

if [ $errors -gt 0 ]; then
  echo "FAIL: $errors runs did not complete"
  exit 1
fi
if [ -n "$expect_fail" ]; then
  if [ $passes -eq 0 ]; then
    echo "expected failure seen in both runs"
    exit 0
  fi
  echo "FAIL: $passes runs passed where a failure was expected"
  exit 1
fi
[ $fails -eq 0 ]
