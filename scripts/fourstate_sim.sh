#!/usr/bin/env bash
# Four-state gate-level simulation after reset, in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOURSTATE_WORK:-$root/build/fourstate}
limit=${FOURSTATE_TIMEOUT:-900}
netlist=$root/build/flow/results/ihp-sg13g2/kiviuq_amc/base/1_2_yosys.v

# A netlist or a database, plusargs for the testbench, --drop-reset to tie one flop's reset high in a
# copy, which the check must reject, and --fill-seed to start some unreset storage at known values
drop=""
fill_seed=""
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --drop-reset) drop=$2; shift 2 ;;
    --fill-seed) fill_seed=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) netlist=$1; shift ;;
  esac
done

fail() {
  echo "FAIL $1 $2"
  echo "fourstate_sim: failed"
  exit 1
}

case $fill_seed in
  "" | *[!0-9]*) [ -z "$fill_seed" ] || fail fill_seed "the seed must be a whole number, not $fill_seed" ;;
esac

mkdir -p "$work"
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "${sram_models[@]}"; do
  [ -f "$file" ] || fail models "$file does not exist"
done
command -v iverilog > /dev/null || fail tools "iverilog is not installed"

# Cell models
# Icarus rejects the kit's specify blocks, and without them the timing-check copies of the inputs
# (delayed_*) are undriven, so the blocks are removed and the copies replaced by the inputs. Flop and
# latch outputs get 100 ps, because with zero delay a flop behind a clock gate or tree buffer can
# take the new value of a flop on the ungated clock.
awk '
  /^[ \t]*specify/ { skip = 1 }
  skip && /endspecify/ { skip = 0; next }
  skip { next }
  /^[ \t]*wire delayed_/ { next }
  { gsub(/delayed_/, ""); print }
' "$stdcell/sg13g2_stdcell.v" | sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' > "$work/cells.v"
cp "$stdcell/sg13g2_udp.v" "$work/udp.v"

# Netlist
start=$SECONDS
case $netlist in
  *.odb)
    [ -f "$netlist" ] || fail netlist "$netlist does not exist"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
    timeout "$limit" openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail netlist "writing the netlist from $netlist failed (see $work/write_netlist.log)"
    source_netlist=$work/netlist.v
    ;;
  *)
    [ -f "$netlist" ] || fail netlist "$netlist does not exist"
    source_netlist=$netlist
    ;;
esac
echo "netlist: $netlist"

if [ -n "$drop" ]; then
  DROP=$drop awk '
    BEGIN { target = ENVIRON["DROP"] }
    $1 ~ /^sg13g2_/ && ($2 == target || $2 == "\\" target) { inside = 1 }
    inside && /RESET_B\(/ { sub(/RESET_B\([^)]*\)/, "RESET_B(1'"'"'b1)"); inside = 0; changed++ }
    inside && /\);/ { inside = 0 }
    { print }
    END { exit changed == 1 ? 0 : 1 }
  ' "$source_netlist" > "$work/netlist_dropped.v" || fail drop_reset "no single flop $drop with a reset pin"
  source_netlist=$work/netlist_dropped.v
  echo "netlist: reset of $drop tied high in $source_netlist"
fi

