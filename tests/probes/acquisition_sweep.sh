#!/bin/sh
# Measurement of the acquisition figures of the plan (ECO 4) on an RTL, with the acquisition bench
# (tests/unit/acquisition_tb.sv); not part of CI.
#
#   tests/probes/acquisition_sweep.sh RTL_DIR TAPS [PROCESSES]
#
# lock-in: phase acquisition started 0.4% to 2.0% off in bands of 0.2% (the read signal's rate stepped at the
#   first entry into phase acquisition after a core reset), 4 x 60 acquisitions a band on the ASAP7 1.0625 GHz
#   clocks; an acquisition whose first attempt does not reach frame lock returns to FREQ_ACQ (1.4) or stays
#   in TRACK (1.3, counted at the 80-frame limit).
# natural: 12 x 200 acquisitions from +-3%, on the three clock sets.
set -u
cd "$(dirname "$0")/../.."
rtl=$1
taps=$2
procs=${3:-4}
out=build/probe_acquisition
tag=$(echo "$rtl" | tr -c 'A-Za-z0-9\n' '_')_$taps
mkdir -p "$out"
[ -s build/unit_acquisition/bits.bin ] || python3 tests/unit/acquisition_bits.py build/unit_acquisition/bits.bin \
  --frames 2800 --seed 41 > build/unit_acquisition/bits.log
verilator --binary --timing -j 4 -Wno-fatal -O3 --top-module acquisition_tb -GTAPS=$taps --Mdir "$out/obj_$tag" \
  -o tb tests/unit/acquisition_tb.sv "$PWD/tests/unit/acquisition_channel.c" "$rtl"/*.sv > "$out/build_$tag.log" 2>&1 \
  || { echo "FAIL build"; exit 1; }

run() {   # name args...: $procs processes in parallel, seeds 1..$procs
  name=$1; shift
  for s in $(seq 1 $procs); do
    timeout 3000 "$out/obj_$tag/tb" +bits=build/unit_acquisition/bits.bin +seed=$((s * 7919)) "$@" \
      > "$out/${tag}_${name}_$s.log" 2>&1 &
  done
  wait
}

echo "lock-in, $taps taps, $rtl: start error band, acquisitions, first attempt without frame lock, latest lock (frames)"
for band in "0.004 0.006" "0.006 0.008" "0.008 0.010" "0.010 0.012" "0.012 0.014" "0.014 0.016" "0.016 0.020"; do
  set -- $band
  run "band_$1" +acquisitions=$((240 / procs)) +error_span=0.01 +start_low=$1 +start_high=$2 +lock_limit=120
  cat "$out/${tag}_band_$1_"*.log | awk -v lo=$1 -v hi=$2 '
    $1 == "ACQ" && $2 ~ /^[0-9]+$/ { n++; if ($6 == "none" || $7 + 0 > 0) bad++; if ($6 != "none" && $6 + 0 > late) late = $6 + 0 }
    END { printf "BAND %.1f-%.1f%% %d %d (%.1f%%) %.1f\n", 100 * lo, 100 * hi, n, bad, 100 * bad / n, late }'
done

echo "natural, $taps taps: acquisitions, locked, returns, hand-over beyond 0.8% and 1.0%, worst, latest lock"
for s in 1 2 3 4 5 6 7 8 9 10 11 12; do
  case $s in
    1|2|3|4) clocks="+core_ps=941 +fabric_ps=2500" ;;
    5|6|7|8) clocks="+core_ps=833 +fabric_ps=2500" ;;
    *) clocks="+core_ps=5714 +fabric_ps=20000" ;;
  esac
  timeout 3000 "$out/obj_$tag/tb" +bits=build/unit_acquisition/bits.bin +seed=$((s * 104729)) $clocks \
    +acquisitions=200 +error_span=0.03 +lock_limit=120 > "$out/${tag}_natural_$s.log" 2>&1 &
  [ $((s % procs)) = 0 ] && wait
done
wait
cat "$out/${tag}_natural_"*.log | awk '
  $1 == "ACQ" && $2 ~ /^[0-9]+$/ { n++; h = $4 + 0; a = (h < 0) ? -h : h; if (a > 0.8) b8++; if (a > 1.0) b10++; if (a > w) w = a
                                   s += h; ss += h * h
                                   if ($6 == "none") none++; else { locked++; if ($6 + 0 > late) late = $6 + 0; if ($7 + 0 == 0 && $6 + 0 > late1) late1 = $6 + 0 }
                                   r += $7 }
  END { printf "NATURAL %d locked %d returns %d beyond0.8 %d beyond1.0 %d worst %.3f mean %.3f rms %.3f latest %.1f latest_without_return %.1f\n",
        n, locked, r, b8, b10, w, s / n, sqrt(ss / n), late, late1 }'
