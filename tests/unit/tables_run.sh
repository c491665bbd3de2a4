#!/bin/sh
# Start coefficient and fraction table bench
set -e
cd "$(dirname "$0")/../.."
out=${TABLES_OUT:-build/tables/unit}
rtl=${TABLES_RTL:-rtl}
mkdir -p "$out"

# Build and run the bench on the tables in $1, and report the bench's verdict in the exit code
run_bench() {
  echo "building the bench on $1"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tables_tb -Mdir "$2/obj" -o tables_tb \
    -GQUOTIENT_BITS="$(cat "$out/quotient_bits.txt")" \
    tests/unit/tables_tb.sv "$1"/rx_notch_rom.sv "$1"/rx_detector_fraction.sv \
    > "$2/build.log" 2>&1 || { tail -30 "$2/build.log"; echo "TABLES FAIL: build"; exit 1; }
  echo "reading every entry"
  "$2/obj/tables_tb" +verilator+quiet +cases="$out" | tee "$2/run.log"
  grep -q "^TABLES PASS" "$2/run.log" && ! grep -q "^TABLES FAIL" "$2/run.log"
}

echo "generating expected entries"
python3 tests/unit/tables_cases.py "$out"

if [ "$1" != "fault" ]; then
  run_bench "$rtl" "$out"
  exit $?
fi

# Read fraction code 8 as -8/16 in the start table, as the first draft did; the bench must then fail
fault="$out/fault"
mkdir -p "$fault/rtl"
cp "$rtl"/rx_notch_rom.sv "$rtl"/rx_detector_fraction.sv "$fault/rtl/"
python3 - "$fault/rtl/rx_notch_rom.sv" <<'PYTHON'
import math
import sys
path = sys.argv[1]
text = open(path).read()
for b in range(32):
    angle = 2 * math.pi * (b - 16 - 0.5) / 256
    real = math.floor(16384 * math.cos(angle) + 0.5)
    imaginary = math.floor(16384 * math.sin(angle) + 0.5)
    entry = f"      9'd{16 * b + 8}: begin\n"
    start = text.index(entry) + len(entry)
    end = text.index("      end\n", start)
    text = text[:start] + (f"        coefficient_re = {'-' if real < 0 else ''}16'sd{abs(real)};\n"
                           f"        coefficient_im = {'-' if imaginary < 0 else ''}16'sd{abs(imaginary)};\n") + text[end:]
open(path, "w").write(text)
PYTHON
if run_bench "$fault/rtl" "$fault"; then
  echo "TABLES FAIL: the bench passed code 8 read as -8/16"
  exit 1
fi
echo "tables fault: the bench rejected code 8 read as -8/16"
