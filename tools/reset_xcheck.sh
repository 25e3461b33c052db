#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh: four-state reset bench in Poppy
# ----------------------------------------------------------------------------
set -u
view=$1
files=$2
top=$3
log=$4
limit=$5

# Every register starts at X. The kit's cell models run with their timing
# checks off.
options=()
if [ "$view" = netlist ]; then
  options=(-nospecify)
fi

timeout "$limit" "${SIM:-poppy}" sim -f "$files" -D FUNCTIONAL "${options[@]}" --timescale 1ns/1ps \
  --top "$top" --seed 1 --threads "${SIM_THREADS:-2}" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "time limit of $limit s reached" >> "$log"
fi
exit $status
