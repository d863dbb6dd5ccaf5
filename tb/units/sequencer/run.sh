#!/bin/sh
# Build and run the sequencer unit testbench, one run per test name given (default: all)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-/var/cache/srs/seq/tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing -j 4 --top-module srs_sequencer_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build" -o srs_sequencer_tb \
  "$root/tb/units/control/kit_models.vlt" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$root/tb/units/control/cells/sg13g2_dfrbpq_1.sv" "$root/tb/units/control/cells/sg13g2_slgcp_1.sv" \
  "$root/rtl/srs_clock_gate.sv" \
  "$root/rtl/srs_sram_1p256x48.sv" "$root/rtl/srs_tile_buffer.sv" \
  "$root/rtl/srs_input.sv" "$root/rtl/srs_sequencer.sv" \
  "$root/tb/units/sequencer/srs_sequencer_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

tests=${*:-"workload malformed stalls mbist mbist_edge reset error_carry"}
status=0
for test in $tests; do
  "$build/srs_sequencer_tb" +test="$test" +seed=1 > "$build/$test.log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$test.log" | tail -1)
  echo "$test: ${verdict:-no verdict}"
  grep -E "FIGURE|ERROR|^tiles |Assertion" "$build/$test.log" | head -12
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
