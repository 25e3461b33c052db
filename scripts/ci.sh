#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh: landing checks, one line each and a closing count
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Each step runs to completion, its log kept, and only exit 0 passes.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run fails with exit 1 on FAIL and 2 on ERROR. Its last line is
# kept in the step's log.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

step model_selftest   python3 model/test_model.py
step cases_current    python3 model/gen_cases.py --check
step bench_latency    make bench-latency-cases
step bench_ninth      make bench-ninth-cases

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Each top and the partition with its own draw of mutants
step function_vgm_top      signoff_step build/signoff/ci_function_top signoff/vgm_top_150.toml \
                             --only lock,design,bench,mutants,coverage -j 8
step function_vgm_top_w512 signoff_step build/signoff/ci_function_top_w512 signoff/vgm_top_w512.toml \
                             --only lock,design,bench,mutants,coverage -j 8
step function_vgm_part     signoff_step build/signoff/ci_function_part signoff/vgm_part_150.toml \
                             --only design,bench,mutants,coverage -j 8

# ----------------------------------------------------------------------------
# Partition flow through placement
# ----------------------------------------------------------------------------

step place_vgm_part   make place-vgm_part
step early_vgm_part   signoff_step build/signoff/ci_early_part signoff/vgm_part_150.toml --early build/vgm_part/3_place.def
step equiv_vgm_part   make equiv-vgm_part
step check_floorplan  make check-floorplan-vgm_part
step check_scan       make check-scan-vgm_part
step check_xreset     make check-xreset-vgm_part

# ----------------------------------------------------------------------------
# Tops
# ----------------------------------------------------------------------------

# The early runs of the tops read the views of the placed partition, so the
# paths into and out of the partitions are judged too.
step views_vgm_part     make views-vgm_part
step synth_vgm_top      make synth-vgm_top
step early_vgm_top      signoff_step build/signoff/ci_early_top signoff/vgm_top_150.toml \
                          --early build/vgm_top/synth.v -D part_views=build/vgm_top/part_views
step place_vgm_top      make place-vgm_top
step static_ports       make check-static-ports-cases
step synth_vgm_top_w512 make synth-vgm_top_w512
step early_vgm_top_w512 signoff_step build/signoff/ci_early_top_w512 signoff/vgm_top_w512.toml \
                          --early build/vgm_top_w512/synth.v -D part_views=build/vgm_top/part_views

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
