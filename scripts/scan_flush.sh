#!/usr/bin/env bash
# ===========================================================================
# scan_flush.sh : shift simulation through every scan chain
# ===========================================================================
# Usage: scripts/scan_flush.sh [DATABASE.odb | NETLIST.v] [OUT_DIR]
# The default input is build/flow/place.odb and the default folder
# build/scan/<input name>. Exits non-zero unless every chain passes.
set -uo pipefail
cd "$(dirname "$0")/.."
input=${1:-build/flow/place.odb}
name=$(basename "${input%.*}")
out=${2:-build/scan/$name}
threads=${SCAN_THREADS:-4}

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in python3 verilator timeout; do
  command -v $tool >/dev/null || fail "$tool missing"
done
[[ -f $input ]] || fail "no database or netlist at $input"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the cell libraries cannot be found"
libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in L R SL; do
    for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*; do
      [[ -f $lib ]] || fail "no Liberty file for ${group} ${vt}VT"
      libs+=("$lib")
    done
  done
done
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

netlist=$out/netlist.v
if [[ $input == *.odb ]]; then
  command -v openroad >/dev/null || fail "openroad missing"
  SCAN_DB=$input SCAN_NETLIST=$netlist timeout 600 openroad -no_init -no_splash -threads "$threads" \
    -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || fail "write_verilog failed, see $out/netlist.log"
else
  cp "$input" "$netlist"
fi
[[ -s $netlist ]] || fail "empty netlist"

# ---------------------------------------------------------------------------
# Cell models and chain trace
# ---------------------------------------------------------------------------

macros=(sim/macros/*.sv)
provided=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${macros[@]}")
python3 scripts/scan_cells.py "$netlist" "$out/cells.v" "$out/cells.json" \
  --provided $provided --libs "${libs[@]}" || fail "no cell models"

python3 scripts/scan_chains.py trace "$netlist" "$out/cells.json" "$out/chains.txt" | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
[[ -s $out/chains.txt ]] || fail "the chain trace wrote nothing"
bound=$(awk '/^scan_flops/ {print $2}' "$out/chains.txt")
(( bound > 0 )) || fail "the netlist has no scan flop"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Lint warnings of a generated netlist are expected; errors still stop the build.
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --top-module kgmp_scan_flush_tb -GBOUND="$bound" --Mdir "$out/obj" \
  -j "$threads" --build-jobs "$threads" \
  "$out/cells.v" "${macros[@]}" "$netlist" tests/scan/kgmp_scan_flush_tb.sv \
  > "$out/build.log" 2>&1 || fail "Verilator build failed, see $out/build.log"
built=$SECONDS

timeout 900 "$out/obj/Vkgmp_scan_flush_tb" > "$out/run.log" 2>&1
status=$?
(( status == 0 )) || fail "the simulation ended with status $status, see $out/run.log"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

python3 scripts/scan_chains.py check "$out/chains.txt" "$out/run.log" | tee "$out/result.txt"
checked=${PIPESTATUS[0]}
echo "scan flush: build $((built - start)) s, simulation $((SECONDS - built)) s, results in $out"
(( traced == 0 )) || fail "the chain trace found faults (above)"
(( checked == 0 )) || fail "chains differ (above)"
