#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

runs=(workload capacity short_chirps stalls frame_gap overflow regs bist corner reset_core reset_adc_reg reset_all)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
folder=${BENCH_DIR:-build/bench}
design_file=${DESIGN:-designs/rim_top_125.json}
period=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"))' "$design_file")
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# FILE LIST
mapfile -t design < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' "$design_file")
mapfile -t bench < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' "$design_file")
if [ -z "${design[*]}" ]; then
  design=(rtl/rim_pkg.sv $(ls rtl/*.sv | grep -v rim_pkg.sv))
fi
if [ -z "${bench[*]}" ]; then
  bench=(tb/*.sv)
fi
# The sign-off command supplies the clock gate's model itself; here it is
# ours, or the one that GATE_MODEL names.
bench=("${GATE_MODEL:-tb/cells/sg13g2_slgcp_1.sv}" "${bench[@]}")
# The SRAM wrappers take the kit's core models and the fault package, as in
# the sign-off's [[macro]] entries, with the package first.
models=(tb/sram/sram_fault_pkg.sv
        tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# BUILD
# With COVERAGE set, every run also writes its line coverage to NAME.dat.
coverage=()
if [ -n "${COVERAGE:-}" ]; then
  coverage=(--coverage-line)
fi
mkdir -p "$folder"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module rim_tb "${coverage[@]}" \
  --Mdir "$folder/obj" -o rim_tb -j "${JOBS:-4}" \
  "${models[@]}" "${design[@]}" "${bench[@]}" > "$folder/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$folder/build.log"; exit 1; }

# RUNS
start_state=(+verilator+seed+1)
if [ -n "${SEED:-}" ]; then
  start_state=(+verilator+rand+reset+2 +verilator+seed+$SEED)
fi
status=0
for name in "${runs[@]}"; do
  start=$(date +%s.%N)
  coverage_file=()
  if [ -n "${COVERAGE:-}" ]; then
    coverage_file=(+verilator+coverage+file+"$folder/$name.dat")
  fi
  "$folder/obj/rim_tb" "${start_state[@]}" "${coverage_file[@]}" +test="$name" +period_ns=$period > "$folder/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$(grep -v '^- ' "$folder/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$folder/$name.log"; then
    printf '%-14s pass %6.1f s\n' "$name" "$seconds"
  else
    printf '%-14s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' "$folder/$name.log" || tail -n 1 "$folder/$name.log")"
    status=1
  fi
done
exit $status
