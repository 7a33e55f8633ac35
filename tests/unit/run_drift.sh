#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=build/unit_drift
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
status=0

# ADC SAMPLES
if ! timeout 600 python3 tests/unit/drift_vectors.py "$out/vectors" > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  echo "FAIL drift_tb: channel samples"
  exit 1
fi
cat "$out/vectors.log"
samples=$(awk '$1 == "samples" {print $2}' "$out/vectors/adc.stamp")
bits_per_sample=$(awk '$1 == "samples" {print $4}' "$out/vectors/adc.stamp")

# BAD INPUT
# The same equalizer with the taps beside the centre adapting on their own.
rm -rf "$out/rtl_free"
mkdir -p "$out/rtl_free"
cp "$rtl"/*.sv "$out/rtl_free/"
sed -i -e 's/if (i == CENTRE [+-] 1) begin/if (0) begin/' "$out/rtl_free/prml_eq.sv"
if [ "$(grep -c 'if (0) begin' "$out/rtl_free/prml_eq.sv")" != 2 ]; then
  echo "FAIL drift_tb: the common update of the centre pair was not found in $rtl/prml_eq.sv"
  exit 1
fi

# BUILD
for design in common free; do
  sources="$rtl"
  [ "$design" = free ] && sources="$out/rtl_free"
  if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal --top-module drift_tb \
      --Mdir "$out/obj_$design" -o drift_tb tests/unit/drift_tb.sv "$sources"/*.sv > "$out/build_$design.log" 2>&1; then
    grep -m 20 "%Error" "$out/build_$design.log"
    echo "FAIL drift_tb $design: build"
    exit 1
  fi
done

# RUN
# Four runs side by side, each on one thread: both designs with the
# phase-detector offset of either sign.
for design in common free; do
  for bias in 0.1 -0.1; do
    timeout 900 "$out/obj_$design/drift_tb" +adc="$out/vectors/adc.hex" +samples="$samples" \
      +bits_per_sample="$bits_per_sample" +bias="$bias" > "$out/drift_${design}_$bias.log" 2>&1 &
  done
done
wait

# expect a verdict line in the log of a run
verdict() {
  log="$out/drift_$1_$2.log"
  grep -E "^ROW +(kbits|[0-9]*[05]00\.0 )" "$log" | sed 's/^/     /'
  grep -E "^(FIGURE|CHECK|ERROR)" "$log" | sed 's/^/     /'
  if grep -q "^$3" "$log"; then
    echo "ok   drift_tb $1 pair, offset $2 ($3 as expected)"
  else
    echo "FAIL drift_tb $1 pair, offset $2 (no '$3', see $log)"
    status=1
  fi
}

for bias in 0.1 -0.1; do
  verdict common "$bias" "PASS drift_tb"
  verdict free "$bias" "CHECK lock FAIL"
done

# REFERENCE MODEL
# Optional, about seven minutes: the same samples and offsets through the
# model, with and without the common update.
if [ "${MODEL:-0}" = 1 ]; then
  for bias in 0.1 -0.1; do
    timeout 1800 python3 tests/unit/drift_model.py "$out/vectors/adc.hex" --model "${MODEL_DIR:-model}" \
      --bias "$bias" > "$out/model_common_$bias.log" 2>&1 &
    timeout 1800 python3 tests/unit/drift_model.py "$out/vectors/adc.hex" --model "${MODEL_DIR:-model}" \
      --bias "$bias" --free-pair > "$out/model_free_$bias.log" 2>&1 &
  done
  wait
  for design in common free; do
    for bias in 0.1 -0.1; do
      log="$out/model_${design}_$bias.log"
      grep "^FIGURE" "$log" | sed 's/^/     /'
      off=$(awk '/^FIGURE model_rows_off_profile/ {print $3}' "$log")
      drops=$(awk '/^FIGURE model_lock_drops/ {print $3}' "$log")
      wrong=0
      [ "$design" = common ] && { [ "$off" != 0 ] || [ "$drops" != 0 ]; } && wrong=1
      [ "$design" = free ] && [ "$off" = 0 ] && [ "$drops" = 0 ] && wrong=1
      if [ -z "$off" ] || [ -z "$drops" ]; then
        echo "FAIL model $design pair, offset $bias (no result, see $log)"
        status=1
      elif [ "$wrong" = 1 ]; then
        echo "FAIL model $design pair, offset $bias ($off rows off the profile, $drops lock drops)"
        status=1
      else
        echo "ok   model $design pair, offset $bias ($off rows off the profile, $drops lock drops)"
      fi
    done
  done
fi

exit $status
