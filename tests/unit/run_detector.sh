#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=build/unit_detector
mkdir -p "$out"
status=0

compile() {
  name=$1
  shift
  if ! iverilog -g2012 -o "$out/$name.vvp" "tests/unit/$name.sv" rtl/prml_clock_gate.sv "$@"; then
    echo "FAIL $name: compile"
    status=1
    return 1
  fi
}

# expect PASS or FAIL as the testbench's last verdict
run() {
  expect=$1
  name=$2
  shift 2
  log="$out/$name$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  timeout 600 vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
  verdict=$(grep -Eo "^(PASS|FAIL) $name" "$log" | tail -1 | cut -d' ' -f1)
  if [ "$verdict" = "$expect" ]; then
    echo "ok   $name $* ($verdict as expected)"
  else
    echo "FAIL $name $* (got '${verdict:-nothing}', expected $expect, see $log)"
    status=1
  fi
}

if compile viterbi_tb rtl/prml_bmu.sv rtl/prml_acs.sv rtl/prml_survivor.sv; then
  run PASS viterbi_tb
  run PASS viterbi_tb +noise=12 +seed=2
  run FAIL viterbi_tb +bad_input=5000
  if python3 tests/unit/viterbi_vectors.py "$out/vectors" > "$out/vectors.log" 2>&1; then
    run PASS viterbi_tb +vectors="$out/vectors"
  else
    echo "FAIL viterbi_tb: reference model vectors (see $out/vectors.log)"
    status=1
  fi
fi

if compile frame_sync_tb rtl/prml_frame_sync.sv; then
  run PASS frame_sync_tb
  run FAIL frame_sync_tb +bad_input=1
fi

if compile frame_window_tb rtl/prml_frame_sync.sv; then
  run PASS frame_window_tb
  run FAIL frame_window_tb +bad_input=1
fi

if compile stream_tb rtl/prml_stream_out.sv; then
  run PASS stream_tb
  run FAIL stream_tb +bad_input=0
fi

if compile interp_tb rtl/prml_interp.sv; then
  run PASS interp_tb
  run FAIL interp_tb +bad_input=8
fi

if compile dc_remove_tb rtl/prml_dc_remove.sv; then
  run PASS dc_remove_tb
  run FAIL dc_remove_tb +bad_input=1
fi

if compile agc_tb rtl/prml_agc.sv; then
  run PASS agc_tb
  run FAIL agc_tb +bad_input=1
fi

if compile nco_tb rtl/prml_nco.sv; then
  run PASS nco_tb
  run FAIL nco_tb +bad_input=1
fi

if compile eq_tb rtl/prml_eq.sv rtl/prml_eq_tap.sv rtl/prml_slicer.sv; then
  run PASS eq_tb
  run FAIL eq_tb +bad_input=256
  run FAIL eq_tb +bad_decision=8
fi

exit $status
