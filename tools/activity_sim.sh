#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# activity_sim.sh: gate-level testbench run in Poppy, optional SAIF
# ----------------------------------------------------------------------------
set -u
files=$1
top=$2
log=$3
limit=$4
saif=$5
scope=$6
from_ns=$7
shift 7

# SAIF of one scope from a start time on. The start is given in ticks,
# which are picoseconds with the time scale below.
options=()
if [ "$saif" != none ]; then
  options=(--activity "$saif" --activity-scope "$scope" --activity-from "$((from_ns * 1000))")
fi

# The kit's cell models run from X with their timing checks off.
threads=${SIM_THREADS:-4}
timeout "$limit" "${SIM:-poppy}" sim -f "$files" -D FUNCTIONAL -nospecify --timescale 1ns/1ps \
  --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" "${options[@]}" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "time limit of $limit s reached" >> "$log"
fi
exit $status
