#!/bin/sh
# ===========================================================================
# run.sh  Build the xtc_top testbench and run every test
# ===========================================================================

set -e

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/tb}
DESIGN=${DESIGN:-designs/xtc_top.json}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

cd "$ROOT"
mkdir -p "$BUILD"

RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")
RUNS=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
TESTS=${TESTS:-$(echo "$RUNS" | sed 's/^+test=\([^ ]*\).*/\1/')}

# Build
# The standard-cell file carries UDPs and specify blocks that Verilator only
# warns about, so warnings are not fatal here.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module xtc_tb -Mdir "$BUILD/obj" -o xtc_tb \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  tb/sram_model.v \
  $RTL model/xtc_model.sv tb/xtc_tb.sv > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }

# Runs
# Plusargs can hold instance names with brackets, so globbing is off.
set -f
status=0
for test in $TESTS; do
  plusargs=$(echo "$RUNS" | grep "^+test=$test\( \|$\)" || echo "+test=$test")
  start=$(date +%s.%N)
  "$BUILD/obj/xtc_tb" $plusargs $PLUSARGS +seed=1 +period_ns=7.5 > "$BUILD/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v "^- " "$BUILD/$test.log" | tail -n 1)
  if grep -q "BENCH FAIL" "$BUILD/$test.log" || [ "$verdict" != "BENCH PASS" ]; then
    verdict="BENCH FAIL"
    status=1
  fi
  printf '%-12s %-10s %6.1f s\n' "$test" "$verdict" "$seconds"
done
exit $status
