#!/bin/sh
# usage: tests/unit/run_tracking_limit.sh [RTL_DIR]
# The tracking limit unit bench at both kits' clock ratios, then on two bad copies of the core control, where
# it must fail: the limit at seven windows, and a count that runs with the frame sync stopped.
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-build/eco4/rtl}
out=build/unit_tracking_limit
mkdir -p "$out"
if [ ! -f "$rtl/prml_core_control.sv" ]; then
  (unset KIT ECO BUILD RTL; make -s eco-sources ECO=eco4) || { echo "TEST FAIL: ECO 4 sources"; exit 1; }
fi

# bench name, core control source; runs both clock ratios and prints PASS or FAIL for each
run() {
  name=$1
  core_control=$2
  if ! iverilog -g2012 -o "$out/$name.vvp" -s tracking_limit_tb tests/unit/tracking_limit_tb.sv \
      "$rtl/prml_control.sv" "$rtl/prml_ahb_regs.sv" "$rtl/prml_acq_seq.sv" "$core_control" \
      "$rtl/prml_sync_bit.sv" "$rtl/prml_sync_pulse.sv" "$rtl/prml_sync_bus.sv" "$rtl/prml_reset_sync.sv" \
      "$rtl/prml_clock_gate.sv" > "$out/$name.build.log" 2>&1; then
    echo "BUILD"
    return
  fi
  for ratio in "941 2500" "5714 20000"; do
    set -- $ratio
    timeout 600 vvp -n "$out/$name.vvp" +core_ps=$1 +fabric_ps=$2 > "$out/${name}_$1.log" 2>&1
    if grep -q "^TEST PASS" "$out/${name}_$1.log"; then
      echo "PASS"
    elif grep -q "^TEST FAIL: [0-9]* of [0-9]* checks failed" "$out/${name}_$1.log"; then
      echo "FAIL"
    else
      echo "ERROR"
    fi
  done
}

status=0
result=$(run tracking_limit_tb "$rtl/prml_core_control.sv")
echo "tracking limit, 1.4 core control: $result" | tr '\n' ' '; echo
[ "$result" = "PASS
PASS" ] || status=1
tail -n 1 "$out"/tracking_limit_tb_941.log "$out"/tracking_limit_tb_5714.log 2>/dev/null | grep TEST

# BAD COPIES
sed "s/TRACK_WINDOWS = 4'd8;/TRACK_WINDOWS = 4'd7;/" "$rtl/prml_core_control.sv" > "$out/bad_seven.sv"
sed "s/mode != 2'd3 || !sync_enable || frame_lock/mode != 2'd3 || frame_lock/" "$rtl/prml_core_control.sv" \
  > "$out/bad_stream.sv"
for bad in seven stream; do
  if cmp -s "$rtl/prml_core_control.sv" "$out/bad_$bad.sv"; then
    echo "TEST FAIL: the bad copy '$bad' changed nothing"
    status=1
    continue
  fi
  result=$(run bad_$bad "$out/bad_$bad.sv" | sort -u)
  if [ "$result" = "FAIL" ]; then
    echo "bad copy '$bad': fails as expected"
  else
    echo "TEST FAIL: the bad copy '$bad' passed"
    status=1
  fi
done
[ $status = 0 ] && echo "TEST PASS: tracking limit" || echo "TEST FAIL: tracking limit"
exit $status
