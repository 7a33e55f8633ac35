#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=build/unit_timing_loop
mkdir -p "$out"
status=0

sources="rtl/prml_clock_gate.sv rtl/prml_adc_in.sv rtl/prml_dc_remove.sv rtl/prml_agc.sv
  rtl/prml_interp.sv rtl/prml_nco.sv rtl/prml_loop_filter.sv rtl/prml_phase_det.sv
  rtl/prml_freq_det.sv rtl/prml_eq.sv rtl/prml_eq_tap.sv rtl/prml_slicer.sv
  rtl/prml_bmu.sv rtl/prml_acs.sv rtl/prml_survivor.sv rtl/prml_lms_label.sv"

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

for taps in 11 15; do
  if ! iverilog -g2012 -P timing_loop_tb.TAPS=$taps -o "$out/timing_loop_tb_$taps.vvp" -s timing_loop_tb \
      tests/unit/timing_loop_tb.sv $sources > "$out/compile_$taps.log" 2>&1; then
    cat "$out/compile_$taps.log"
    echo "FAIL timing_loop_tb $taps taps: compile"
    exit 1
  fi
done

run PASS 11
run FAIL 11 +max_latency=17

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
