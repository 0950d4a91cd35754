#!/usr/bin/env bash
# ===========================================================================
# power_window.sh : bench activity of the workload and idle runs
# ===========================================================================
# Usage: scripts/power_window.sh OUT_DIR [build|run]. Writes
# OUT_DIR/{workload,idle}.{saif,log}.
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
step=${2:-run}
threads=${POWER_THREADS:-3}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "power_window: FAIL, verilator missing"; exit 1; }

# ---------------------------------------------------------------------------
# Bench with SAIF output
# ---------------------------------------------------------------------------

# The bench is built as sign-off builds it, under a top that dumps the
# window. Arrays up to 64 entries are traced, so that the crossing-FIFO
# side memory counts as flops.
if [[ $step == build ]]; then
  mapfile -t files < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))') || {
    echo "power_window: FAIL, design.json unreadable"; exit 1; }
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --trace-saif --trace-max-array 64 -j "$threads" \
       --top-module kgmp_power_window --Mdir "$out/obj" -o power_bench \
       sim/macros/*.sv tb/cells/*.sv "${files[@]}" tests/power/kgmp_power_window.sv \
       > "$out/build.log" 2>&1; then
    grep -E "%Error|error:" "$out/build.log" | head -20
    echo "power_window: FAIL, the bench does not build"
    exit 1
  fi
  echo "power_window: built $out/obj/power_bench"
  exit 0
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

[[ -x $out/obj/power_bench ]] || { echo "power_window: FAIL, no bench in $out/obj"; exit 1; }
for run in workload idle; do
  rm -f "$out/$run.saif" "$out/$run.log"
  timeout 600 "$out/obj/power_bench" +verilator+seed+1 +test=$run +period_ns=1 \
    +saif="$out/$run.saif" > "$out/$run.log" 2>&1
  window=$(grep "^POWER WINDOW" "$out/$run.log")
  echo "$run: $window"
  if [[ $window != "POWER WINDOW "*" ns" || ! -s $out/$run.saif ]]; then
    echo "power_window: FAIL, run $run gave no window or no activity file"
    exit 1
  fi
done
