#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh: both releases to GDS, sign-off and the own checks
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}
log_dir=build/signoff_logs
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Each step runs to completion, its log kept, and only exit 0 passes. A step
# whose layout did not build still runs and fails on its missing inputs.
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

# ----------------------------------------------------------------------------
# Partition, then the top on the partition's signed-off views
# ----------------------------------------------------------------------------

# The partition's timing views are written from the parasitics of its
# sign-off, so the top is built after it. The top is made by a make of its
# own, which then finds the partition's views.
step layout_vgm_part      make final-vgm_part
step signoff_vgm_part     signoff run signoff/vgm_part.toml -j "$jobs" --record --out build/signoff/vgm_part
step views_vgm_part       make timing-views-vgm_part
step layout_vgm_top       make final-vgm_top
step signoff_vgm_top      signoff run signoff/vgm_top.toml -j "$jobs" --record --out build/signoff/vgm_top

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step floorplan_vgm_part   make check-floorplan-final-vgm_part
step floorplan_vgm_top    make check-floorplan-final-vgm_top
step scan_shift           make check-scan
step reset_xcheck         make check-xreset
step flat_timing          make flat-timing
step flat_ir              make flat-ir
step ir_maps              make ir-maps
step worst_paths          make worst-paths

# ----------------------------------------------------------------------------
# Release 1.2: the ECO on the routed release 1.1
# ----------------------------------------------------------------------------

# The ECO's results stand in a build tree of their own, laid out as the
# release's, so that the own checks run on it with BUILD set to it.
eco=build/eco
eco_make=(make BUILD=$eco CHECK_SOURCE=$eco/src)

step eco_layout_vgm_part  make eco-vgm_part
step eco_signoff_vgm_part signoff run signoff/vgm_part_eco.toml -j "$jobs" --record --out $eco/signoff/vgm_part
step eco_views_vgm_part   make eco-views-vgm_part
step eco_layout_vgm_top   make eco-vgm_top
step eco_signoff_vgm_top  signoff run signoff/vgm_top_eco.toml -j "$jobs" --record --out $eco/signoff/vgm_top
step eco_grid             make eco-check-grid

step eco_floorplan_vgm_part "${eco_make[@]}" check-floorplan-final-vgm_part
step eco_floorplan_vgm_top  "${eco_make[@]}" check-floorplan-final-vgm_top
step eco_scan_shift         "${eco_make[@]}" check-scan
step eco_reset_xcheck       "${eco_make[@]}" check-xreset
step eco_flat_timing        "${eco_make[@]}" flat-timing
step eco_flat_ir            "${eco_make[@]}" flat-ir
step eco_ir_maps            "${eco_make[@]}" ir-maps
step eco_worst_paths        "${eco_make[@]}" worst-paths

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
