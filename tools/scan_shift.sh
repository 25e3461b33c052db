#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh: scan shift bench on layout netlists in Poppy
# ----------------------------------------------------------------------------
set -u
files=$1
top=$2
log=$3
limit=$4

# The kit's cell models run from X with their timing checks off.
timeout "$limit" "${SIM:-poppy}" sim -f "$files" -D FUNCTIONAL -nospecify --timescale 1ns/1ps \
  --top "$top" --seed 1 --threads "${SIM_THREADS:-2}" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "time limit of $limit s reached" >> "$log"
fi
exit $status
