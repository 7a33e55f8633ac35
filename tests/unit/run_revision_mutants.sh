#!/bin/sh
# usage: tests/unit/run_revision_mutants.sh
# Mutants of release 1.2's new logic, the REVISION word of prml_ahb_regs (build/eco2 from make eco-sources
# ECO=eco2): each copy changes one bit of the value or the address, and the 1.2 bench's config_writes run must
# fail on each. Sign-off's mutant draw of the 1.2 levels put no mutant into this logic, so this is its test.
# Passes only when every mutant is caught; a mutant whose copy did not build fails the test.
set -u
cd "$(dirname "$0")/../.."
out=build/unit/revision_mutants
rm -rf "$out"
mkdir -p "$out"
source_file=build/eco2/rtl/prml_ahb_regs.sv
for file in $source_file build/eco2/tb/prml_channel_tb.sv; do
  [ -f $file ] || { echo "TEST FAIL: $file missing (make eco-sources ECO=eco2)"; exit 1; }
done

# name and sed expression; each must change exactly one line of the source
mutants="
value_bit0_set|s/REVISION_VALUE = 32'h0000_0102;/REVISION_VALUE = 32'h0000_0103;/
value_bit1_clear|s/REVISION_VALUE = 32'h0000_0102;/REVISION_VALUE = 32'h0000_0100;/
value_bit8_clear|s/REVISION_VALUE = 32'h0000_0102;/REVISION_VALUE = 32'h0000_0002;/
value_bit9_set|s/REVISION_VALUE = 32'h0000_0102;/REVISION_VALUE = 32'h0000_0302;/
value_bit31_set|s/REVISION_VALUE = 32'h0000_0102;/REVISION_VALUE = 32'h8000_0102;/
address_18|s/ADDRESS_REVISION       = 10'd17;/ADDRESS_REVISION       = 10'd18;/
"

run_one() {
  name=$1
  expression=$2
  dir=$out/$name
  mkdir -p $dir/rtl
  cp build/eco2/rtl/*.sv $dir/rtl/
  sed -e "$expression" $source_file > $dir/rtl/prml_ahb_regs.sv
  changed=$(diff $source_file $dir/rtl/prml_ahb_regs.sv | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "$name: NOT APPLIED ($changed lines changed)" > $dir/verdict
    return
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $dir/obj --top-module prml_channel_tb -o bench -j 2 \
      $dir/rtl/*.sv build/eco2/tb/prml_channel_tb.sv > $dir/build.log 2>&1; then
    echo "$name: NOT BUILT (in $dir/build.log)" > $dir/verdict
    return
  fi
  timeout 300 $dir/obj/bench +test=config_writes +kit=asap7 +fabric_ns=2.5 +period_ns=0.941 > $dir/run.log 2>&1
  if grep -q "^BENCH PASS" $dir/run.log; then
    echo "$name: SURVIVED" > $dir/verdict
  elif grep -q "REVISION" $dir/run.log; then
    echo "$name: caught ($(grep -m 1 REVISION $dir/run.log))" > $dir/verdict
  else
    echo "$name: NO VERDICT, the run failed without a REVISION message (in $dir/run.log)" > $dir/verdict
  fi
}

# The loop reads a here-document, so it runs in this shell and wait sees its jobs.
while IFS='|' read -r name expression; do
  [ -n "$name" ] || continue
  run_one "$name" "$expression" &
done <<END
$mutants
END
wait
cat $out/*/verdict
total=$(echo "$mutants" | grep -c '|')
caught=$(cat $out/*/verdict | grep -c ': caught')
if [ "$caught" = "$total" ]; then
  echo "TEST PASS: $caught of $total mutants of the REVISION logic caught"
else
  echo "TEST FAIL: $caught of $total mutants of the REVISION logic caught"
  exit 1
fi
