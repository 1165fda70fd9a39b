#!/usr/bin/env bash
# Unit bench of amc_fft_twiddle at every size that amc_fft uses; exits non-zero on any miss.
# Usage: tests/unit/run_twiddle.sh [twiddle source, rtl/amc_fft_twiddle.sv by default]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source=${1:-rtl/amc_fft_twiddle.sv}
out=${UNIT_BUILD:+$UNIT_BUILD/twiddle}
out=${out:-build/twiddle/unit}
mkdir -p "$out"

if [[ ! -f $source ]]; then
  echo "run_twiddle: missing $source"
  exit 1
fi

python3 tests/unit/twiddle_vectors.py "$out/vectors"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module twiddle_tb -Mdir "$out/bench" \
  rtl/amc_fft_cosine.sv rtl/amc_fft_cosine_table.sv rtl/amc_fft_csa.sv rtl/amc_fft_adder.sv "$source" \
  tb/unit/twiddle_tb.sv > "$out/build.log" 2>&1 || {
  echo "run_twiddle: bench failed to build, see $out/build.log"
  exit 1
}

log=$out/twiddle.log
timeout 120 "$out/bench/Vtwiddle_tb" "+vectors=$out/vectors" > "$log" 2>&1 || true
grep "^twiddle " "$log" || true
if grep -q "^UNIT PASS twiddle " "$log" && ! grep -q -e "^MISMATCH" -e "^UNIT FAIL" -e "%Error" -e "amc_fft_twiddle:" "$log"; then
  grep "^UNIT PASS" "$log"
  echo "run_twiddle: PASS"
else
  grep -m 10 -e "^MISMATCH" -e "^UNIT FAIL" -e "%Error" -e "amc_fft_twiddle:" "$log" || echo "run_twiddle: no result line in $log"
  echo "run_twiddle: FAIL"
  exit 1
fi
