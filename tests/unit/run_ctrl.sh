#!/usr/bin/env bash
# Unit benches of the ingress, sequencer, ring node and crossings, and the top-level smoke bench
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/ctrl/unit}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

rtl=("$root"/rtl/amc_pkg.sv)
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/amc_pkg.sv" ] || rtl+=("$file")
done
macros=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$root/tb/models/sg13g2_slgcp_1.v")

failed=0

run_bench() {
  local top=$1
  shift
  local dir="$build/$top"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "$top" \
      --Mdir "$dir/obj" "$@" >"$dir/build.log" 2>&1; then
    echo "FAIL $top: build, see $dir/build.log"
    failed=1
    return
  fi
  timeout 600 "$dir/obj/V$top" >"$dir/run.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$dir/run.log" && ! grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "PASS $top"
  else
    echo "FAIL $top: exit $status, see $dir/run.log"
    grep -m 5 'FAIL' "$dir/run.log"
    failed=1
  fi
}

run_bench ingress_tb "$root/rtl/amc_pkg.sv" "$root/rtl/amc_reset_sync.sv" "$root/rtl/amc_ingress.sv" \
  "$root/tb/unit/ingress_tb.sv"
run_bench seq_tb "$root/rtl/amc_pkg.sv" "$root/rtl/amc_sequencer.sv" "$root/tb/unit/seq_tb.sv"
run_bench ring_tb "$root/rtl/amc_pkg.sv" "$root/rtl/amc_sync.sv" "$root/rtl/amc_reset_sync.sv" \
  "$root/rtl/amc_ring_node.sv" "$root/rtl/amc_core_link.sv" "$root/tb/unit/ring_tb.sv"
run_bench top_smoke_tb "${rtl[@]}" "${macros[@]}" "$root/tb/unit/top_smoke_tb.sv"

exit $failed
