#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=build/unit_survivors
rm -rf "$out"
mkdir -p "$out"
status=0
python3 tests/unit/survivor_mutants.py "$out" || exit 1

# Each bench is built with one mutated module in place of its RTL file, and must fail.
expect_fail() {
  mutant=$1
  bench=$2
  shift 2
  sources=""
  for file in "$@"; do
    if [ -f "$out/$mutant/$(basename "$file")" ]; then
      sources="$sources $out/$mutant/$(basename "$file")"
    else
      sources="$sources $file"
    fi
  done
  log="$out/${bench}_$mutant.log"
  if ! iverilog -g2012 -o "$out/${bench}_$mutant.vvp" "tests/unit/$bench.sv" $sources > "$log" 2>&1; then
    echo "FAIL $bench on $mutant: compile (see $log)"
    status=1
    return
  fi
  timeout 600 vvp -n "$out/${bench}_$mutant.vvp" >> "$log" 2>&1
  verdict=$(grep -Eo "^(PASS|FAIL) $bench" "$log" | tail -1 | cut -d' ' -f1)
  if [ "$verdict" = FAIL ]; then
    echo "ok   $bench on $mutant (FAIL as expected)"
    { grep -m 1 "^$bench: " "$log"; grep -B 1 "^FAIL $bench" "$log" | head -1; } | sed 's/^/     /'
  else
    echo "FAIL $bench on $mutant (got '${verdict:-nothing}', expected FAIL, see $log)"
    status=1
  fi
}

eq="rtl/prml_clock_gate.sv rtl/prml_eq.sv rtl/prml_eq_tap.sv rtl/prml_slicer.sv"
expect_fail slicer_y3 eq_tb $eq
expect_fail eq_read_reset eq_tb $eq
expect_fail eq_write_bit2 eq_tb $eq
expect_fail eq_read_step eq_tb $eq
expect_fail acs_valid_reset viterbi_tb rtl/prml_clock_gate.sv rtl/prml_bmu.sv rtl/prml_acs.sv rtl/prml_survivor.sv
expect_fail dc_low_sum dc_remove_tb rtl/prml_clock_gate.sv rtl/prml_dc_remove.sv
expect_fail nco_phase1 nco_tb rtl/prml_clock_gate.sv rtl/prml_nco.sv

exit $status
