#!/usr/bin/env bash
# ===========================================================================
# xcheck.sh : four-state Icarus run of the RTL after reset
# ===========================================================================
# Usage: scripts/xcheck.sh [RTL_DIR] (default rtl). Exits non-zero unless the
# bench prints XCHECK PASS.
set -uo pipefail
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=build/xcheck
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog missing"; exit 1; }

files=("$rtl/kgmp_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */kgmp_pkg.sv ]] || files+=("$file")
done

# The clock gate cell needs a model; the behavioural one of the testbench
# stands in for the kit's.
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s kgmp_xcheck_tb "${files[@]}" \
     sim/macros/*.sv tb/cells/*.sv tests/xcheck/kgmp_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry\|warning" "$out/compile.log" | head -20
  echo "XCHECK FAIL: the RTL does not compile"
  exit 1
fi
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
grep "^XCHECK" "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
