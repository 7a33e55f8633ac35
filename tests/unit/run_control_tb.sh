#!/bin/sh
# usage: tests/unit/run_control_tb.sh [bad_agc_start_core|bad_agc_start_fabric]
# The control unit bench at both kits' clock ratios. With an argument it runs on a copy of the core control
# whose mode register the core reset (or the synchronized fabric reset) does not clear, and passes only if the
# AGC start-up assertion fails there.
set -e
cd "$(dirname "$0")/../.."
out=build/unit
mkdir -p "$out"
core_control=rtl/prml_core_control.sv
name=control_tb
case "${1:-}" in
  "") ;;
  bad_agc_start_core) clear=fabric_in_reset ;;
  bad_agc_start_fabric) clear=rst ;;
  *) echo "TEST FAIL: unknown argument $1"; exit 1 ;;
esac
if [ -n "${1:-}" ]; then
  name=control_tb_$1
  core_control=$out/prml_core_control_$1.sv
  perl -0pe "s/if \(config_force\) begin\n      mode <= 2'd0;/if ($clear) begin\n      mode <= 2'd0;/" \
    rtl/prml_core_control.sv > "$core_control"
  if cmp -s rtl/prml_core_control.sv "$core_control"; then
    echo "TEST FAIL: the mode register's clear was not found in rtl/prml_core_control.sv"
    exit 1
  fi
fi
iverilog -g2012 -o "$out/$name.vvp" -s control_tb tests/unit/control_tb.sv \
  rtl/prml_control.sv rtl/prml_ahb_regs.sv rtl/prml_acq_seq.sv "$core_control" \
  rtl/prml_sync_bit.sv rtl/prml_sync_pulse.sv rtl/prml_sync_bus.sv rtl/prml_reset_sync.sv \
  rtl/prml_clock_gate.sv rtl/prml_freq_det.sv 2> "$out/$name.build.log"
status=0
for ratio in "941 2500" "5714 20000"; do
  set -- $ratio
  timeout 300 vvp -n "$out/$name.vvp" +core_ps=$1 +fabric_ps=$2 ${EXTRA:-} > "$out/${name}_$1.log" 2>&1 || true
  tail -n 2 "$out/${name}_$1.log"
  if [ "$name" = control_tb ]; then
    grep -q "^TEST PASS" "$out/${name}_$1.log" || status=1
  else
    # the bad copy must fail on the assertion
    grep -q "AGC loop enabled in the first core cycle after a reset" "$out/${name}_$1.log" || status=1
  fi
done
[ "$name" = control_tb ] || echo "AGC start-up assertion seen failing on the bad copy: $([ $status = 0 ] && echo yes || echo NO)"
exit $status
