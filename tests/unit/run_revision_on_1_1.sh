#!/bin/sh
# usage: tests/unit/run_revision_on_1_1.sh
# The bench of release 1.2 on the RTL of release 1.1 (build/eco1 and build/eco2 from make eco-sources). It
# passes only when the power-up's REVISION read fails there, so the bench is seen to tell 1.2 from 1.1.
set -u
cd "$(dirname "$0")/../.."
out=build/unit/revision_on_1_1
rm -rf "$out"
mkdir -p "$out"
for file in build/eco1/rtl/prml_ahb_regs.sv build/eco2/tb/prml_channel_tb.sv; do
  [ -f $file ] || { echo "TEST FAIL: $file missing (make eco-sources ECO=eco1 and ECO=eco2)"; exit 1; }
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --top-module prml_channel_tb -o bench -j 4 \
  build/eco1/rtl/*.sv build/eco2/tb/prml_channel_tb.sv > "$out/build.log" 2>&1 \
  || { echo "TEST FAIL: the bench did not build (in $out/build.log)"; exit 1; }
timeout 300 "$out/obj/bench" +test=config_writes +kit=asap7 +fabric_ns=2.5 +period_ns=0.941 > "$out/run.log" 2>&1
grep -m 1 "REVISION" "$out/run.log"
if grep -q "REVISION read in the first cycle after hresetn: 00000000" "$out/run.log" \
   && ! grep -q "^BENCH PASS" "$out/run.log"; then
  echo "TEST PASS: the 1.2 bench fails on the 1.1 RTL at the REVISION read"
else
  echo "TEST FAIL: the 1.2 bench did not fail on the 1.1 RTL at the REVISION read (in $out/run.log)"
  exit 1
fi
