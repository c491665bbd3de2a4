#!/bin/sh
# Detector unit bench
set -e
cd "$(dirname "$0")/../.."
out=${DETECTOR_OUT:-build/detector/unit}
rtl=${DETECTOR_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Build and run the bench on the detector RTL in $1, and report the bench's verdict in the exit code
run_bench() {
  echo "building the bench on $1"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module detector_tb -Mdir "$2/obj" -o detector_tb \
    tests/unit/detector_tb.sv "$1"/rx_detector*.sv rtl/rx_sram_2p_256x32.sv rtl/rx_sram_1p_256x64.sv \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$2/build.log" 2>&1 || { tail -30 "$2/build.log"; echo "DETECTOR FAIL: build"; exit 1; }
  echo "running $windows windows"
  "$2/obj/detector_tb" +verilator+quiet +cases="$out" +windows="$windows" | tee "$2/run.log"
  grep -q "^DETECTOR PASS" "$2/run.log" && ! grep -q "^DETECTOR FAIL\|^ERROR" "$2/run.log"
}

echo "generating cases"
python3 tests/unit/detector_cases.py "$out"
windows=$(wc -l < "$out/cases.txt")

if [ "$1" != "fault" ]; then
  run_bench "$rtl" "$out"
  exit $?
fi

# Give the half-bin tie +7/16 in place of +8/16; the tie window must then fail
fault="$out/fault"
mkdir -p "$fault/rtl"
cp "$rtl"/rx_detector*.sv "$fault/rtl/"
sed -i "s/fraction = 4'd8;/fraction = 4'd7;/" "$fault/rtl/rx_detector_fraction.sv"
grep -q "fraction = 4'd7;" "$fault/rtl/rx_detector_fraction.sv" && ! grep -q "fraction = 4'd8;" "$fault/rtl/rx_detector_fraction.sv" \
  || { echo "DETECTOR FAIL: the fault was not applied"; exit 1; }
if run_bench "$fault/rtl" "$fault"; then
  echo "DETECTOR FAIL: the bench passed a half-bin tie at +7/16"
  exit 1
fi
echo "detector fault: the bench rejected a half-bin tie at +7/16"
