#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench_poppy.sh: every testbench run in the Poppy simulator
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

build=build/bench/poppy
period_ns=6.666
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The random start of reset_both is Poppy's own option, in place of
# Verilator's +verilator+rand+reset+2.
runs=(
  "+test=workload"
  "+test=playback +axi_offset_ns=0"
  "+test=swap +axi_offset_ns=0.5"
  "+test=first_set"
  "+test=gain"
  "+test=fir_settle"
  "+test=axi_owners +seed=3"
  "+test=reset_core +seed=4"
  "+test=reset_axi +seed=5"
  "+test=reset_both +seed=6"
  "+test=trigger +seed=7"
  "+test=random +seed=1"
)

# sources, the kit's SRAM models with FUNCTIONAL and the clock-gate model
mkdir -p "$build"
{
  echo rtl/vgm_pkg.sv
  ls rtl/*.sv | grep -v vgm_pkg.sv
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo tb/models/sg13g2_slgcp_1.v
  echo tb/vgm_tb_pkg.sv
  echo tb/vgm_tb_axi_monitor.sv
  echo tb/vgm_tb.sv
} > "$build/files.f"

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  options=()
  case "$plusargs" in
    *reset_both*) options=(--two-state=random:6 --two-state-module vgm_top) ;;
  esac
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$build/files.f" -D FUNCTIONAL --timescale 1ns/1ps --top vgm_tb \
    --seed 1 --threads 4 "${options[@]}" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.1f s  %s\n" "$name" "$seconds" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
