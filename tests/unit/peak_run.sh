#!/bin/sh
# Peak pick and fraction unit bench
set -e
cd "$(dirname "$0")/../.."
out=${PEAK_OUT:-build/peak/unit}
rtl=${PEAK_RTL:-rtl}
mkdir -p "$out"

# Build and run the bench on the RTL in $1, and report the bench's verdict in the exit code
run_bench() {
  echo "building the bench on $1"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module peak_tb -Mdir "$2/obj" -o peak_tb \
    tests/unit/peak_tb.sv "$1"/rx_detector_peak.sv "$1"/rx_detector_fraction.sv \
    > "$2/build.log" 2>&1 || { tail -30 "$2/build.log"; echo "PEAK FAIL: build"; exit 1; }
  echo "running the trials"
  "$2/obj/peak_tb" +verilator+quiet +cases="$out" | tee "$2/run.log"
  grep -q "^PEAK PASS" "$2/run.log" && ! grep -q "^PEAK FAIL" "$2/run.log"
}

echo "generating trials"
python3 tests/unit/peak_cases.py "$out"

if [ "$1" != "fault" ]; then
  run_bench "$rtl" "$out"
  exit $?
fi

# Divide the level difference by a constant in place of 2 L0 - L- - L+, as a table on the level
# differences would; the averaged revisits must then fail
fault="$out/fault"
mkdir -p "$fault/rtl"
cp "$rtl"/rx_detector_peak.sv "$rtl"/rx_detector_fraction.sv "$fault/rtl/"
sed -i 's/^\(    assign divisor = \).*;/\19'"'"'d64;/' "$fault/rtl/rx_detector_peak.sv"
grep -q "assign divisor = 9'd64;" "$fault/rtl/rx_detector_peak.sv" || { echo "PEAK FAIL: the fault was not applied"; exit 1; }
if run_bench "$fault/rtl" "$fault"; then
  echo "PEAK FAIL: the bench passed an estimate from the level difference alone"
  exit 1
fi
echo "peak fault: the bench rejected an estimate from the level difference alone"
