#!/bin/sh
# Estimator unit bench over every case and the synthetic tiles
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-/var/cache/srs/est}
mkdir -p "$build/vectors"
cd "$root"

for case in random stripes edges workload malformed contrast abandon clamp threshold; do
  python3 tb/units/estimator/make_vectors.py "$build/vectors/$case.hex" --case "tests/cases/$case"
done
python3 tb/units/estimator/make_vectors.py "$build/vectors/synthetic.hex"

verilator --binary --timing -j 4 -Wno-fatal --top-module srs_estimator_tb -Mdir "$build/obj" \
  tb/units/estimator/srs_estimator_tb.sv rtl/srs_clock_gate.sv tb/units/control/cells/sg13g2_slgcp_1.sv \
  rtl/srs_fetch.sv rtl/srs_lane.sv rtl/srs_solver.sv > "$build/build.log"

status=0
for case in random stripes edges workload malformed contrast abandon clamp threshold synthetic; do
  echo "== $case"
  "$build/obj/Vsrs_estimator_tb" +vectors="$build/vectors/$case.hex" > "$build/$case.log" 2>&1 || true
  grep -E "MISMATCH|FIGURE|checks" "$build/$case.log" || true
  grep -q "^BENCH PASS" "$build/$case.log" || status=1
done
exit $status
