#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
work=build/formal
rm -rf "$work"
mkdir -p "$work"
python3 tests/formal/make_mutants.py "$work" || exit 1
cp rtl/prml_clock_gate.sv rtl/prml_survivor.sv rtl/prml_frame_sync.sv rtl/prml_stream_out.sv \
  rtl/prml_slicer.sv rtl/prml_bmu.sv rtl/prml_acs.sv rtl/prml_lms_label.sv \
  tests/formal/*_pair.sv tests/formal/*_equiv.sv tests/formal/*.sby "$work"
cd "$work"

# expect PASS, FAIL or UNKNOWN as the task's verdict
status=0
check() {
  expect=$1
  name=$2
  task=$3
  log="${name}_$task.log"
  timeout 1800 sby -f "$name.sby" "$task" > "$log" 2>&1
  verdict=$(grep -Eo "DONE \((PASS|FAIL|UNKNOWN)" "$log" | tail -1 | cut -d'(' -f2)
  if [ "$verdict" = "$expect" ]; then
    echo "ok   $name $task ($verdict as expected)"
  else
    echo "FAIL $name $task (got '${verdict:-nothing}', expected $expect, see $work/$log)"
    status=1
  fi
}

# Each proof is also run where it must not close: with scan shift the frame sync miter has a
# counterexample, and with free frame signals the stream output's induction fails.
check PASS frame_sync_equiv prove
check FAIL frame_sync_equiv scan
check PASS stream_out_equiv prove
check UNKNOWN stream_out_equiv free

# The LMS label proof must not close with scan shift, nor with an advance that no slicer output precedes.
check PASS lms_label_equiv prove
check FAIL lms_label_equiv scan
check FAIL lms_label_equiv free
exit $status
