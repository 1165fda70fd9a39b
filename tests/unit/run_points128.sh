#!/usr/bin/env bash
# Top-level testbench on the RTL built at FFT_POINTS = 128, runs spectral_128 and line_128
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${UNIT_BUILD:+$UNIT_BUILD/points128}
out=${out:-build/points128/unit}
mkdir -p "$out"

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "run_points128: $tool not found"; exit 1; }
done
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${macros[@]}" tb/models/sg13g2_slgcp_1.v tb/kiviuq_amc_tb.sv; do
  [[ -f $file ]] || { echo "run_points128: missing $file"; exit 1; }
done

# Package at 128 points, in place of rtl/amc_pkg.sv in the file list of design.json
sed "s/localparam int FFT_POINTS = 256;/localparam int FFT_POINTS = 128;/" rtl/amc_pkg.sv > "$out/amc_pkg.sv"
if ! grep -q "localparam int FFT_POINTS = 128;" "$out/amc_pkg.sv"; then
  echo "run_points128: could not set FFT_POINTS"
  exit 1
fi
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ ${#rtl[@]} -lt 2 || ${rtl[0]} != rtl/amc_pkg.sv ]]; then
  echo "run_points128: unexpected file list in design.json"
  exit 1
fi
rtl[0]=$out/amc_pkg.sv

# RANDOM_SPECTRA fills both spectrum macros with random words at power-up.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRANDOM_SPECTRA --timescale 1ns/1ps \
  --top-module kiviuq_amc_tb -Mdir "$out/obj" "${rtl[@]}" "${macros[@]}" tb/models/sg13g2_slgcp_1.v \
  tb/kiviuq_amc_tb.sv > "$out/build.log" 2>&1 || { echo "run_points128: build failed, see $out/build.log"; exit 1; }

# The seed fixes those words along with the bench's other draws.
failed=0
for test in spectral_128 line_128; do
  log=$out/$test.log
  timeout 300 "$out/obj/Vkiviuq_amc_tb" +test=$test +verilator+seed+1 > "$log" 2>&1
  status=$?
  grep -E "^case |^ERROR|^BENCH" "$log" | head -40
  if [[ $status -eq 0 && $(grep -c '^BENCH PASS$' "$log") == 1 ]] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log"; then
    echo "run_points128: pass $test"
  else
    echo "run_points128: FAIL $test (exit $status, $log)"
    failed=1
  fi
done

exit $failed
