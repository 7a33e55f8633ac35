#!/bin/sh
# Repeated acquisitions at the reset settings with 15 equalizer taps (tests/unit/acquisition_tb.sv).
#
#   tests/unit/run_acquisition.sh [RTL_DIR] [expect_fail]
#
# Two parts, six bench processes each, on the ASAP7 clocks of both grades (941 and 833 ps core, 2.5 ns fabric)
# and the IHP clocks (5.714 ns core, 20 ns fabric):
# - stepped: 300 acquisitions whose read signal's rate is stepped at the entry into phase acquisition, so that
#   phase acquisition starts 1.2% to 1.6% off, beyond the phase loop's lock-in at 15 taps;
# - natural: 2,400 acquisitions from static errors within +-3%, one after each core reset.
# Every acquisition must reach frame lock within LOCK_LIMIT frames of its core reset, the latest lock after a
# core reset with one return (plan, ECO 4), and no return may come after less than 13 frames of tracking.
# With expect_fail the stepped part must fail on acquisitions without frame
# lock, as it does on the 1.3 RTL.
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-build/eco4/rtl}
expect=${2:-}
out=build/unit_acquisition
taps=15
LOCK_LIMIT=117
start=$(date +%s)

if [ "$#" -gt 2 ] || { [ -n "$expect" ] && [ "$expect" != expect_fail ]; }; then
  echo "usage: tests/unit/run_acquisition.sh [RTL_DIR] [expect_fail]"
  exit 1
fi

# RTL SOURCES
case "$rtl" in
  build/eco*/rtl)
    if [ ! -d "$rtl" ]; then
      eco=${rtl#build/}
      eco=${eco%/rtl}
      (unset KIT ECO BUILD RTL; make -s eco-sources ECO="$eco")
    fi
    ;;
esac
if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "FAIL acquisition: no RTL in $rtl"
  exit 1
fi
tag=$(echo "$rtl" | tr -c 'A-Za-z0-9\n' '_')
mkdir -p "$out"

# CHANNEL BITS
if [ ! -s "$out/bits.bin" ] || ! grep -qx "bits 5409600 frames 2800 seed 41" "$out/bits.log" 2>/dev/null; then
  if ! timeout 600 python3 tests/unit/acquisition_bits.py "$out/bits.bin" --frames 2800 --seed 41 \
      > "$out/bits.log" 2>&1; then
    cat "$out/bits.log"
    echo "FAIL acquisition: channel bits"
    exit 1
  fi
fi

# BUILD
if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal -O3 --top-module acquisition_tb -GTAPS=$taps \
    --Mdir "$out/obj_${tag}_$taps" -o acquisition_tb tests/unit/acquisition_tb.sv \
    "$PWD/tests/unit/acquisition_channel.c" "$rtl"/*.sv > "$out/build_${tag}_$taps.log" 2>&1; then
  grep -m 20 "%Error" "$out/build_${tag}_$taps.log"
  echo "FAIL acquisition: build, see $out/build_${tag}_$taps.log"
  exit 1
fi

# RUN
clocks() {
  case $1 in
    1|2) echo "+core_ps=941 +fabric_ps=2500" ;;
    3|4) echo "+core_ps=833 +fabric_ps=2500" ;;
    *) echo "+core_ps=5714 +fabric_ps=20000" ;;
  esac
}
for seed in 1 2 3 4 5 6; do
  timeout 1200 "$out/obj_${tag}_$taps/acquisition_tb" +bits="$out/bits.bin" +seed=$((100 + seed)) $(clocks $seed) \
    +acquisitions=50 +error_span=0.01 +start_low=0.012 +start_high=0.016 +lock_limit=$LOCK_LIMIT \
    > "$out/stepped_${tag}_$seed.log" 2>&1 &
  timeout 1200 "$out/obj_${tag}_$taps/acquisition_tb" +bits="$out/bits.bin" +seed=$((200 + seed)) $(clocks $seed) \
    +acquisitions=400 +error_span=0.03 +lock_limit=$LOCK_LIMIT \
    > "$out/natural_${tag}_$seed.log" 2>&1 &
done
wait

# VERDICT
# Sums of the counts and the worst of the figures over the six processes of a part.
part() {
  name=$1
  logs=$(ls "$out/${name}_${tag}_"[1-6].log)
  if [ "$(grep -l "^PASS acquisition_tb\|^FAIL acquisition_tb" $logs | wc -l)" != 6 ]; then
    echo "FAIL $name: a bench process ended without its verdict"
    return 2
  fi
  cat $logs | awk -v name="$name" '
    $1 == "FIGURE" && ($2 == "acquisitions" || $2 == "locked" || $2 == "failed" || $2 == "returns_to_frequency_acquisition" ||
                       $2 == "handovers_beyond_1_percent" || $2 == "early_returns") { sum[$2] += $3 }
    $1 == "FIGURE" && ($2 == "lock_latest_frames" || $2 == "track_unlocked_longest_frames") { if ($3 > worst[$2]) worst[$2] = $3 }
    $1 == "FIGURE" && $2 == "handover_worst_percent" { a = ($3 < 0) ? -$3 : $3; if (a > worst[$2]) worst[$2] = a }
    END {
      printf "FIGURE %s_acquisitions %d\nFIGURE %s_locked %d\nFIGURE %s_failed %d\n", name, sum["acquisitions"], name, sum["locked"], name, sum["failed"]
      printf "FIGURE %s_returns %d\nFIGURE %s_handovers_beyond_1_percent %d\n", name, sum["returns_to_frequency_acquisition"], name, sum["handovers_beyond_1_percent"]
      printf "FIGURE %s_handover_worst_percent %.3f\nFIGURE %s_lock_latest_frames %.2f\n", name, worst["handover_worst_percent"], name, worst["lock_latest_frames"]
      printf "FIGURE %s_track_unlocked_longest_frames %.2f\n", name, worst["track_unlocked_longest_frames"]
      printf "FIGURE %s_early_returns %d\n", name, sum["early_returns"]
    }'
  if grep -q "^FAIL acquisition_tb" $logs; then
    grep -h "<-\|^ERROR" $logs | head -5 | sed 's/^/     /'
    return 1
  fi
  return 0
}
part stepped
stepped=$?
part natural
natural=$?
echo "INFO $rtl, $taps taps, wall time $(($(date +%s) - start)) s"

if [ "$expect" = expect_fail ]; then
  if [ $stepped = 1 ]; then
    echo "ok   acquisition: $rtl leaves stepped acquisitions without frame lock, as expected"
    exit 0
  fi
  echo "FAIL acquisition: $rtl was expected to leave stepped acquisitions without frame lock"
  exit 1
fi
if [ $stepped = 0 ] && [ $natural = 0 ]; then
  echo "PASS acquisition"
  exit 0
fi
echo "FAIL acquisition: an acquisition without frame lock within $LOCK_LIMIT frames of its core reset, or an early return"
exit 1
