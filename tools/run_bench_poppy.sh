#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench_poppy.sh: every testbench run of each top in Poppy
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

designs=("$@")
if [ ${#designs[@]} -eq 0 ]; then
  designs=(design.json designs/vgm_top_w512.json)
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Models of every SRAM, the bench's own where it logs the reads
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/sg13g2_slgcp_1.v)
for size in 256x64 256x32 512x64 256x48; do
  name=RM_IHPSG13_1P_${size}_c2_bm_bist.v
  if [ -f "tb/models/$name" ]; then
    models+=("tb/models/$name")
  else
    models+=("$sram/$name")
  fi
done

entry() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
value = {"top": design["top"],
         "period": next(str(clock["period_ns"]) for clock in design["clocks"] if clock["port"] == "clk_core"),
         "files": "\n".join(design["files"]),
         "bench": "\n".join(design["bench"]["files"]),
         "defines": " ".join("-D " + name for name in design["bench"].get("defines", [])),
         "runs": "\n".join(design["bench"]["plusargs"])}[sys.argv[2]]
print(value)' "$1" "$2"
}

passed=0
failed=0
for design in "${designs[@]}"; do
  top=$(entry "$design" top)
  period_ns=$(entry "$design" period)
  defines=$(entry "$design" defines)
  build=build/bench/poppy/$top
  mkdir -p "$build"
  { entry "$design" files; printf '%s\n' "${models[@]}"; entry "$design" bench; } > "$build/files.f"

  while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$build/${name//[=,]/_}.log"

    # Verilator's random start of reset_both is Poppy's own option here
    options=()
    case "$plusargs" in
      *reset_both*) options=(--two-state=random:6 --two-state-module "$top") ;;
    esac
    plusargs=$(echo "$plusargs" | sed -e 's/ *+verilator+[^ ]*//g')

    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 poppy sim -f "$build/files.f" -D FUNCTIONAL $defines --timescale 1ns/1ps --top vgm_tb \
      --seed 1 --threads 4 "${options[@]}" $plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      printf "PASS  %-14s %-40s %6.1f s\n" "$top" "$name" "$seconds"
    else
      failed=$((failed + 1))
      printf "FAIL  %-14s %-40s %6.1f s  %s\n" "$top" "$name" "$seconds" "$log"
    fi
  done < <(entry "$design" runs)
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
