#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh: build the testbench in Verilator and run every run
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

build=build/bench
period_ns=6.666
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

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
  "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
  "+test=trigger +seed=7"
  "+test=random +seed=1"
)

# sources
rtl=(rtl/vgm_pkg.sv $(ls rtl/*.sv | grep -v vgm_pkg.sv))
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v
)
bench=(tb/vgm_tb_pkg.sv tb/vgm_tb_axi_monitor.sv tb/vgm_tb.sv)

# build
mkdir -p "$build"
echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       -DFUNCTIONAL --timescale 1ns/1ps --top-module vgm_tb \
       --Mdir "$build/obj" -o vgm_tb \
       "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +verilator.*//' -e 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/vgm_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.1f s  %s\n" "$name" "$seconds" "$log"
  fi
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "runs took %.1f s\n" "$seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
