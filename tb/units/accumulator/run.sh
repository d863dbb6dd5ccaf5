#!/bin/sh
# Accumulation unit bench: model vectors, then the bench's own random tiles under backpressure
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-/var/cache/srs/units/accumulator}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

python3 tb/units/accumulator/make_vectors.py "$build/vectors"

# The reference loops of the bench unroll into a 32 MB C++ file that takes a quarter of an hour to compile,
# so unrolling is held to four iterations.
verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_accumulator -Mdir "$build/obj" -DFUNCTIONAL \
  tb/units/control/kit_models.vlt \
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  tb/units/control/cells/sg13g2_dfrbpq_1.sv tb/units/control/cells/sg13g2_slgcp_1.sv rtl/srs_clock_gate.sv \
  rtl/srs_sram_2p256x32.sv rtl/srs_bank.sv rtl/srs_splat.sv rtl/srs_divider.sv rtl/srs_normalizer.sv \
  tb/units/accumulator/tb_accumulator.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
for run in "vectors +vectors=$build/vectors" "random +seed=1" "stripes +seed=2 +pattern=1 +ready=30" \
           "full_ready +seed=3 +ready=100"; do
  name=${run%% *}
  arguments=${run#* }
  echo "== $name"
  "$build/obj/Vtb_accumulator" $arguments > "$build/$name.log" 2>&1 || true
  grep -E "^tile|BENCH|Assertion" "$build/$name.log" | head -12
  grep -q "^BENCH PASS" "$build/$name.log" || status=1
done
exit $status
