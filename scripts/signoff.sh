#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh: every level to GDS, sign-off of each grade, own checks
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
# Partition, then both tops on the partition's signed-off views
# ----------------------------------------------------------------------------

# One layout of the partition and of vgm_top is built for the 150 MHz grade
# and signed off at both grades. The partition's timing views are written
# from the parasitics of its 150 MHz sign-off, so the tops are built after
# it. Each top is made by a make of its own, which then finds the
# partition's views. The 512-word top is built and signed off at 133 MHz
# alone.
step layout_vgm_part        make final-vgm_part
step signoff_vgm_part_150   signoff run signoff/vgm_part_150.toml -j "$jobs" --record --out build/signoff/vgm_part
step signoff_vgm_part_133   signoff run signoff/vgm_part.toml -j "$jobs" --record --out build/signoff/vgm_part_133
step views_vgm_part         make timing-views-vgm_part
step layout_vgm_top         make final-vgm_top
step signoff_vgm_top_150    signoff run signoff/vgm_top_150.toml -j "$jobs" --record --out build/signoff/vgm_top
step signoff_vgm_top_133    signoff run signoff/vgm_top.toml -j "$jobs" --record --out build/signoff/vgm_top_133
step layout_vgm_top_w512    make final-vgm_top_w512
step signoff_vgm_top_w512   signoff run signoff/vgm_top_w512.toml -j "$jobs" --record --out build/signoff/vgm_top_w512

# The release bars compare a run's figures with the record, and the sign-off
# command takes them only in a run of their own.
step release_vgm_part_150   signoff run signoff/vgm_part_150.toml -j "$jobs" --release --out build/signoff/release_vgm_part
step release_vgm_top_150    signoff run signoff/vgm_top_150.toml -j "$jobs" --release --out build/signoff/release_vgm_top
step release_vgm_top_w512   signoff run signoff/vgm_top_w512.toml -j "$jobs" --release \
                              --out build/signoff/release_vgm_top_w512

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step floorplan_vgm_part     make check-floorplan-final-vgm_part
step floorplan_vgm_top      make check-floorplan-final-vgm_top
step floorplan_vgm_top_w512 make check-floorplan-final-vgm_top_w512
step drop_in_vgm_top        make check-drop-in-vgm_top
step drop_in_vgm_top_w512   make check-drop-in-vgm_top_w512
step spares                 make check-spares
step scan_shift             make check-scan
step reset_xcheck           make check-xreset
step flat_timing            make flat-timing TOP=vgm_top GRADE=150
step flat_timing_133        make flat-timing TOP=vgm_top GRADE=133
step flat_timing_w512       make flat-timing TOP=vgm_top_w512 GRADE=133
step flat_ir                make flat-ir TOP=vgm_top
step flat_ir_w512           make flat-ir TOP=vgm_top_w512
step ir_maps                make ir-maps TOP=vgm_top
step ir_maps_w512           make ir-maps TOP=vgm_top_w512
step correlation_part_150   make timing-correlation LEVEL=vgm_part GRADE=150
step correlation_part_133   make timing-correlation LEVEL=vgm_part GRADE=133
step correlation_top_150    make timing-correlation LEVEL=vgm_top GRADE=150
step correlation_top_133    make timing-correlation LEVEL=vgm_top GRADE=133
step correlation_w512       make timing-correlation LEVEL=vgm_top_w512 GRADE=133
step worst_paths            make worst-paths TOP=vgm_top
step worst_paths_w512       make worst-paths TOP=vgm_top_w512
step decap_report           make decap-report TOP=vgm_top
step decap_report_w512      make decap-report TOP=vgm_top_w512

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
