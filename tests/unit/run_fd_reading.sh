#!/bin/sh
# FD_READING_SEEDS sets the runs per kit rate and error (5 windows each), 20 for CI and 100 for the record.
# FD_READING_TARGET moves the mean that the 0 error sets must read, and FD_READING_OUT the folder.
set -u
cd "$(dirname "$0")/../.."
out=${FD_READING_OUT:-build/unit_fd_reading}
seeds=${FD_READING_SEEDS:-20}
target=${FD_READING_TARGET:-578}
rm -rf "$out"
mkdir -p "$out"
status=0
start=$(date +%s)

sources="rtl/prml_clock_gate.sv rtl/prml_adc_in.sv rtl/prml_dc_remove.sv rtl/prml_agc.sv
  rtl/prml_interp.sv rtl/prml_nco.sv rtl/prml_loop_filter.sv rtl/prml_phase_det.sv
  rtl/prml_freq_det.sv rtl/prml_eq.sv rtl/prml_eq_tap.sv rtl/prml_slicer.sv
  rtl/prml_bmu.sv rtl/prml_acs.sv rtl/prml_survivor.sv rtl/prml_lms_label.sv"

# BUILD
if ! timeout 900 verilator --binary --timing -j 2 -Wno-fatal --top-module fd_reading_tb --Mdir "$out/obj" \
    -o fd_reading_tb tests/unit/fd_reading_tb.sv tests/unit/timing_loop_tb.sv $sources > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "FAIL fd_reading_tb: build"
  exit 1
fi

# SAMPLES, MODEL AND RTL
# One job per kit rate, side by side. Each set holds the ADC samples and the model's
# readings, and the testbench adds the RTL's.
name() {
  case $1 in
    0) echo 0 ;;
    -*) echo "minus${1#-}" ;;
    *) echo "plus$1" ;;
  esac
}

readings() {
  rate=$1
  for error in 0 -0.005 0.005; do
    set_dir="$out/${rate}_$(name $error)"
    if ! timeout 1800 python3 tests/unit/timing_loop_vectors.py reading-make "$set_dir" --rate "$rate" \
        --error "$error" --seeds "$seeds" > "$set_dir.log" 2>&1; then
      echo "ERROR samples of $rate at $error, see $set_dir.log"
      continue
    fi
    timeout 600 "$out/obj/fd_reading_tb" +vectors="$set_dir" $(cat "$set_dir/plusargs") >> "$set_dir.log" 2>&1
  done
}

for rate in asap7_top sg13g2_top; do
  readings "$rate" &
done
wait

# CHECKS
# expect the check to pass (0) or fail (1)
check() {
  expect=$1
  set_name=$2
  shift 2
  log="$out/check_$set_name$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  if [ ! -s "$out/$set_name/rtl.txt" ]; then
    echo "FAIL fd reading $set_name: no RTL readings, see $out/$set_name.log"
    status=1
    return
  fi
  timeout 300 python3 tests/unit/timing_loop_vectors.py reading-check "$out/$set_name" --label "$set_name" "$@" \
    > "$log" 2>&1
  result=$?
  sed 's/^/     /' "$log"
  if [ "$result" = "$expect" ]; then
    echo "ok   fd reading $set_name $* (exit $result as expected)"
  else
    echo "FAIL fd reading $set_name $* (exit $result, expected $expect, see $log)"
    status=1
  fi
}

for rate in asap7_top sg13g2_top; do
  check 0 "${rate}_0" --target "$target"
  check 0 "${rate}_minus0.005"
  check 0 "${rate}_plus0.005"
done

# BAD INPUTS
# The released target of 576 and one RTL reading off by one must both be caught.
check 1 asap7_top_0 --target 576
check 1 sg13g2_top_0 --alter 3,2

echo "INFO $seeds runs per kit rate and error, $(( $(date +%s) - start )) s"
exit $status
