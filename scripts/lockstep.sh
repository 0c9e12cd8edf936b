#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${LOCKSTEP_DIR:?set LOCKSTEP_DIR}
new_rtl=${NEW_RTL:?set NEW_RTL to the renamed release 4.0 sources}
old_rtl=${OLD_RTL:?set OLD_RTL to the renamed release 3.0 sources}
design_file=designs/rim_top_125.json
read -r -a runs <<< "${RUNS:-workload capacity short_chirps stalls frame_gap overflow regs bist corner reset_core reset_adc_reg reset_all}"
read -r -a seeds <<< "${SEEDS:-fixed}"
resets=${RESETS:-0}
jobs=${JOBS:-2}
period=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"))' "$design_file")
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# FILE LIST
packages_first() {
  ls "$1"/*_pkg.sv
  ls "$1"/*.sv | grep -v '_pkg\.sv$'
}
mapfile -t new_files < <(packages_first "$new_rtl")
mapfile -t old_files < <(packages_first "$old_rtl")
mapfile -t bench < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' "$design_file")
models=(tb/sram/sram_fault_pkg.sv
        tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        tb/cells/sg13g2_slgcp_1.sv)

# BUILD
# The options are the bench's own (tb/run.sh), so that both copies are
# scheduled as the bench's single copy is.
mkdir -p "$folder"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module rim_tb \
  --Mdir "$folder/obj" -o rim_tb -j "$jobs" \
  "${models[@]}" "${new_files[@]}" "${old_files[@]}" tests/lockstep/rim_top_lockstep.sv "${bench[@]}" \
  > "$folder/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$folder/build.log"; exit 1; }

# RUNS
# A run with extra resets is judged on the comparison alone, as the bench's
# own checks cannot follow a reset that it did not ask for.
status=0
for seed in "${seeds[@]}"; do
  if [ "$seed" = fixed ]; then
    start_state=(+verilator+seed+1)
  else
    start_state=(+verilator+rand+reset+2 +verilator+seed+"$seed")
  fi
  for name in "${runs[@]}"; do
    log="$folder/${name}_${seed}_${resets}.log"
    "$folder/obj/rim_tb" "${start_state[@]}" +test="$name" +period_ns="$period" \
      +lockstep_resets="$resets" +lockstep_seed="${seed/fixed/1}" > "$log" 2>&1 || true
    if grep -q '^LOCKSTEP FAIL' "$log" || ! grep -q '^LOCKSTEP PASS' "$log"; then
      lockstep=$(grep -m 1 '^LOCKSTEP FAIL' "$log" || echo "LOCKSTEP FAIL: no verdict, $(grep -m 1 '%Error' "$log" || tail -n 1 "$log")")
      status=1
    elif grep -q '%Error' "$log"; then
      lockstep="LOCKSTEP FAIL: $(grep -m 1 '%Error' "$log")"
      status=1
    else
      lockstep=$(grep -m 1 '^LOCKSTEP PASS' "$log")
    fi
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      bench="bench pass"
    else
      bench="bench fail"
      if [ "$resets" = 0 ]; then
        status=1
      fi
    fi
    printf '%-14s seed %-6s resets %s  %s  %s\n' "$name" "$seed" "$resets" "$bench" "$lockstep"
  done
done
exit $status
