#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-build/eco4/rtl}
expect=${2:-}
out=build/unit_long_read
start=$(date +%s)

if [ "$#" -gt 2 ] || { [ -n "$expect" ] && [ "$expect" != expect_fail ]; }; then
  echo "usage: tests/unit/run_long_read.sh [RTL_DIR] [expect_fail]"
  exit 1
fi

# RTL SOURCES
case "$rtl" in
  build/eco*/rtl)
    if [ ! -d "$rtl" ]; then
      eco=${rtl#build/}
      eco=${eco%/rtl}
      (unset KIT ECO BUILD; make -s eco-sources ECO="$eco")
    fi
    ;;
esac
if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "FAIL long_read: no RTL in $rtl"
  exit 1
fi
tag=$(echo "$rtl" | tr -c 'A-Za-z0-9\n' '_')
mkdir -p "$out"

# ADC SAMPLES AND WRITTEN FRAMES
# A corner inside the specification where release 1.2 shows bit errors from
# about frame 270 on.
if ! timeout 600 python3 tests/unit/drift_vectors.py "$out/vectors" --bits 5300000 --seed 31 \
    --frequency-error 0.003 --asymmetry 0.05 --dc 3 --noise 1.5 \
    --frames-file "$out/vectors/frames.txt" > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  echo "FAIL long_read: channel samples"
  exit 1
fi
cat "$out/vectors.log"
samples=$(awk '$1 == "samples" {print $2}' "$out/vectors/adc.stamp")
bits_per_sample=$(awk '$1 == "samples" {print $4}' "$out/vectors/adc.stamp")

# BUILD
if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal --top-module drift_tb \
    --Mdir "$out/obj_$tag" -o drift_tb tests/unit/drift_tb.sv "$rtl"/*.sv > "$out/build_$tag.log" 2>&1; then
  grep -m 20 "%Error" "$out/build_$tag.log"
  echo "FAIL long_read: build, see $out/build_$tag.log"
  exit 1
fi

# RUN
rm -f "$out/stream_$tag.txt"
timeout 1800 "$out/obj_$tag/drift_tb" +adc="$out/vectors/adc.hex" +samples="$samples" \
  +bits_per_sample="$bits_per_sample" +bias=0 +stream="$out/stream_$tag.txt" > "$out/run_$tag.log" 2>&1
code=$?
if [ "$code" != 0 ] || ! grep -q "^FIGURE drift_bits_total" "$out/run_$tag.log"; then
  tail -n 5 "$out/run_$tag.log"
  echo "FAIL long_read: the run ended with code $code before its figures, see $out/run_$tag.log"
  exit 1
fi
grep -E "^(FIGURE|ERROR)" "$out/run_$tag.log" | sed 's/^/     /'

# CHECK
python3 tests/unit/long_read_check.py --stream "$out/stream_$tag.txt" --frames "$out/vectors/frames.txt" \
  --log "$out/run_$tag.log" > "$out/check_$tag.log" 2>&1
grep -E "^FIGURE" "$out/check_$tag.log"
verdict=$(grep -E "^(PASS|FAIL) long_read" "$out/check_$tag.log")
echo "${verdict:-FAIL long_read: no verdict, see $out/check_$tag.log}"
echo "INFO $rtl, wall time $(($(date +%s) - start)) s"

case "$verdict" in
  "PASS long_read")
    if [ "$expect" = expect_fail ]; then
      echo "FAIL long_read: $rtl passed and was expected to fail on bit errors"
      exit 1
    fi
    exit 0
    ;;
  "FAIL long_read: "*" bit errors in "*)
    if [ "$expect" = expect_fail ]; then
      echo "ok   long_read: $rtl fails on bit errors as expected"
      exit 0
    fi
    exit 1
    ;;
esac
exit 1
