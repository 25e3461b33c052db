#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh: build each top's testbench in Verilator and run every run
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

designs=("$@")
if [ ${#designs[@]} -eq 0 ]; then
  designs=(design.json designs/vgm_top_w512.json)
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Every top reads a model of every SRAM, since vgm_top picks its wrappers
# by depth. A model in tb/models, which logs the reads for the bench, is
# taken in place of the kit's.
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/sg13g2_slgcp_1.v)
for size in 256x64 256x32 512x64 256x48; do
  name=RM_IHPSG13_1P_${size}_c2_bm_bist.v
  if [ -f "tb/models/$name" ]; then
    models+=("tb/models/$name")
  else
    models+=("$sram/$name")
  fi
done

passed=0
failed=0

# One entry of the design description, one word or line a value
entry() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
value = {"top": design["top"],
         "period": next(str(clock["period_ns"]) for clock in design["clocks"] if clock["port"] == "clk_core"),
         "files": " ".join(design["files"]),
         "bench": " ".join(design["bench"]["files"]),
         "defines": " ".join("-D" + name for name in design["bench"].get("defines", [])),
         "runs": "\n".join(design["bench"]["plusargs"])}[sys.argv[2]]
print(value)' "$1" "$2"
}

for design in "${designs[@]}"; do
  if [ ! -f "$design" ]; then
    echo "FAIL  $design: no such design description"
    failed=$((failed + 1))
    continue
  fi
  top=$(entry "$design" top)
  period_ns=$(entry "$design" period)
  read -r -a rtl <<< "$(entry "$design" files)"
  read -r -a bench <<< "$(entry "$design" bench)"
  read -r -a defines <<< "$(entry "$design" defines)"
  mapfile -t runs < <(entry "$design" runs)
  build=${BENCH_BUILD:-build/bench}/$top

  # build
  mkdir -p "$build"
  echo "building $top in $build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
         -DFUNCTIONAL "${defines[@]}" --timescale 1ns/1ps --top-module vgm_tb \
         --Mdir "$build/obj" -o vgm_tb \
         "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    failed=$((failed + ${#runs[@]}))
    continue
  fi

  # runs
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
      printf "PASS  %-14s %-40s %6.1f s\n" "$top" "$name" "$seconds"
    else
      failed=$((failed + 1))
      printf "FAIL  %-14s %-40s %6.1f s  %s\n" "$top" "$name" "$seconds" "$log"
    fi
  done
  seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
  printf "runs of %s took %.1f s\n" "$top" "$seconds"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