# Known start of the FFT, the estimator's sums, the ring fitter's placement and the phase sums
# The gate models keep an unknown where a reconvergent cone of the FFT, the first clear of the spectral
# total or moment, the ring fitter's first load of place_radius, or the clear of bit 19 of the six phase
# sums, is known in the RTL, so with --fill-seed the unreset flops there and the words of both FFT delay
# memories start at random known values drawn from the seed. A flop's hold path and its clear meet as x
# and !x on one cell, which the models cannot resolve. The phase sums clear at start through an adder cone
# that still reads old_low and product_low, and a SAT proof in yosys gives D = 0 with the start at 1 for
# every value of the other inputs, on all 240 sum bits. Those inputs are clocked through reset, so the
# sums and their old halves, the multiplier pipeline with its read counters and the phase histogram's read
# register are filled, and the divider is not. With them +classify on the ECO database of signoff-07 read
# all 17 results known and equal to the RTL's on seeds 1 and 2. Every other flop and word stays unknown.
# The flops are held at their values by the set or clear of the kit's own flop primitive until 100 ns, and
# the memory words are written then. An edge of a gated clock whose enable is still unknown would make a
# flop unknown again, and the last gated clock is known about 50 ns after time zero. The bench holds reset
# from 1 ns to 401 ns, so the flops that are cleared in reset still see 40 clk edges.
if [ -n "$fill_seed" ]; then
  SEED=$fill_seed awk '
    function emit(  net, value) {
      net = ""
      if (match(instance, /\.RESET_B\([^)]*\)/)) net = substr(instance, RSTART + 9, RLENGTH - 10)
      gsub(/[ \t]/, "", net)
      if ((net in tie_high) && (name ~ /^u_fft\./ || name ~ /^u_spectral\.(total|word_high|moment)\[/ ||
          name ~ /^u_spectral\.total_carry(\$|$)/ || name ~ /^u_ring_fit\.(half_step|place_radius)\[/ ||
          name ~ /^u_phase_stat\.(sum\[|old_low|old_high|high_carry|high_negative)/ ||
          name ~ /^u_phase_stat\.(read_step|rd_addr|mac_(bin|step)_[12])/ ||
          name ~ /^u_phase_stat\.(operand|part|row|pair|product)_(a|b|low|high|carry|top|negative|step|[0-3])/ ||
          name ~ /^u_hist\.u_hist_phase\.b_rdata\[/)) {
        value = rand() < 0.5 ? 0 : 1
        sub(/sg13g2_dfrbpq_[0-9]+/, "fill_dfrbpq #(.START(1'"'"'b" value "))", instance)
        sub(/sg13g2_sdfrbpq_[0-9]+/, "fill_sdfrbpq #(.START(1'"'"'b" value "))", instance)
        flops++
      }
      print instance
    }

    BEGIN { srand(ENVIRON["SEED"]) }

    FNR == NR {
      if (match($0, /\.L_HI\([^)]*\)/)) {
        net = substr($0, RSTART + 6, RLENGTH - 7)
        gsub(/[ \t]/, "", net)
        tie_high[net] = 1
      }
      next
    }

    cell == "" && $1 ~ /^sg13g2_s?dfrbpq_[0-9]+$/ {
      cell = $1
      name = $2
      sub(/^\\/, "", name)
      instance = $0
      if (/\);/) { emit(); cell = "" }
      next
    }
    cell != "" {
      instance = instance "\n" $0
      if (/\);/) { emit(); cell = "" }
      next
    }

    $1 == "RM_IHPSG13_2P_256x32_c2_bm_bist" && $2 ~ /^\\?u_fft\.u_delay(64|128)\.u_macro$/ {
      memory[++memories] = $2
    }

    /^[ \t]*endmodule/ && pending < memories {
      print "  initial begin"
      print "    #100;"
      for (entry = pending + 1; entry <= memories; entry++) {
        for (word = 0; word < 256; word++) {
          printf "    %s .i_SRAM_2P_behavioral_bm_bist.mem_arr[%d] = 32'"'"'h", memory[entry], word
          for (byte = 0; byte < 4; byte++) printf "%02x", int(rand() * 256)
          print ";"
          words++
        }
      }
      print "  end"
      pending = memories
    }

    { print }

    END {
      print ""
      print "`timescale 1ns/1ps"
      print "module fill_dfrbpq (Q, CLK, D, RESET_B);"
      print "  parameter START = 1'"'"'b0;"
      print "  output Q;"
      print "  input CLK, D, RESET_B;"
      print "  reg notifier;"
      print "  reg start;"
      print "  wire state;"
      print "  initial begin"
      print "    start = 1'"'"'b1;"
      print "    #100 start = 1'"'"'b0;"
      print "  end"
      print "  if (START) ihp_dff_s set_start (state, notifier, CLK, D, start, 1'"'"'b0);"
      print "  else ihp_dff_r clear_start (state, notifier, CLK, D, start, 1'"'"'b0);"
      print "  buf #0.1 (Q, state);"
      print "endmodule"
      print ""
      print "module fill_sdfrbpq (Q, CLK, D, RESET_B, SCD, SCE);"
      print "  parameter START = 1'"'"'b0;"
      print "  output Q;"
      print "  input CLK, D, RESET_B, SCD, SCE;"
      print "  wire data;"
      print "  ihp_mux2 scan_select (data, D, SCD, SCE);"
      print "  fill_dfrbpq #(.START(START)) state (Q, CLK, data, RESET_B);"
      print "endmodule"
      printf "%d %d\n", flops, words > "/dev/stderr"
      exit (flops > 0 && memories == 2 && pending == 2) ? 0 : 1
    }
  ' "$source_netlist" "$source_netlist" > "$work/netlist_filled.v" 2> "$work/fill.log" \
    || fail fill_seed "the flops to fill or the two FFT delay memories were not found (see $work/fill.log)"
  read -r filled_flops filled_words < "$work/fill.log"
  source_netlist=$work/netlist_filled.v
  echo "netlist: $filled_flops unreset flops and $filled_words memory words start known (seed $fill_seed) in $source_netlist"
fi

# Build
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -o "$work/fourstate.vvp" \
  "$root/tb/fourstate/kiviuq_amc_fourstate_tb.sv" "$source_netlist" "$work/cells.v" "$work/udp.v" "${sram_models[@]}" \
  > "$work/build.log" 2>&1 || fail build "iverilog failed or timed out (see $work/build.log)"
built=$SECONDS

# Run
set +e
timeout "$limit" vvp -n "$work/fourstate.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
set -e
finished=$SECONDS
grep -E '^(PASS|FAIL|latency|first unknown|result register|signature)' "$work/run.log" || true
echo "time: build $((built - start)) s, simulation $((finished - built)) s"

[ $status -eq 0 ] || fail run "vvp ended with status $status (124 is the time limit; see $work/run.log)"
grep -q '^fourstate: ' "$work/run.log" || fail run "the bench ended without its summary line"
for item in reset ring_id ring_status ring_write latency ring_id_late out_valid out_sync out_frame scan_out \
    ring_out_valid control_changes out_data ring_out_data; do
  grep -qE "^(PASS|FAIL) $item " "$work/run.log" || fail "$item" "no verdict in the run"
done
if grep -q '^FAIL ' "$work/run.log"; then
  echo "fourstate_sim: failed"
  exit 1
fi
echo "fourstate_sim: passed"
