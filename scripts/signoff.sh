#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh: both releases to GDS, sign-off of both grades, own checks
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

# One layout of each level is built for the 150 MHz grade and signed off at
# both grades. The partition's timing views are written from the parasitics
# of its 150 MHz sign-off, so the top is built after it. The top is made by a
# make of its own, which then finds the partition's views.
step layout_vgm_part      make final-vgm_part
step signoff_vgm_part_150 signoff run signoff/vgm_part_150.toml -j "$jobs" --record --out build/signoff/vgm_part
step signoff_vgm_part_133 signoff run signoff/vgm_part.toml -j "$jobs" --record --out build/signoff/vgm_part_133
step views_vgm_part       make timing-views-vgm_part
step layout_vgm_top       make final-vgm_top
step signoff_vgm_top_150  signoff run signoff/vgm_top_150.toml -j "$jobs" --record --out build/signoff/vgm_top
step signoff_vgm_top_133  signoff run signoff/vgm_top.toml -j "$jobs" --record --out build/signoff/vgm_top_133

# The release bars compare a run's figures with the record, and the sign-off
# command takes them only in a run of their own.
step release_vgm_part_150 signoff run signoff/vgm_part_150.toml -j "$jobs" --release --out build/signoff/release_vgm_part
step release_vgm_top_150  signoff run signoff/vgm_top_150.toml -j "$jobs" --release --out build/signoff/release_vgm_top

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step floorplan_vgm_part   make check-floorplan-final-vgm_part
step floorplan_vgm_top    make check-floorplan-final-vgm_top
step drop_in              make check-drop-in
step spares               make check-spares
step scan_shift           make check-scan
step reset_xcheck         make check-xreset
step flat_timing          make flat-timing
step flat_timing_133      make flat-timing GRADE=133
step flat_ir              make flat-ir
step ir_maps              make ir-maps
step worst_paths          make worst-paths
step decap_report         make decap-report

# ----------------------------------------------------------------------------
# Release 2.2: the metal-only change of the top, on the layouts above
# ----------------------------------------------------------------------------

# The ECO's tree holds the changed top beside release 2.1's partition and its
# sign-off runs, so the own checks run on it with BUILD set to it.
eco=build/eco
step eco_layout           make eco-tree
step eco_signoff_150      signoff run signoff/vgm_top_eco_150.toml -j "$jobs" --record --out $eco/signoff/vgm_top
step eco_signoff_133      signoff run signoff/vgm_top_eco.toml -j "$jobs" --record --out $eco/signoff/vgm_top_133
step eco_release_150      signoff run signoff/vgm_top_eco_150.toml -j "$jobs" --release --out build/signoff/release_vgm_top_eco
step eco_masks            make check-masks
step eco_floorplan        make BUILD=$eco check-floorplan-final-vgm_top
step eco_drop_in          make BUILD=$eco check-drop-in
step eco_spares           make BUILD=$eco check-spares-vgm_top
step eco_scan_shift       make BUILD=$eco check-scan-vgm_top
step eco_reset_xcheck     make BUILD=$eco CHECK_SOURCE=$eco/src check-xreset-vgm_top
step eco_flat_timing      make BUILD=$eco flat-timing
step eco_flat_timing_133  make BUILD=$eco flat-timing GRADE=133
step eco_flat_ir          make BUILD=$eco flat-ir
step eco_ir_maps          make BUILD=$eco ir-maps
step eco_worst_paths      make BUILD=$eco worst-paths

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
