#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
release=${1:-1.0}
status=0

units="clock_gate adc_in dc_remove agc interp nco loop_filter phase_det freq_det eq eq_tap slicer
  bmu acs survivor lms_label"

# SOURCES OF THE RELEASE
# Release 1.1 is the RTL that make patches for ECO 1, checked against the model of 1.1.
case $release in
  1.0)
    out=build/unit_timing_loop
    rtl=rtl
    ;;
  1.1)
    out=build/unit_timing_loop_eco1
    rtl=build/eco1/rtl
    # make exports its own KIT, ECO and BUILD when this runs under it
    if ! (unset KIT ECO BUILD RTL; make -s eco-sources ECO=eco1); then
      echo "FAIL timing_loop_tb: ECO 1 sources"
      exit 1
    fi
    ;;
  1.3)
    out=build/unit_timing_loop_eco3
    rtl=build/eco3/rtl
    if ! (unset KIT ECO BUILD RTL; make -s eco-sources ECO=eco2 && make -s eco-sources ECO=eco3); then
      echo "FAIL timing_loop_tb: ECO 3 sources"
      exit 1
    fi
    ;;
  *)
    echo "usage: $0 [1.0|1.1|1.3]"
    exit 2
    ;;
esac
mkdir -p "$out"
sources=$(for unit in $units; do echo "$rtl/prml_$unit.sv"; done)
released=$(for unit in $units; do echo "rtl/prml_$unit.sv"; done)

# expect PASS or FAIL as the testbench's last verdict, with the taps compiled in
run() {
  expect=$1
  taps=$2
  shift 2
  log="$out/timing_loop_tb_$taps$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  timeout 300 vvp -n "$out/timing_loop_tb_$taps.vvp" "$@" > "$log" 2>&1
  verdict=$(grep -Eo "^(PASS|FAIL) timing_loop_tb" "$log" | tail -1 | cut -d' ' -f1)
  grep -E "^(FIGURE|INFO|ERROR)" "$log" | sed 's/^/     /'
  if [ "$verdict" = "$expect" ]; then
    echo "ok   timing_loop_tb $taps taps $* ($verdict as expected)"
  else
    echo "FAIL timing_loop_tb $taps taps $* (got '${verdict:-nothing}', expected $expect, see $log)"
    status=1
  fi
}

# expect the model check to pass (0) or fail (1)
check() {
  expect=$1
  shift
  log="$out/check$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  timeout 300 python3 tests/unit/timing_loop_vectors.py check "$out/vectors" "$@" > "$log" 2>&1
  result=$?
  sed 's/^/     /' "$log"
  if [ "$result" = "$expect" ]; then
    echo "ok   model check $* (exit $result as expected)"
  else
    echo "FAIL model check $* (exit $result, expected $expect, see $log)"
    status=1
  fi
}

# compile the chain as timing_loop_tb_NAME.vvp
compile() {
  name=$1
  taps=$2
  shift 2
  if ! iverilog -g2012 -P timing_loop_tb.TAPS=$taps -o "$out/timing_loop_tb_$name.vvp" -s timing_loop_tb \
      tests/unit/timing_loop_tb.sv "$@" > "$out/compile_$name.log" 2>&1; then
    cat "$out/compile_$name.log"
    echo "FAIL timing_loop_tb $name: compile"
    exit 1
  fi
}

compile 11 11 $sources
run PASS 11
run FAIL 11 +max_latency=17

# RELEASE 1.1
# Mode 1 holds five detector windows. With seed 1 the first and the fourth read 573, the low edge
# of the band, FD_SETTLED rises at the third and is cleared by the mode change while high.
# The released RTL aims at 576 and must fail the same check.
if [ "$release" = 1.1 ]; then
  compile 11_released 11 $released
  if python3 tests/unit/timing_loop_vectors.py make "$out/vectors" --samples 30000 --seed 1 --release 1.1 \
      > "$out/vectors.log" 2>&1; then
    run PASS 11 +vectors="$out/vectors" +samples=30000 +mode_one_end=23000 +mode_two_end=25000 +lock_start=27000
    if [ -s "$out/vectors/trace.txt" ]; then
      check 0
      check 1 --release 1.0
    else
      echo "FAIL model check: no trace written"
      status=1
    fi
    rm -f "$out/vectors/trace.txt"
    run PASS 11_released +vectors="$out/vectors" +samples=10000 +mode_one_end=9000 +mode_two_end=9500 \
      +lock_start=9800
    if [ -s "$out/vectors/trace.txt" ]; then
      check 1 --release 1.1
    else
      echo "FAIL model check: no trace written for the released RTL"
      status=1
    fi
  else
    cat "$out/vectors.log"
    echo "FAIL timing_loop_tb: reference model vectors"
    status=1
  fi
  exit $status
fi

# RELEASE 1.3
# The whole default run, tracking with LMS enabled from cycle 13,000, against the model of 1.3, whose taps leak one
# step toward reset every 32nd LMS strobe. The RTL of 1.2, without the leak, must fail the same check, and 1.3 must
# fail the model of 1.1.
if [ "$release" = 1.3 ]; then
  compile 11_released 11 $(for unit in $units; do echo "build/eco2/rtl/prml_$unit.sv"; done)
  compile 15 15 $sources
  if python3 tests/unit/timing_loop_vectors.py make "$out/vectors" --release 1.3 > "$out/vectors.log" 2>&1; then
    run PASS 11 +vectors="$out/vectors"
    if [ -s "$out/vectors/trace.txt" ]; then
      check 0
      check 1 --release 1.1
    else
      echo "FAIL model check: no trace written"
      status=1
    fi
    rm -f "$out/vectors/trace.txt"
    run PASS 15 +vectors="$out/vectors" +samples=20000 +mode_one_end=2000 +mode_two_end=3000 +lock_start=6000
    if [ -s "$out/vectors/trace.txt" ]; then
      check 0 --taps 15
    else
      echo "FAIL model check: no trace written for 15 taps"
      status=1
    fi
    rm -f "$out/vectors/trace.txt"
    run PASS 11_released +vectors="$out/vectors"
    if [ -s "$out/vectors/trace.txt" ]; then
      check 1
    else
      echo "FAIL model check: no trace written for the RTL of 1.2"
      status=1
    fi
  else
    cat "$out/vectors.log"
    echo "FAIL timing_loop_tb: reference model vectors"
    status=1
  fi
  exit $status
fi

# RELEASE 1.0
compile 15 15 $sources

if python3 tests/unit/timing_loop_vectors.py make "$out/vectors" > "$out/vectors.log" 2>&1; then
  run PASS 11 +vectors="$out/vectors"
  if [ -s "$out/vectors/trace.txt" ]; then
    check 0
    check 1 --corrupt 15000
  else
    echo "FAIL model check: no trace written"
    status=1
  fi
  rm -f "$out/vectors/trace.txt"
  run PASS 15 +vectors="$out/vectors" +samples=8000 +mode_one_end=2000 +mode_two_end=3000 +lock_start=6000
  if [ -s "$out/vectors/trace.txt" ]; then
    check 0 --taps 15
  else
    echo "FAIL model check: no trace written for 15 taps"
    status=1
  fi
else
  cat "$out/vectors.log"
  echo "FAIL timing_loop_tb: reference model vectors"
  status=1
fi

exit $status
